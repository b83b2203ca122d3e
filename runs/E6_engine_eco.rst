E6 to E8: ECO rounds on the routed engine, and the whole sign-off run
=====================================================================

E5 routed cleanly but missed sign-off by small margins in many places:
setup -0.135 ns on a ring-bridge path into a zone-table gate, hold -0.132 ns
on scan paths into the line control, clock pin slews of 173 ps at the
typical corner behind leaf buffers up to 800 um from their registers, and
20 drivers over their load limits at the slow corner. The flow's own repair
had judged all of it on global-route estimates. An ECO on the routed
database (``flow/tgc_engine/eco.tcl``) repairs against the parasitics that
sign-off itself extracts at each corner, so that both judge the same
layout. It gives far leaves a buffer of their own, runs slew, load, setup
and hold repair, legalizes, takes the wires off every net of an added, moved
or resized cell, and routes those again incrementally, with antenna repair
and filler cells. Its first reading matched sign-off's::

    worst slack max -0.135
    worst slack min -0.132

E6, the first round (20% slew and load margins), buffered 30 far leaves,
inserted 31 buffers in 85 nets and 110 hold buffers, and routed 824 nets
again in 12 min with no violation; 45 diodes cleared 19 new antenna nets.
Sign-off then met setup (+0.518 ns) and hold (+0.041 ns), and the clock
checks passed. Two SRAM address slews and 8 loads were left, all on nets
that the round had routed again. E7, the second round from E6 with 40%
margins, inserted 131 buffers in 165 nets and 6 hold buffers and routed 644
nets again in 13 min, again with no violation.

==============================  ============  ============  ============
Sign-off figure                 E5            E6            E7
==============================  ============  ============  ============
setup, worst mode and corner    -0.135 ns     +0.518 ns     +0.392 ns
hold, worst mode and corner     -0.132 ns     +0.041 ns     +0.012 ns
clock pin slew, typical         173 ps        passes        passes
slew, slow (pins over)          7             2             3
capacitance, slow (pins over)   20            8             1
router violations               0             0             0
placed cells (no fill)                                      13,327
==============================  ============  ============  ============

E7 is the engine's final database (``build/tgc_engine/final.odb`` and
``final.gds``). On sign-off's extraction its top registers arrive at 3.57 ns
mean (2.93 to 4.10 ns) at the slow corner, the tile pins at 2.37 to 2.46 ns,
the SRAM clock pins at 2.48 to 3.02 ns and the ring registers at 0.92 ns
(``flow/lib/engine_insertion.tcl`` on sign-off's SPEF); at the fast corner
the top registers arrive at 1.57 ns mean. The whole sign-off run on E7
(``signoff run signoff/tgc_engine.toml --out build/signoff/tgc_engine -j
5``, 15 min, of which DRC 15 min in parallel with the rest) ended in::

    PASS  lvs          11 of 11 items passed, 291 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN tgc_engine (not signed off): 27 passed; open: equiv, rtl, electrical, record

What E7 leaves open is one net in tile 1's upper SRAM column: the second
round's repair put a ``sg13g2_buf_1`` 240 um from address pin ``A_ADDR[0]``,
which then saw 0.852 ns of slew against the pin's 0.595 ns, and two more
address pins and one 320 fF load sit just over their limits. The equiv and
rtl items are the four scan inputs of tile 0 that the scan stitching drives
from the top's chain.

E8, a third round from E7 (40% margins), added a buffer in front of every
SRAM input whose driver stood more than 60 um away (134 of them) and routed
968 nets again. It made the layout worse, and was not kept::

    fail setup/func/slow_1p08V_125C: -0.98022 ns (at least 0), u_ring_bridge/transfer_address[10]$_DFF_P_/Q to u_line_control/table_bank[1].table_entry[8].u_entry_gate/u_cell/GATE
    fail hold/func/fast_1p32V_m40C: -0.23367 ns (at least 0) ... 53 of 5385 endpoints miss

Each round repairs on the parasitics of the routes before it and then
routes hundreds of nets anew, so the round's own new wires go unjudged: in
E8 a line-control gate ended up driving a rerouted net with 3.6 ns of slew.
The rounds stop at E7. The next fix belongs before routing: the upper
SRAMs' address and data registers should stand in the north band in front
of their pins, as the plan places them, rather than be rescued by buffers
afterwards.
