E5: leaf balancing in the clock hook, and two global routes that did not converge
==================================================================================

E5 kept E4's placement and rebuilt the clock tree with the fixes that E4's
sign-off called for (``make engine-cts engine-grt engine-route
engine-routed``, 5 threads). Leaves of the register tree that arrive more
than 0.2 ns before the 95th-percentile leaf get delay cells ahead of their
leaf buffer (registers that share a branch net first get a leaf buffer of
their own), clock nets over 8 sinks are split, and repair keeps 0.2 ns of
setup and 20% slew and load margins::

    [INFO FLW-0991] Leaves delayed: 389, up to the 95th percentile leaf at 3.271 ns.
    [INFO FLW-0992] Clock buffer clkbuf_0_ring_clk_regs: 16 sinks split under 2 buffers.
    [INFO FLW-0989] Targets: tile pins 2.300 ns, registers 3.706 ns mean.

The first two attempts did not get through global routing. Both ran the
router's extra iterations past 150 without clearing the overflow, and it
disabled non-default rules one clock net at a time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_tile_column\[1\].u_slope_fetch\/bank_column\[0\].access_clock
    Total  828984  182804  22.05%  5 / 2 / 46

The congestion report put the overflow at both ends of tile 1's lower SRAM
(x 900 to 950 and 1,300 um, y 840 to 920 um), on the nets of the upper
SRAM's captured data. Two changes had caused it. ``insert_buffer`` had
copied the tree's double-spacing rule onto 409 short nets inside the new
delay chains, and moving every capture register in front of its SRAM output
(to meet the 64 fF pin limit) had pulled the upper SRAM's 32 capture
registers of tile 1 into the north band, so that 32 more nets ran down the
crowded gap into band M. Lower layer adjustments (0.5 and 0.35 on Metal2
and Metal3) still left 46 overflows. The fix took the rule off the hook's
own nets, dropped the capture register move, returned the hold margin to
0.05 ns and raised the leaf threshold to 0.2 ns. Global routing then had no
overflow after 4 extra iterations, and detailed routing ended with no
violation.

Sign-off on the routed layout (``--only timing,layout,logic``, 2 min):

==============================  ============  ============
Figure                          E4            E5
==============================  ============  ============
setup, slow, func               -0.257 ns     -0.135 ns
hold, worst corner              -0.111 ns     -0.132 ns
port register skew, slow        0.61 ns       passes (0.5)
clock pin slew, typical         326 ps        173 ps
capacitance, slow (pins over)   28            20
slew, slow (pins over)          6             7
clock fanout over 8             1             0
==============================  ============  ============

The remaining clock pin slews came from leaf buffers that the tree builder
had put up to 800 um from their registers (slope feeder registers in the
south band under a gate in band M). The hook now gives each such group a
leaf buffer of its own, and E6 did the same on this routed database by ECO.
