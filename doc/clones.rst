Register clones after placement
===============================

The specification limits fanout to 24 after placement and asks that clones
be chosen from placed timing, each listed with its slack before and after.
Placement's repair already buffers every net over the limit, so the question
a clone answers is whether a register's buffer tree costs slack that a copy
of the register, placed near a group of its loads, would win back. The clone
stage (``flow/lib/clone.tcl``) makes that choice on each level's placed
database, after detailed placement and before the clock tree. It times the
level in functional mode at the slow corner with placement parasitics and
ideal clocks, writes the database, and writes a table of every decision
(reStructuredText, with a CSV of the same rows) for the run record.

Choosing a clone
----------------

We walk from every register's Q pin through buffers and inverters. A
register whose tree reaches more than 24 sinks is a candidate, since one net
could not carry its loads. For each candidate the stage reads the worst
slack over its sinks, the delay from Q to the latest sink (the tree's own
cost), the slack at its D pin and the box that its sinks span.

A candidate is cloned when its worst sink has less than 1.0 ns of setup
slack and its tree costs more than 0.3 ns, because a clone can only win back
the tree. The 1.0 ns covers more than twice what a placed path lost by
sign-off on the engine (+0.111 ns placed in E2, -0.257 ns routed in E4).
Its loads are then cut along the longer side of their box into groups of
equal count, one group for each 600 um of spread (about a tile column) and
never more than 24 loads in a group. The register keeps the group nearest to
it. A clone moves from the register toward its group's centre only as far as
its D slack above 1.0 ns pays for, counted against the tree's delay, since
the wire then moves to the D side.

Each split is made inside an odb journal. The tree's repair buffers are
removed (named one by one), the loads are moved, ``repair_design`` and
``detailed_placement`` run, and the split is timed again. It is undone from
the journal unless its worst sink gains more than 20 ps, its D pin keeps
1.0 ns or what it had, and the design's worst slack holds within 20 ps. After
all splits, ``repair_timing`` works only on endpoints below the old worst
slack, which only the stage can have put there.

A clone is the same cell as its register with the same D, SCD, SCE, clock
and reset nets, so it equals the register in every mode. It is named
``<register>_cloneN`` and drives ``<net>_cloneN``. The next scan input of the
chain stays on the register, so the stitched chain still runs through the
register.

Copies in the RTL
-----------------

The tile control registers its phase selects and its zone clear once per
lane. The stage finds such copies by query, as registers of one cell type
with the same D, clock and reset ahead of any buffers. For each copy it
moves the copy's loads onto the nearest other copy, times the pair and puts
the loads back, and it does the same for each whole group merged onto its
first copy. Nothing is placed or buffered again in this what-if, so it
gives the slack that the copies save in this placement. A copy is needed
when one driver would have more than 24 direct loads, or when the worst sink
would fall under 1.0 ns without it.

Checks
------

The stage fails, and writes no database, when:

* the constraints give no timed setup path, or a candidate or a what-if
  cannot be timed,
* a clone's D, SCD, SCE, clock or reset differs from its register's ahead of
  buffers,
* setup WNS or TNS, or hold WNS or TNS, is more than 20 ps worse than before,
* any data net has more than 24 sinks (clock nets wait for the tree, as in
  the fanout check).

Two cases show it failing: the tile read with constraints that have no clock
(``tests/cases/clone_no_clock_tile.sdc``), and a clone forced into the
engine after repair with 30 of the bank bit's sinks moved onto it
(``tests/cases/clone_forced_engine.tcl``).

Results
-------

On the T4 tile placement and on the engine's base placement (under E6 and
E7), no register meets the rule, so the stage makes no clone and the
databases come out unchanged. The candidates' worst sinks are all well above
1.0 ns:

