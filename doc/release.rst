Releases
========

The Geyserite-TGC engine has six releases. Release 1.0 is the engine as
signed off in run S2. Release 1.1 adds the sticky flag ``sum_clipped``
(``STATUS`` bit 13, *Geyserite-TGC engine specification*, Clipped output
words) as an engineering change on 1.0's final engine database. Release 1.2
is a respin that carries 1.1 in its RTL and cuts the engine's
standard-cell power, with 1.1's function and interface unchanged. Release
1.3 is a base respin of 1.2 that adds spare cells to both levels, so that
later fixes can be made in the metal and via layers alone. Release 1.4 is
the first such fix: metal revision A1 of 1.3's engine, which adds the
sticky flag ``no_patch_line`` and the revision field of ``ID``.

Release 2.0 is the 160 MHz grade: a new base layout of the engine (B0)
that carries 1.4's function in its sources and is signed off at 137.5 MHz
and at 160 MHz on the same layout. The main line's ``make signoff`` and CI
no longer build A1, whose gate-level patch names cells of run S13's engine;
releases 1.3 and 1.4 are rebuilt from 1.4's release commit (*Rebuilding a
release*).

Release 2.0
-----------

Release 2.0 is run S19, one ``make signoff`` from a clean checkout of
commit ``b6dd693`` that finished every step (``runs/S19_clean_signoff.rst``).
It built the new base layout of both levels once, at the 160 MHz grade,
judged the same layout at both grades (SIGNOFF PASS at ``tgc_tile``,
``tgc_engine``, ``tgc_tile_160`` and ``tgc_engine_160`` with ``--record``
and with ``--release``), ran every project check, and wrote the hand-off
views of both grades, with their model checks, the engine pin check and
the integration tables. Its layouts equal those of the development runs
T19 and E35 and of the earlier clean runs S15, S16 and S18 (the same DEF
fingerprints).

The grades and their views
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * -
     - 137.5 MHz
     - 160 MHz
   * - sign-off levels
     - ``tgc_tile``, ``tgc_engine``
     - ``tgc_tile_160``, ``tgc_engine_160``
   * - ``core_clk`` in func
     - 7.2727 ns
     - 6.25 ns
   * - constraints
     - ``constraints/grade_137p5.sdc`` before each mode's SDC
     - ``constraints/grade_160.sdc`` before each mode's SDC
   * - hand-off views
     - ``build/handoff/137p5/``
     - ``build/handoff/160/``
   * - testbench cases
     - ``workload`` and so on
     - ``workload_160`` and so on

