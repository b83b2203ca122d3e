T2: tile through routing and sign-off
=====================================

The first routed tile: the T1 placement, a clock tree of ``sg13g2_buf_16``
with buffers every 200 um, timing repair after the tree at both corners
(hold margin 0.05 ns), global route, detailed route, plain fill cells, GDS
and views (``make tile-views``, 6 threads). Synthesis and placement ran
again because the configuration changed, with the same settings for them.

The tree builder's first try, at the shared 100 um between buffers, came to
1.92 ns of late insertion at the slow corner (with the 5% derate and the
port's driving cell), against 2.0 ns. Most of it is buffer stages on the way
from the root gate at the south pin to clock gates up to 1 mm of wire away::

    0.102  core_clk (in)
    0.454  u_root_gate/u_cell/GCLK (sg13g2_slgcp_1)
    1.285  clkbuf_leaf_7_tile_clock/X           five buf_16 and a delay buffer
    1.491  lane_slice[3].u_lane/u_s2_gate/u_cell/GCLK
    1.778  lane_slice[3].u_lane/stage_s2_product[0]$_DFF_P_/CLK

Wire delay on a 200 um span is a few picoseconds against 0.1 ns for each
buf_16, so the distance was raised to 200 um, which took a level off the
trunk. Smaller leaf buffers and larger gate clusters changed nothing.

=================================  ===============  ===============
Figure                             slow corner      fast corner
=================================  ===============  ===============
insertion after the tree (ns)      1.60 / 1.68 /    0.72 / 0.77 /
min / mean / max, late              1.75            0.82
insertion routed, extracted (ns)   1.55 / 1.63 /    0.68 / 0.72 /
                                   1.68             0.76
func setup / hold, tree (ns)       +1.164 / +0.239  +2.509 / +0.059
func setup / hold, global route    +1.088 / +0.238  +2.530 / +0.060
sign-off setup / hold (ns)         +1.256 / +0.185  +2.650 / +0.026
=================================  ===============  ===============

Global route had no overflow (Metal2 at 65.5%, Metal3 43%). Detailed route
took 12 minutes and ended with no violation and no antenna violation. The
flow's own worst setup at global route was +0.088 ns, on ``scan_enable``
into the root gate's test enable. The flow frees ``scan_enable`` to repair
shift paths for hold, and sign-off holds it constant in both modes, so that
path is timed only in the flow.

Sign-off (``signoff run signoff/tgc_tile.toml``) failed on two checks:
``rtl`` (the design description called ``core_rst_n`` synchronous, while
the tile's registers take it on their asynchronous reset pins) and
``record`` (no row yet). Everything else passed, DRC and LVS included.

Two weaknesses decided the next run. The tree had 613 ``buf_16`` (27,800
um2, 9% of the core) and took 2.38 mW of the tile's 6.66 mW, and the
utilization rose from 60.9% placed to 67.2%. And the stage balance on the
routed tile (``scripts/stage_balance.tcl`` with the router's SPEF) missed::

    a      672 endpoints, worst setup slack   1.879 ns
    s2      80 endpoints, worst setup slack   3.408 ns
    stage_balance: tightest 1.879 ns, loosest 3.408 ns, spread 1.529 ns, limit 1.500 ns

The worst step A path ends on the saturating add, whose select goes to 24
bits through three ``sg13g2_buf_1`` in series (1.0 ns) that placement
inserted for fanout, and repair left them since the path met the clock.
