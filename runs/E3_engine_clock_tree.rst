E3: engine clock tree and global route on the placed tile's views
===================================================================

The first clock tree of the engine, built on a placement of the engine
with the tile's ideal-clock views (``make engine-place``, then the clock
and global route stages of ORFS, 5 threads). The tile's clock pins and the
SRAMs' clock pins are taken off ``core_clk`` before the tree builder runs
(``flow/tgc_engine/clock_sinks.tcl``). After the tree, the hook
``flow/tgc_engine/clock.tcl`` gives each SRAM's clock pin the parent of its
capture gate, builds an H trunk in the south band to the four tile pins,
and puts delay cells ahead of the split so that the top's registers meet the
tiles' registers. Delay cells then go in front of every SRAM input that
misses hold (``flow/tgc_engine/sram_hold.tcl``) before timing repair.

The first tree, with buffers every 100 um as in the tile, clocked the
top's registers late and far apart::

    [INFO CTS-0036]  inserted 92 delay buffers
    gated n=1949 min 2.870 mean 3.363 max 3.717
    direct n=228 min 2.958 mean 3.352 max 3.739

Sinks of the register tree lie up to 1.4 mm from the root, in the south
band, band M and the north band, so a 100 um pitch gave up to 15 buffer
levels. At 200 um the mean fell to 2.80 ns (2.37 to 3.20 ns); 300 um gained
only 0.1 ns more. ``-no_insertion_delay`` left the gated registers 0.5 ns
behind the others, so the tree builder's own balancing was kept. The
remaining spread (about 0.85 ns from first to last register) comes from the
gated branches, whose subtrees have 16 to 64 sinks and two to five levels.

The first repair after the tree found 1,498 setup violations::

    0* | ... | -3.855 | -6.0 | -824.5 | 1498 | u_ring_bridge/held_data\[16\]$_DFF_P_/SCE

The flow leaves ``scan_enable`` and ``scan_mode`` free so that shift paths get
hold repair, and with port budgets taken from the mean clock arrival these
inputs now arrive 2.85 ns later than at ideal clocks. The ring domain's
scan enables then fell under the 7.27 ns bound of the clock crossing, and
``core_rst_n`` reached every reset pin through the synchronizer's scan
bypass. Neither path exists in the functional sign-off mode, where both
controls are constant, and shift mode times them at 40 ns. The hook
therefore drops only their setup in the flow (``set_false_path -setup``
from the scan controls and the reset pins; the committed SDC is unchanged),
after which one endpoint was left and repair met setup.

==============================  ===================  ===================
Figure (slow corner, func)      before the fixes     after
==============================  ===================  ===================
register tree, mean insertion   3.35 ns              2.84 ns
setup endpoints to repair       1,498                1
worst setup after repair        -0.33 ns             +0.35 ns
hold buffers from repair        305                  572
SRAM hold cells                 378                  428
==============================  ===================  ===================

Global routing then had no overflow (``Total 757030 172719 22.82% 0 / 0 /
0``, 24 extra iterations), found 142 antenna violations and repaired them in
three rounds, with 465 diodes already placed at the tile edges. Setup at the
slow corner on the global route was +0.294 ns.

The tile's routed views arrived during this run, and the engine was rebuilt
from its floorplan on them (E4), so hold on E3's global route was not
judged. With the ideal views the tile pins had to follow the register tree
(2.95 ns instead of 2.3 ns), since the tile's model gave no insertion of its
own.
