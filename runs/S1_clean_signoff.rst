S1: both levels from a clean checkout
=====================================

``make signoff`` was started in a fresh clone with an empty ``build/`` at
commit ``f58d338``, at the pinned thread counts (tile back end 6, engine 5,
sign-off 8). It built the tile to its views, the engine on them through
routing and two ECO rounds, and signed off the tile. It stopped at the
engine's insertion report on a missing quote in
``flow/lib/engine_insertion.tcl``. The fix (``7445289``) and the ECO
script's driver buffers (``d6f1ff4``) were pulled into the same clone and
``make signoff`` was resumed, so the ECO rounds were redone from the routed
engine. The tile's sign-off, run in that first part, was not repeated, since
none of its inputs had changed. The second ECO round wrecked the layout
(below), so from ``b693c30`` the final database is the first round's, and
the engine's sign-off and the project's checks ran on it with the same
commands that ``make signoff`` gives. No layout stage ran outside ``make``.

Tile (T7)
---------

``SIGNOFF PASS tgc_tile: 28 passed``, with the figures recorded. The clone
stage kept no clone: the 12 Booth selects that reach 25 to 30 sinks have
2.92 ns or more at their worst sink. The repair-buffer chains were removed
after the clock tree, and the routed stage balance passed::

    stage_balance: tightest 2.203 ns, loosest 3.465 ns, spread 1.261 ns, limit 1.500 ns

Engine (E11)
------------

The floorplan held 11 address and enable registers in front of each SRAM,
at most 20.9 um off their pins' columns, and global routing converged. The
clone stage kept no clone (23 registers over 24 sinks, the worst of their
sinks at 1.11 ns, above the 1.0 ns rule). The first ECO round put a
buffer at the driver of 8 nets over their limits on sign-off's parasitics
and rerouted 890 nets. The second round (40% margins) rerouted 905 nets and
made the layout far worse::

    fail setup/func/slow_1p08V_125C: -5.2117 ns (at least 0), tile_column[1].u_slope_fetch/read_busy$_DFF_PN0_/Q to tile_column[1].u_slope_fetch/bank_column[0].address[6]$_DFF_P_/D
    fail slew/func/slow_1p08V_125C: 88 pins over; worst tile_column[1].u_slope_fetch/bank_column[0].address[6]$_DFF_P_/D 8.981 ns (at most 2.507)

A trial second round at 20% from the same database rerouted 560 nets and
left 5.6 ns of slew on the same net. Both times the nets that the round
routed again came out with long detours round the SRAM stacks and in band
M, where the first round's new wires already crowd the tracks. The engine's
final database is therefore the first round's. Its whole sign-off run
ended::

    fail setup/func/slow_1p08V_125C: -0.19647 ns (at least 0), u_line_control/active_bank$_DFFE_PN0P_/Q to u_line_control/table_bank[1].table_entry[5].u_entry_gate/u_cell/GATE; 3 of 5445 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.090438 ns (at least 0), u_line_control/table_bank[1].table_entry[8].zone_end_value[15]$_DFF_PN0_/Q to u_line_control/table_bank[1].table_entry[7].zone_end_value[15]$_DFF_PN0_/SCD; 4 of 5385 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout7396/X 388.2 fF (at most 300), fanout7385/X 307.1 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 164.06 ps (at most 150), u_line_control/table_bank[1].table_entry[6].zone_end_value[15]$_DFF_PN0_/CLK; 2 of 2324 pins over
    SIGNOFF FAIL tgc_engine (not signed off): 27 passed; failed: slack, clocks, electrical

Equivalence and the RTL comparison pass now that the tiles come first in
each chain, and the RTL comparison settles the two ``bank_valid``
registers. DRC, LVS, IR drop, crossings, gate-level simulation and the
levels check pass. Every SRAM pin meets its slew and load limits, which E7
missed on three address pins. The three failing items are in
``signoff/pending``.

==================================  ============  ============  ============
Engine figure                       E7            S1 (E11)      limit
==================================  ============  ============  ============
setup, worst mode and corner        +0.392 ns     -0.196 ns     0
hold, worst mode and corner         +0.012 ns     -0.090 ns     0
SRAM pins over slew or load         3             0             0
other drivers over their load       1             2             0
clock pin slew, typical             passes        164 ps        150 ps
equiv and rtl                       fail          pass          pass
IR drop                             0.128%        0.132%        1.5%
insertion, slow corner (latest)     4.10 ns       4.33 ns       4.6 ns
flat timing, setup and hold         passes        -0.36, -0.09  0
==================================  ============  ============  ============

The hold misses are scan paths between neighbouring zone-table entries
whose gated clocks arrive apart, and the setup misses run from
``active_bank`` into the entry gates' enables and, in shift mode, from
``core_rst_n`` (3.5 ns budget) into the ring station. Flat timing reads the
same paths, and in shift mode 0.27 ns worse at the slow corner than the
engine's own sign-off, which takes the tiles from their views.

Project checks
--------------

On the S1 layouts, with the routed tile's views:

==================================  ============================================
Check                               Result
==================================  ============================================
stage balance (routed tile)         pass, spread 1.261 ns
clock insertion                     pass, 4.334 ns slow, 1.968 ns fast
fanout after placement              pass, 24 (tile) and 16 (engine)
floorplan and scan targets          pass at both levels
scan shift, every chain             pass at both levels
four-state reset                    pass, RTL and netlists
TM2.bR                              pass, widest line 4.0 um
idle power                          pass, 9.9% at the typical corner
flat timing                         fail at both corners, both modes
model check of the hand-off views   pass, 104 comparisons
``signoff run --release``           tile PASS, engine FAIL
==================================  ============================================

While these ran, the checks' ``make`` traced the pictures' database back to
the placed tile's views, since the engine's view source was not passed on,
and overwrote the tile's views and the engine's floorplan databases before
it was stopped. The routed tile's views were written again with the same
script, and the remaining checks ran with the layout targets held
(``make -o``). The ``signoff`` recipe now passes the source on.

Slope nets
----------

``scripts/slope_nets.py`` on the routed engines, sign-off's SPEF, slow
corner:

==================================  ============  ============
Figure                              E7 (T4)       S1
==================================  ============  ============
slope wire, feeder to tile pins     17,049 um     37,356 um
longest slope net                   1,537 um      1,516 um
mean slope net                      115 um        252 um
worst setup slack at the tile pins  +4.880 ns     +3.370 ns
==================================  ============  ============

The move did not shorten the engine's side. With the pins on the south
edge, placement had put the slope feeder in the south band beside them.
With the pins under the lower SRAM, the feeder stays between the two banks'
capture registers, the upper bank's in the north band, so its outputs now
run up to 250 um along band M. Inside the tile the slope nets are as short
as before (run T5). Both layouts meet the pins' 2.5 ns budget with margin.

What was not run: the tile's sign-off after the resume, and a whole second
clean run with the first-round rule in place from the start.