==========  ===========================================  ==========  ============
Level       Candidates                                    Sinks       Worst sink
==========  ===========================================  ==========  ============
tgc_tile    12 Booth selects of the S0 sample bits        25 to 30    3.017 ns
tgc_engine  ``transfer_data`` (16 bits)                   39 to 44    2.590 ns
tgc_engine  ``active_bank`` (the zone table's bank bit)   238         1.674 ns
tgc_engine  ``zone[2]``, ``burst_start``, four            33 to 61    2.080 ns
            ``capture_bank``
==========  ===========================================  ==========  ============

The tile's RTL copies, judged by the what-if on the T4 placement:

===================  ======  =================  ===================  ===============================
Group                Sinks   Worst sink, with   Worst sink, merged   Choice
===================  ======  =================  ===================  ===============================
select, phase 0      96      2.328 ns           1.332 ns             needed for fanout (25 loads)
select, phase 1      96      2.167 ns           0.944 ns             needed for timing
select, phase 2      96      2.125 ns           1.065 ns             not needed, saves 1.061 ns
select, phase 3      96      1.957 ns           0.852 ns             needed for timing
clear                52      3.964 ns           2.133 ns             not needed, saves 1.831 ns
===================  ======  =================  ===================  ===============================

Each single copy saves 0.21 to 0.42 ns (selects) and 0.47 to 0.68 ns
(clears) against its nearest neighbour, and no single copy is needed by the
rule. The per-copy rows are in the stage's table.

A trial with the slack target raised to 4.0 ns (``TGC_CLONE_SLACK=4.0``)
makes the stage clone, and shows the split and undo at work:

==========  ======  =====  ======  ==================================  ===========================
Level       Tried   Kept   Clones  Worst sink of kept splits           Design
==========  ======  =====  ======  ==================================  ===========================
tgc_tile    12      0      0       none kept, every split restored     unchanged, 1.323 ns
                                   exactly
tgc_engine  21      14     38      ``transfer_data``: 3.27-3.92 ns to  WNS 0.816 to 0.831 ns, hold
                                   3.68-4.53 ns, ``capture_bank`` 0    TNS -118.98 to -116.59 ns,
                                   and 1: 3.27 and 3.51 to 4.22 and    10,229 to 10,267 cells
                                   4.25 ns
==========  ======  =====  ======  ==================================  ===========================

On the tile, cloning a Booth select only doubles the load on its D net and
saves no wire, so no split gained and every one was undone. On the engine
the ring bridge's ``transfer_data`` bits spread over about 2 mm, to the zone
tables and the four slope fetches, and eleven of the twelve kept splits
ended 0.08 to 1.07 ns better. The bank bit's split into five groups left a
worst sink of 0.137 ns and was undone, as were ``burst_start``, whose D pin
fell to 0.979 ns, and ``zone[2]``, which gained nothing. The fanout check passes on every output. On the
engine trial's output, a Yosys comparison with the input netlist (cells from
the kit's Liberty, flattened, asynchronous resets made synchronous, equal
registers merged) merged all 38 clones into their registers and proved the
two equivalent; the same run with one clone's D moved to another net failed.
Shift-mode setup on that output was 4.986 ns against 5.008 ns before, and
shift hold did not change.

Open points
-----------

* A clone shares its register's SCD, so the scan trace and the floorplan
  chain check skip flops named ``*_cloneN`` on a chain's net. The trace was
  not run on a database that holds clones, since the default rule kept none.
* Splits are judged one after another, so a later split can cost an earlier
  one. In the engine trial ``transfer_data[11]`` (kept) ended 0.167 ns and
  ``transfer_data[12]`` (undone) 0.411 ns below their starting slack, while
  the design's worst slack held.
* The groups are equal-count cuts along one axis, not clusters. The bank
  bit's loads form clusters in both banks of every zone-table entry and
  need a better split.
* Only functional mode at the slow corner is judged. Shift mode, the fast
  corner and hold after the tree are left to the flow's later checks.
* The copies' what-if is unbuffered and unplaced, so the merged slack is a
  pessimistic estimate.
