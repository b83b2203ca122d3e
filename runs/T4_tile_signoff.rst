T4: tile signed off
===================

The T3 settings with the stage bound dropped after the clock hook's repair,
rebuilt from the clock tree (``make tile-views``, then ``signoff run
signoff/tgc_tile.toml --record``). Global route needed no repair, since the
real constraints held everywhere, and the scan chain kept its plain wiring.

The verdict was ``SIGNOFF PASS tgc_tile: 27 passed``, DRC and LVS
included, and the run wrote the tile's row of ``signoff.csv``.

=================================  ==============  ==============  =============
Stage (func mode)                  slow setup      slow hold       fast hold
=================================  ==============  ==============  =============
clock tree, placement estimate     +1.177          +0.222          +0.063
global route, its estimate         +1.103          +0.215          +0.054
sign-off, extracted                +1.305          +0.187          +0.047
=================================  ==============  ==============  =============

TNS is zero everywhere. Setup at the fast corner is +2.655 ns, and the
shift mode has +27.5 ns of setup and the same hold. The worst setup path is
the recovery of ``core_rst_n`` (3.5 ns port budget) into step A's
registers. Global route had no overflow (Metal2 at 65%) and detailed route
ended with no violation and no antenna violation after 12 minutes.

=====================================  ==================  ==================
Clock insertion, late, 5% derate       slow corner (ns)    fast corner (ns)
=====================================  ==================  ==================
after the tree (placement estimate)    1.513 / 1.591 /     0.664 / 0.699 /
min / mean / max                       1.673               0.744
routed, router's SPEF                  1.445 / 1.517 /     0.619 / 0.652 /
                                       1.591               0.692
routed, sign-off's SPEF                1.478 / 1.556 /     0.606 / 0.637 /
                                       1.634               0.674
=====================================  ==================  ==================

The figures come from ``flow/lib/tile_insertion.tcl``, from the core_clk
port (with its driving cell) to every flip-flop, root gate included, so
the tile keeps 0.37 ns of its 2.0 ns. Sign-off reads 1.482 ns of mean
latency, 0.148 ns of skew, 0.074 ns at the port registers and 47 ps of
clock slew at the typical corner.

Stage balance on the routed tile (``scripts/stage_balance.tcl``)::

    a      672 endpoints, worst setup slack   2.196 ns
    w0     156 endpoints, worst setup slack   2.713 ns
    s2      80 endpoints, worst setup slack   3.442 ns
    stage_balance: tightest 2.196 ns, loosest 3.442 ns, spread 1.246 ns, limit 1.500 ns
    stage_balance: PASS

With sign-off's slow SPEF the spread is 1.238 ns. The script times ideal
clocks, so the tree's 0.15 ns of skew is not in these figures.

===============================  ==========  ==========  ==========
Figure                           T2          T3          T4
===============================  ==========  ==========  ==========
placed cells                     19,108      19,784      19,234
utilization                      67.2%       66.1%       64.7%
power (mW)                       6.66        5.79        5.75
clock power (mW)                 2.38        1.47        1.46
sign-off setup (ns)              +1.256      +0.217      +1.305
sign-off hold (ns)               +0.026      +0.050      +0.047
stage balance spread (ns)        1.529       1.258       1.246
===============================  ==========  ==========  ==========

The views for the engine (``tgc_tile.lef``, ``tgc_tile_{slow,typ,fast}.lib``)
are written from this database with the router's SPEF and propagated
clocks, one corner a session. The LEF's obstructions now leave each pin
open with one spacing around it. Not checked here: that the engine's router
reaches every pin through those openings (it shows at the engine's global
and detailed route), and the DRC density rules, which the configuration
does not ask for.