Both sets of views come from the same database and the same parasitics;
they differ in the constraints written beside them (the period and the
crossing bounds of one core period). The timing models themselves carry
no period.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The engine's LEF abstract keeps 1.x's outline, pins and pin order
  (``make check-engine-pins`` compares every pin shape with release 1.3's),
  so 2.0 takes 1.x's place in the floorplan. Latency, ports, the register
  map and ``ID`` (``0x0000_5410 + ring_station_id``) are 1.4's.
* New timing views for each grade, from S19's database. The mean clock
  arrival at the port registers is 3.155 ns slow and 1.315 ns fast for
  ``core_clk`` (1.4: 3.150 and 1.316 ns), 0.651 and 0.266 ns for
  ``ring_clk``, and the port skew 368 ps.
* The scan chains change length: the top has 548, 548, 548 and 549
  registers after the tiles on chains 0 to 3 (1.4: 546 on chain 0) and
  153 on chain 4, and each tile 584 on each chain, so the chip's scan
  patterns are regenerated.
* The spares are placed again: 21 groups in the tile (1.02% of its core)
  and 46 at the top (0.94%), every cell within 150 um of a free spare of
  each kind. A metal revision of this base would set ``ID`` bits [7:4] to 2.

Figures against 1.4
~~~~~~~~~~~~~~~~~~~

=====================================  ================  =================  =================
Figure                                 1.4 (S14)         2.0, 137.5 MHz     2.0, 160 MHz
=====================================  ================  =================  =================
sign-off, tile                         PASS (1.3 tile)   PASS               PASS
sign-off, engine                       PASS (A1)         PASS         PASS
tile setup, slow, func                 +1.040 ns         +1.411 ns          +0.388 ns
tile hold, fast                        +0.051 ns         +0.030 ns          +0.030 ns
engine setup, worst mode and corner    +0.327 ns         +1.453 ns          +0.430 ns
engine hold, fast                      +0.023 ns         +0.031 ns          +0.031 ns
flat setup, func, slow                 +0.327 ns         +1.349 ns          +0.327 ns
flat setup, shift, slow                +1.068 ns         +1.307 ns          +0.284 ns
SRAM reads, flat, slow                 (not reported)    (not reported)     +0.778 ns
clock insertion, slow and fast         3.822, 1.568 ns   3.697, 1.531 ns    the same
stage balance                          0.937 ns          0.995 ns           the same
power at full load, typical            76.265 mW         75.703 mW          87.995 mW
power between lines, typical           2.275 mW          2.349 mW           2.530 mW
between lines against full load        3.0%              3.1%               2.9%
static IR drop, tile and engine        0.016%, 0.055%    0.015%, 0.058%     0.016%, 0.066%
utilization at the floorplan           59.8%, 53.9%      59.8%, 53.8%       the same
=====================================  ================  =================  =================

The 160 MHz figures judge the same layout against 6.25 ns; the power at
160 MHz runs the same workload at 6.25 ns (``workload_160``). The shift
mode's worst setup at 160 MHz is a crossing bound of one core period.


Release 1.4
-----------

Release 1.4 is commit ``398ff88``. Its layouts come from
run S14, one ``make signoff`` from a clean checkout of commit ``922687f``
(``runs/S14_clean_signoff.rst``), which rebuilt both 1.3 levels equal to
S13's (the engine's DEF fingerprint is S13's) and then made the metal
change on the 1.3 engine. The tile is 1.3's, unchanged.

The change (*Metal revision A1* in the specification) is a gate-level
patch, ``eco/a1_engine.patch``, of four spare registers and twelve spare
gates, with six released input pins moved. ``STATUS`` bit 7,
``no_patch_line``, is set when a line starts while no patch is active and
cleared by a core reset or by writing ``0x0000_0080`` to ``STATUS``, and
``ID`` reads ``0x0000_5410 + ring_station_id`` (*Geyserite-TGC
interface*, ``STATUS`` and ``ID``). Nothing else changes in the function,
and the latency stays at 13 cycles.

The masks that change are the nine metal and via layers from Metal1 to
Metal5 (``Metal1.drawing`` 8/0, ``Via1`` 19/0, ``Metal2`` 10/0, ``Via2``
29/0, ``Metal3`` 30/0, ``Via3`` 49/0, ``Metal4`` 50/0, ``Via4`` 66/0,
``Metal5`` 67/0). Every layer below Metal1, and TopVia1, TopMetal1,
TopVia2 and TopMetal2, is the same as in 1.3 (``make check-masks``).
Metal1 changes only in the pins' access shapes.

==================================  ======================  ======================
Figure                              1.3 (S13)               1.4 (S14)
==================================  ======================  ======================
sign-off                            tgc_engine PASS         tgc_engine_a1 PASS
cells added, moved, removed,        none                    0, 0, 0, 0; 50 (at most
resized; nets rerouted                                      50, from the patch)
standard cells, full load, typical  76.249 mW               76.265 mW
standard cells, between lines       2.267 mW                2.275 mW
setup, slow, func (engine)          +0.335 ns               +0.327 ns
setup, slow, shift (engine)         +1.300 ns               +1.292 ns
hold, fast (engine)                 +0.022 ns               +0.023 ns
paths that A1 made new              none                    setup +3.254 ns, hold
                                                            +0.204 ns or more
clock insertion, slow and fast      3.822 and 1.568 ns      3.822 and 1.568 ns
``ring_clk`` mean arrival, slow     0.632 ns                0.653 ns
scan chain 0 / 4, top registers     545 / 150               546 / 153
free spares, engine                 637                     621
model check (engine)                104 within 20 ps        104 within 20 ps
wire length, engine                 1,028,441 um            1,032,663 um
==================================  ======================  ======================

What changes for integration:

* Nothing at the ports or in the LEF abstract, which is 1.3's, byte for
  byte. The outline, pins, pin order, supply pins and port budgets stay.
* The nine mask layers above. The base masks of 1.3 are used as they are.
* ``STATUS`` bit 7 and ``ID``, which software reads to tell A1 from A0.
* The scan chains: chain 0 (core domain) gains the flag and chain 4 (ring
  domain) the two synchronizer stages and bit 7 of the read register, so
  the scan patterns are regenerated.
* The timing models, parasitics and netlist, written from the A1 database
  (``build/a1/handoff/tgc_engine/``). The ring clock's mean arrival at the
  port registers moves by 21 ps at the slow corner, so the chip takes the
  1.4 views as a set and does not mix them with 1.3's.
* The spares: A1 used 16 of the engine's 637 (four registers, twelve
  gates) in groups 2, 3, 4 and 8 at the west edge.

