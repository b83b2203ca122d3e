S3 and S4: release 1.1 from a clean checkout
=============================================

Each run was one ``make signoff``, without a stop, in a fresh clone with an
empty ``build/``, at the pinned thread counts (tile back end 6, engine 5,
ECO 5, sign-off 8, the ECO's sign-off 6). Each built the tile to its views
and the engine through its two ECO rounds, then the release 1.1 ECO on the
engine's final database while the tile was signed off, signed off the
tile, the engine and the ECO with ``--record``, and ran the project's
checks, the hand-off views and their check, the integration tables and the
pictures of 1.0 and of the ECO.

S3
--

S3 ran from commit ``d03d6a3`` from 02:03 to 04:11 and ended with exit
status 2. Both 1.0 levels repeated S2 to the bit (the engine's final
database has S2's hash) and gave SIGNOFF PASS with S2's figures. S3's ECO
settings were trial E's, since trial F's had not been committed yet, and
its ECO database is the one of trial E's second run, which no trial had
signed off (``runs/E15_engine_eco1.rst``). Its sign-off failed on setup::

    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.024405 ns (at least 0),
            u_sum_output/sum_out_data[55]$_DFF_PN0_/Q to
            u_sum_output/sum_clipped$_DFF_PN0_/D
    SIGNOFF FAIL tgc_engine_eco1 (not signed off): 30 passed; failed: slack

and flat timing failed on the same path (-0.024 ns in functional mode at
the slow corner). Every other project check passed on S3's ECO layout.
Trial F had already met that path with +0.783 ns on the same 1.0 database,
so S4 ran again from the commit that carries F's settings.

S4
--

S4 ran from commit ``d542999`` from 03:25 to 05:28 and ended with exit
status 0. The 1.0 engine's final database again had S2's hash, and the
ECO's database had trial F's (E19's) hash, so the run repeats both to the
bit. Every level gave SIGNOFF PASS::

    SIGNOFF PASS tgc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tgc_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tgc_engine_eco1: 31 passed; not applicable: rebuilt, faults, record

The ECO's sign-off wrote its figures to ``runs/signoff.csv`` (the tile's
and engine's rows were written again with S2's values). The integration
tables that the run wrote into its checkout named its uncommitted
``runs/signoff.csv`` and were not kept, so ``doc/integration.rst`` keeps
S2's 1.0 tables.

=================================  ================  ================  ================
Figure                             1.0 engine        1.1 engine (ECO)  limit
=================================  ================  ================  ================
setup, slow corner, func           +0.109 ns         +0.059 ns         0
the flag's path, setup                               +0.783 ns         0
setup, slow corner, shift          +0.467 ns         +0.470 ns         0
hold, fast corner                  +0.028 ns         +0.014 ns         0
clock pin slew, typical            132.8 ps          131.9 ps          150 ps
static IR drop                     0.132%            0.132%            1.5%
DRC, LVS, antenna                  clean             clean             clean
wire length                        1,169,978 um      1,186,432 um
cells added, moved, removed                          98, 0, 0          101, 0, 0
cells resized, nets rerouted                         0, 334            0, 408
=================================  ================  ================  ================

The project's checks on the ECO layout (``make check-eco1 eco1-proofs
handoff-eco1 check-model-eco1``), beside the 1.0 checks, which gave S2's
figures:

===============================  ==========================================  ======
Check                            Figure on the ECO layout                    Result
===============================  ==========================================  ======
flat timing, func                setup +0.059 ns (slow), hold +0.014 ns      PASS
flat timing, shift               setup +0.202 ns (slow), hold +0.014 ns      PASS
clock insertion                  4.346 ns slow, 1.973 ns fast (limit 4.6)    PASS
idle power against full load     9.9% typical, 9.8% slow, 9.9% fast          PASS
fanout                           largest 20 (limit 24)                       PASS
floorplan and scan order         59.4% of the top on the final database      PASS
scan shift                       chains of 2,881, 2,880, 2,880, 2,881, 150   PASS
four-state reset                 patched RTL, its synthesis, routed netlist  PASS
TM2.bR on the ECO's GDS          widest TopMetal2 line 4.0 um                PASS
rule check of the flag           proof and its bad case as expected          PASS
hand-off model check             104 comparisons within 20 ps or explained   PASS
===============================  ==========================================  ======

The ECO's worst setup and hold are 1.0 paths of the line control, not the
flag's. No 1.0 cell moved or changed, but the detailed router moved 134
neighbouring wires while it cleared its own violations (334 nets rerouted
against the 200 that the ECO routed), and the line control's zone-table
paths moved by some tens of picoseconds with them. Insertion grew by 11 ps
at the slow corner, from the four sinks added to existing leaves.

After the run, ``make check-eco1-cases`` on S4's build saw each of its bad
inputs fail as it must: a plain flip-flop in a chain (``scan_shift: FAIL,
1 flip-flops without a scan input``), a missing ECO database and one newer
than its sign-off run (``eco1: FAIL``).

What was not run: stage balance is the 1.0 tile's, which the ECO does not
touch. The ECO's fanout check counts antenna diodes as sinks, which is
stricter than sign-off. The four-state bench checks that ``STATUS`` is known
after reset, not that bit 13 reads 0. The idle-power workload gives the
same outputs on the 1.0 and the patched RTL, so it does not exercise the
flag.

Release run
-----------

``signoff run signoff/tgc_engine_eco1.toml --release`` then ran on the S4
layout with the figures that S4 had recorded in ``runs/signoff.csv``::

    PASS  goals        11 of 11 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tgc_engine_eco1: 32 passed; not applicable: rebuilt, faults

The 1.0 levels' release runs are S2's (``runs/S2_clean_signoff.rst``),
whose layouts S4 repeated to the bit.