Release 1.3
-----------

Release 1.3 is commit ``8ecf4ba``. Its layouts come from
run S13, one ``make signoff`` from a clean checkout of commit ``9c6f509``
(``runs/S13_clean_signoff.rst``); the commits after it change the
metal-only stage and its configurations, documents, run records and the
default run named in the integration tables. Both levels gave SIGNOFF
PASS, every project check passed, and ``signoff run --release`` gave
SIGNOFF PASS at the tile (29 passed) and at the engine (31 passed).

==================================  ======================  ======================
Figure                              1.2 (S8)                1.3 (S13)
==================================  ======================  ======================
spare groups (tile / engine)        none                    21 / 49, 315 / 735 cells
spare area, share of the core       none                    1.02% / 1.00%
farthest cell from a free spare     none                    136.9 / 146.4 um
utilization at the floorplan        58.8% / 52.9%           59.8% / 53.9%
standard cells, full load, typical  76.30 mW                76.25 mW
standard cells, between lines       2.31 mW                 2.27 mW
setup, slow, func (tile / engine)   +0.992 / +0.155 ns      +1.040 / +0.335 ns
hold, fast (tile / engine)          +0.053 / +0.044 ns      +0.051 / +0.022 ns
setup, slow, shift (engine)         +1.878 ns               +1.300 ns
clock insertion, slow and fast      3.581 and 1.480 ns      3.822 and 1.568 ns
clock pin slew (engine / tile)      115.3 / 84.0 ps         83.4 / 82.8 ps
stage balance (routed tile)         1.359 ns                0.937 ns
static IR drop (tile / engine)      0.015% / 0.052%         0.016% / 0.055%
wire length (tile / engine)         552,433 / 1,089,536 um  553,878 / 1,028,441 um
model check (engine / tile)         104 / 56 within 20 ps   104 / 56 within 20 ps
==================================  ======================  ======================

What changes for integration:

* Nothing at the ports. The engine's outline, pins, pin order, supply pins
  and port budgets are those of 1.0, the function and ``STATUS`` those of
  1.1, and the abstract has the same pins and shapes.
* The spare cells, listed by instance, kind and place in the integration
  notes (*Spare cell tables*). A later metal-only change of a level uses
  them and keeps its base masks.
* The timing models, since both levels were placed and routed again. The
  mean arrival of ``core_clk`` at the port registers is 3.149 ns at the
  slow corner (3.067 ns in 1.2), so the chip takes the 1.3 views as a set
  and does not mix them with 1.2's.
* Power. The spares draw 0.42 uW in an engine, their leakage, so the engine's
  power is within the spread of a new layout (76.25 mW at full load and
  2.27 mW between lines at the typical corner).

The metal-only stage was tried on the 1.3 engine (run M1) and is not part
of the release. Before a real metal-only change can be released on 1.3, it
needs its own patch from a synthesis of changed RTL (the stage maps gates,
it computes no patch), a sign-off configuration whose goals follow from that
patch, and the flat timing, model check and power check on its layout,
which the trial did not run.

Release 1.2
-----------

Release 1.2 is commit ``d005f64``. Its layouts come from
run S8, one ``make signoff`` from a clean checkout of commit ``dd2e636``
(``runs/S8_clean_signoff.rst``); the commits after it change only documents,
run records, the default run named in the integration tables and the bad
cases of the project's checks. Both levels gave SIGNOFF PASS, every project check passed,
and ``signoff run --release`` gave SIGNOFF PASS at the tile (29 passed) and
at the engine (31 passed), the record included.

==================================  ======================  ======================
Figure                              1.1 (S4)                1.2 (S8)
==================================  ======================  ======================
standard cells, full load, typical  87.19 mW                76.30 mW
standard cells, between lines       8.62 mW                 2.31 mW
setup, slow, func (tile / engine)   +0.900 / +0.059 ns      +0.992 / +0.155 ns
hold, fast (tile / engine)          +0.045 / +0.014 ns      +0.053 / +0.044 ns
setup, slow, shift (engine)         +0.470 ns               +1.878 ns
clock insertion, slow and fast      4.346 and 1.973 ns      3.581 and 1.480 ns
``core_clk`` mean arrival, slow     3.407 ns                3.067 ns
clock pin slew (engine / tile)      131.9 / 45.8 ps         115.3 / 84.0 ps
static IR drop (tile / engine)      0.018% / 0.132%         0.015% / 0.052%
wire length, engine                 1,186,432 um            1,089,536 um
model check (engine / tile)         104 / not made          104 / 56 within 20 ps
==================================  ======================  ======================

What changes for integration:

* Nothing at the ports. The engine's outline, pins, pin order, supply pins
  and port budgets are 1.0's, the function and ``STATUS`` are 1.1's, and the
  abstract has the same pins and shapes, so the chip floorplan is
  untouched.
* The timing models. The top's registers arrive earlier (``core_clk`` mean
  arrival 3.067 ns at the slow corner against 3.407 ns), so the chip clocks
  the engine's neighbours from the 1.2 models and constraints. 1.2 views
  must not be mixed with 1.1's.
* Power. An engine draws 76.3 mW at full load and 2.3 mW between lines at
  the typical corner, against 87.2 and 8.6 mW, which the chip's power grid
  and the probe handle's heat budget can count on. Between lines the engine
  stops its own top clock. ``core_clk`` must still run, since the input
  register, the ring bridge and the reset synchronizers run on it.

``make handoff`` writes the 1.2 views to ``build/handoff/``, and ``make
check-model`` and ``make check-model-tile`` compare the models of both
levels with their layouts; both passed in S8.

Rebuilding a release
--------------------

Each release is rebuilt from a clean clone of its release commit, with the
tools and PDK that the README names. ``build/`` starts empty, and every
result is made from committed files.

=======  ===========  ==========================================================
Release  Commit       Commands, from the root of the clone
=======  ===========  ==========================================================
1.0      ``77364ce``  ``git checkout 77364ce``, ``make signoff``, ``make handoff``
1.1      ``24eaf2e``  ``git checkout 24eaf2e``, ``make signoff``, ``make handoff``,
                      ``make handoff-eco1``
1.2      ``dd2e636``  ``git checkout dd2e636``, ``make signoff`` (which writes the
                      views), as run S8 did; the release commit adds
                      documents, records and bad cases of checks
1.3      ``398ff88``  ``git checkout 398ff88``, ``make signoff``, which builds
                      1.3 as S13 did (run S14 rebuilt it equal to S13 at
                      ``922687f``) and then A1; 1.3 was built at ``9c6f509``
                      (release commit ``8ecf4ba``)
1.4      ``398ff88``  the same run: A1 on the 1.3 engine, with the A1 views, as
                      run S14 did at ``922687f``; ``398ff88`` is 1.4's release
                      commit and adds a bad case of the power check, CI
                      targets, documents and records
2.0      ``b6dd693``  ``git checkout b6dd693``, ``make signoff``, which builds the
                      2.0 tile and engine once at the 160 MHz grade, signs
                      off all four configurations, runs every check and
                      writes the views of both grades, as run S19 did; later
                      commits add documents and records only
=======  ===========  ==========================================================

Each release is judged against the locked limits and bench of its own
time, which its release commit carries as the project's copies
(``signoff/*.limits.toml`` and ``tb/``). The lock of release 2.0 holds 1.4's
bench and the 160 MHz limits, so a release commit of 1.x fails sign-off's
lock check against it at every level. To rebuild 1.3 and 1.4, clone
``398ff88`` and give sign-off as its lock that commit's own copies: its
``signoff/tgc_tile.limits.toml`` and ``signoff/tgc_engine.limits.toml``
and its ``tb/tgc_engine_tb.sv`` (the 1.3 bench), with no pending list. Sign-off then compares the project with the files it was
released against. The same holds for 1.0 to 1.2 with their own release
commits. No release of 1.x has been rebuilt this way yet; run S14's
rebuild of 1.3 ran against the lock of its time.

At ``77364ce``, ``make signoff`` builds both 1.0 levels as run S2 did, and
``make handoff`` writes the 1.0 views to ``build/handoff/``. At ``24eaf2e``,
``make signoff`` builds the same 1.0 levels (run S4 matched S2 to the bit)
and the release 1.1 ECO on the 1.0 engine, signs all three off and writes
the ECO's layout to ``build/eco1/``. ``make handoff-eco1`` then writes the
1.1 views to ``build/eco1/handoff/``. Both take about two hours on 15 cores
(2 hours 3 minutes in run S4). At ``dd2e636``, ``make signoff`` builds both
1.2 levels, signs them off, runs the project's checks and writes the 1.2
views to ``build/handoff/``. At ``9c6f509`` it does the same for 1.3 (2
hours in run S13), and ``make metal-eco`` with ``signoff run
signoff/tgc_engine_metal.toml --record`` then repeats the metal-only trial
M1 on the 1.3 engine. At ``922687f``, ``make signoff`` builds 1.3 as S13
did, checks that the engine's DEF fingerprint is S13's, makes A1 on it,
signs off the three levels and runs the project's checks on both layouts,
with the A1 views in ``build/a1/handoff/`` (2 hours 35 minutes in run S14).

Release 1.1
-----------

Release 1.1 is commit ``24eaf2e``. Its layouts come from
run S4, one ``make signoff`` from a clean checkout of commit ``d542999``
(``runs/S3_S4_clean_signoff.rst``), which rebuilt both 1.0 levels to the bit
as in S2 and then ran the ECO (``flow/tgc_engine/eco1.tcl``) on the 1.0
engine.

==================================  ======================  ======================
Figure                              1.0 (S2)                1.1 (S4)
==================================  ======================  ======================
sign-off, tgc_tile                  SIGNOFF PASS            SIGNOFF PASS (1.0 tile)
sign-off, tgc_engine                SIGNOFF PASS            SIGNOFF PASS
sign-off, tgc_engine_eco1                                   SIGNOFF PASS
setup, slow corner, func            +0.109 ns               +0.059 ns
setup of the new flag's path                                +0.783 ns
setup, slow corner, shift           +0.467 ns               +0.470 ns
hold, fast corner                   +0.028 ns               +0.014 ns
clock pin slew, typical             132.8 ps                131.9 ps
clock insertion, slow and fast      4.335 and 1.969 ns      4.346 and 1.973 ns
idle power, typical                 9.9% (8.59 of 87.14     9.9% (8.62 of 87.19
                                    mW)                     mW)
static IR drop                      0.132%                  0.132%
wire length                         1,169,978 um            1,186,432 um
flat timing, func, setup and hold   +0.109 and +0.028 ns    +0.059 and +0.014 ns
==================================  ======================  ======================

Every figure is sign-off's or the project's own check's on the layouts of
the run named. The 1.1 engine's worst setup and hold are 1.0 paths in the
line control (a zone-table entry into ``bank_valid``, and one into
``zone_end_current``), which moved by some tens of picoseconds because the
ECO's router moved 134 neighbouring wires, although no 1.0 cell changed.
The project's own checks all passed on the 1.1 layout: flat timing in both
modes at both corners, insertion, idle power, fanout, the floorplan and
scan order, scan shift through every chain (2,881 flip-flops in chain 0
and 150 in chain 4, one and three more than 1.0), four-state reset on the
patched RTL, its synthesis and the routed netlist, TM2.bR, and the rule
check of the flag.

The change itself, against 1.0: 98 cells added (76 from the patch's
synthesis, 17 wire buffers, 3 fanout taps and 2 delay cells, with 13
antenna diodes from routing), none moved, removed or resized, and 334 nets
rerouted, within the ECO's own goals of 101 and 408. The new registers are
``sum_clipped`` on core chain 0 and three ring registers on chain 4. The
ports, pins, outline and abstract are 1.0's. ``signoff run --release`` on
the ECO configuration of the S4 layout gave SIGNOFF PASS, 32 passed, the
record and the eleven goals included (``build/signoff/release_engine_eco1``).

Hand-off views of 1.1
~~~~~~~~~~~~~~~~~~~~~

``make handoff-eco1`` writes the 1.1 views to ``build/eco1/handoff/`` from
the S4 ECO database, with the same files as 1.0 below. The tile's views
are 1.0's, and the engine's abstract is byte for byte 1.0's. ``make
check-model-eco1`` passed on them in S4: 104 comparisons within 20 ps or
explained, as for 1.0.

Release 1.0
-----------

Release 1.0 was first described at commit ``77364ce``. Both levels are
signed off.
The layouts come from run S2, one ``make signoff`` from a clean checkout of
commit ``da0e27e`` (``runs/S2_clean_signoff.rst``), and every view below was
built from them. ``make signoff`` at later commits rebuilds them to the bit
(run S4).

Sign-off of 1.0
~~~~~~~~~~~~~~~

==========  ===================  ==========================================
Level       Verdict in run S2    Worst figures
==========  ===================  ==========================================
tgc_tile    SIGNOFF PASS         setup +0.900 ns, hold +0.045 ns (fast)
tgc_engine  SIGNOFF PASS         setup +0.109 ns, hold +0.028 ns (fast),
                                 clock pin slew 132.8 ps
==========  ===================  ==========================================

``signoff run --release`` at each level on the S2 layouts gave the verdicts
below (``build/signoff/release_*``).

==========  =====================================================
Level       ``signoff run --release`` on the S2 layout
==========  =====================================================
tgc_tile    SIGNOFF PASS, 29 passed, the record included
tgc_engine  SIGNOFF PASS, 31 passed, the record included
==========  =====================================================

The project's own checks on the S2 layouts all passed: flat timing in both
modes at both corners (setup +0.109 ns, hold +0.028 ns), stage balance
1.261 ns, clock insertion 4.335 ns at the slow corner, fanout 24 and 16 with
no clone needed, the floorplan and scan order, scan shift through every
chain of both levels, four-state reset on the RTL and the netlist, TM2.bR,
and idle power at 9.9% of full load at the typical corner.

Hand-off views of 1.0
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes them to ``build/handoff/`` from the S2 databases.
Each is named in ``doc/integration.rst`` with the run and commit that made
it.

=========================================  ==================================
View                                       Files
=========================================  ==================================
Layout                                     ``tgc_engine.gds``, ``tgc_tile.gds``
Abstract                                   ``tgc_engine.lef``, ``tgc_tile.lef``
Timing models, functional mode             ``<level>_slow.lib``, ``_typ``, ``_fast``
Timing models, scan shift                  ``<level>_shift_slow.lib``, ``_typ``, ``_fast``
Netlist                                    ``<level>.v``
Parasitics by corner                       ``<level>_slow.spef``, ``_typ``, ``_fast``
Constraints by mode                        ``<level>_func.sdc``, ``<level>_shift.sdc``
=========================================  ==================================

``make check-model`` compares the engine's models with the timing of its
routed layout at the slow and fast corners, port group by port group.
On the S2 layout it passed: 104 comparisons within 20 ps or explained by
the routed wire on ``core_rst_n`` (``scripts/model_check.toml``). Only the
engine's models are compared, not the tile's.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tile's slope pins moved to its north edge under the SRAM outputs and
  its scan outputs to its east edge, and each engine chain now runs through
  the tiles first, so equivalence and the RTL comparison pass.
* The SRAM address and enable registers are placed at their pins by the
  floorplan, and every SRAM pin meets its limits.
* The channels between tiles carry no rows.
* Chains of repair buffers are removed after the clock tree.
* A clone stage after placement chooses clones from placed timing and lists
  every candidate and every RTL copy.
* The first ECO round reads sign-off's own slew and load report. A second,
  targeted round resizes drivers and adds hold cells only where sign-off's
  parasitics show a miss, and routes only the nets of the cells it changes.
* Idle power is measured on the routed netlists of both levels with their
  parasitics and clock trees.
* The hand-off views carry the derates, port transitions and register clock
  arrivals, and a check compares the engine's models with its layout.
* Every mutant that survives sign-off's mutant check has a formal proof or
  a rule check (``doc/verification.rst``).
