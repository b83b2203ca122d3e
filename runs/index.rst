Runs
====

Every run that decided something, failed ones too. Timing is at the slow
corner (1.08 V, 125 C) in functional mode with 5% derates and 0.2 ns of setup
uncertainty. Before the clock tree the clocks are ideal and parasitics are
placement estimates. Hold is reported but not yet repaired at placement.
Area is the utilization of the core (at the top, outside the tile
footprints). Overflow and DRC count need routing and are blank until then.

=====  ==========  =============  ===========  =========  =========  ========  ===  ==========  =========================================
Run    Level       Stage          WNS (ns)     TNS (ns)   Hold (ns)  Overflow  DRC  Area        Record
=====  ==========  =============  ===========  =========  =========  ========  ===  ==========  =========================================
T1     tgc_tile    placement      0.000        0.000      +0.122                    60.9%       `T1 <T1_tile_place.rst>`_
T2     tgc_tile    sign-off       +1.256       0.000      +0.026     0         0    67.2%       `T2 <T2_tile_route.rst>`_
T3     tgc_tile    sign-off       +0.217       0.000      +0.050     0         0    66.1%       `T3 <T3_tile_clock_area.rst>`_
T4     tgc_tile    sign-off       +1.305       0.000      +0.047     0         0    64.7%       `T4 <T4_tile_signoff.rst>`_
E1     tgc_engine  placement      -0.433       -1.136     -0.554                                `E1, E2 <E1_engine_place.rst>`_
E2     tgc_engine  placement      0.000        0.000      -0.555                    54.0%       `E1, E2 <E1_engine_place.rst>`_
E3     tgc_engine  global rt.     +0.35                              0                          `E3 <E3_engine_clock_tree.rst>`_
E4     tgc_engine  sign-off       -0.257                  -0.111     0         0    84.9% all   `E4 <E4_engine_routed.rst>`_
E5     tgc_engine  sign-off       -0.135                  -0.132     0         0                `E5 <E5_engine_leaf_balance.rst>`_
E6     tgc_engine  ECO 1          +0.518                  +0.041     0         0                `E6, E7 <E6_engine_eco.rst>`_
E7     tgc_engine  ECO 2          +0.392                  +0.012     0         0    85.0% all   `E6, E7 <E6_engine_eco.rst>`_
E8     tgc_engine  ECO 3          -0.980                  -0.234     0         0                `E6 to E8 <E6_engine_eco.rst>`_
T5     tgc_tile    sign-off       +0.901       0.000      +0.045     0         0    64.7%       `T5, T6 <T5_tile_pins.rst>`_
T6     tgc_tile    routed                                            0                          `T5, T6 <T5_tile_pins.rst>`_
E9     tgc_engine  global rt.                                        >0                         `E9 <E9_engine_sram_registers.rst>`_
E10    tgc_engine  ECO 2 trial    +0.063                  +0.047     0         0                `E9, E10 <E9_engine_sram_registers.rst>`_
T7     tgc_tile    sign-off       +0.900       0.000      +0.045     0         0    64.6%       `S1 <S1_clean_signoff.rst>`_
E11    tgc_engine  sign-off       -0.196                  -0.090     0         0    85.1% all   `S1 <S1_clean_signoff.rst>`_
E12    tgc_engine  ECO 2 trial    -0.026                  +0.026     0         0                `E12, E13 <E12_engine_eco_fix.rst>`_
E13    tgc_engine  ECO 2 trial    +0.109                  +0.028     0         0                `E12, E13 <E12_engine_eco_fix.rst>`_
T8     tgc_tile    sign-off       +0.900       0.000      +0.045     0         0    64.6%       `S2 <S2_clean_signoff.rst>`_
E14    tgc_engine  sign-off       +0.109                  +0.028     0         0    85.1% all   `S2 <S2_clean_signoff.rst>`_
E15    tgc_engine  1.1 ECO trial  (opens)                                                       `E15 to E19 <E15_engine_eco1.rst>`_
E16    tgc_engine  1.1 ECO trial  -0.135                  +0.018     0         0                `E15 to E19 <E15_engine_eco1.rst>`_
E17    tgc_engine  1.1 ECO trial  +0.050                  +0.016     0         0                `E15 to E19 <E15_engine_eco1.rst>`_
E18    tgc_engine  1.1 ECO trial  +0.037                  +0.019     0         0                `E15 to E19 <E15_engine_eco1.rst>`_
E19    tgc_engine  1.1 ECO trial  +0.059                  +0.014     0         0    85.2% all   `E15 to E19 <E15_engine_eco1.rst>`_
T9     tgc_tile    sign-off       +0.900       0.000      +0.045     0         0    64.6%       `S3 <S3_S4_clean_signoff.rst>`_
E20    tgc_engine  sign-off       +0.109                  +0.028     0         0    85.1% all   `S3 <S3_S4_clean_signoff.rst>`_
E21    tgc_engine  1.1 sign-off   -0.024                  +0.020     0         0    85.2% all   `S3 <S3_S4_clean_signoff.rst>`_
T10    tgc_tile    sign-off       +0.900       0.000      +0.045     0         0    64.6%       `S4 <S3_S4_clean_signoff.rst>`_
E22    tgc_engine  sign-off       +0.109                  +0.028     0         0    85.1% all   `S4 <S3_S4_clean_signoff.rst>`_
E23    tgc_engine  1.1 sign-off   +0.059                  +0.014     0         0    85.2% all   `S4 <S3_S4_clean_signoff.rst>`_
T11    tgc_tile    global rt.     +0.154                  +0.058     0                          `T11 <T11_tile_clock_power.rst>`_
T12    tgc_tile    sign-off       +0.329       0.000      +0.020     0         0                `T12 <T12_tile_power_trial.rst>`_
E24    tgc_engine  clock tree                                                                   `E24 <E24_engine_top_gate.rst>`_
E25    tgc_engine  clock tree     +0.235                  +0.030                                `E25 <E25_engine_clock_power.rst>`_
E26    tgc_engine  sign-off       +0.150                  +0.043     0         0                `E26 <E26_engine_power_trial.rst>`_
T13    tgc_tile    sign-off       +0.992       0.000      +0.053     0         0    62.8%       `S8 <S8_clean_signoff.rst>`_
E27    tgc_engine  sign-off       +0.155                  +0.044     0         0    84.5% all   `S8 <S8_clean_signoff.rst>`_
T14    tgc_tile    sign-off       +1.216       0.000      +0.070     0         0    63.8%       `T14 <T14_tile_spares.rst>`_
T15    tgc_tile    sign-off       +1.040       0.000      +0.051     0         0    63.9%       `S13 <S13_clean_signoff.rst>`_
E28    tgc_engine  sign-off       +0.270                  +0.051     0         0    84.9% all   `S13 <S13_clean_signoff.rst>`_
T16    tgc_tile    sign-off       +1.040       0.000      +0.051     0         0    63.9%       `S13 <S13_clean_signoff.rst>`_
E29    tgc_engine  sign-off       +0.335                  +0.022     0         0    84.9% all   `S13 <S13_clean_signoff.rst>`_
T17    tgc_tile    sign-off       +1.040       0.000      +0.051     0         0    63.9%       `S13 <S13_clean_signoff.rst>`_
E30    tgc_engine  sign-off       +0.335                  +0.022     0         0    84.9% all   `S13 <S13_clean_signoff.rst>`_
M1     tgc_engine  metal ECO      +0.546                  +0.022     0         0    84.9% all   `M1 <M1_engine_metal_trial.rst>`_
M2     tgc_engine  metal rev. A1  +0.327                  +0.023     0         0    84.9% all   `M2 <M2_engine_a1_development.rst>`_
T18    tgc_tile    sign-off       +1.040       0.000      +0.051     0         0    63.9%       `S14 <S14_clean_signoff.rst>`_
E31    tgc_engine  sign-off       +0.335                  +0.022     0         0    84.9% all   `S14 <S14_clean_signoff.rst>`_
E32    tgc_engine  metal rev. A1  +0.327                  +0.023     0         0    84.9% all   `S14 <S14_clean_signoff.rst>`_
G1     tgc_engine  flat at 160    -0.687       -14.707                                           `G1 <G1_grade_triage.rst>`_
M3     tgc_tile    metal ECO      +1.489       0.000      +0.030     0         0    64.4%       `M3 <M3_tile_metal_trial.rst>`_
T19    tgc_tile    sign-off 160   +0.388       0.000      +0.030     0         0    64.4%       `T19 <T19_tile_160.rst>`_
E33    tgc_engine  placement      -0.413       -0.413                0                          `E33 to E35 <E33_E35_engine_160.rst>`_
E34    tgc_engine  global rt.     -0.306 pl.   -0.468                 0                          `E33 to E35 <E33_E35_engine_160.rst>`_
E35    tgc_engine  sign-off 160   +0.430                  +0.031     0         0                `E33 to E35 <E33_E35_engine_160.rst>`_
T20    tgc_tile    sign-off 160   +0.388       0.000      +0.030     0         0    64.4%       `S15 <S15_clean_signoff.rst>`_
E36    tgc_engine  sign-off 160   +0.430                  +0.031     0         0                `S15 <S15_clean_signoff.rst>`_
T21    tgc_tile    sign-off 160   +0.388       0.000      +0.030     0         0    64.4%       `S16 <S16_clean_signoff.rst>`_
E37    tgc_engine  sign-off 160   +0.430                  +0.031     0         0                `S16 <S16_clean_signoff.rst>`_
T22    tgc_tile    sign-off 160   +0.388       0.000      +0.030     0         0    64.4%       `S18 <S18_clean_signoff.rst>`_
E38    tgc_engine  sign-off 160   +0.430                  +0.031     0         0                `S18 <S18_clean_signoff.rst>`_
T23    tgc_tile    sign-off 160   +0.388       0.000      +0.030     0         0    64.4%       `S19 <S19_clean_signoff.rst>`_
E39    tgc_engine  sign-off 160   +0.430                  +0.031     0         0                `S19 <S19_clean_signoff.rst>`_
=====  ==========  =============  ===========  =========  =========  ========  ===  ==========  =========================================

Where WNS is given with a sign it is the worst setup slack, positive when
the clock is met. At placement the worst slack is positive in T1 (+1.323 ns)
and E2 (+0.111 ns), so WNS reads zero. Sign-off figures are at the worst
corner of every mode, with extracted parasitics and propagated clocks; hold
is the worst over corners. T8 and E14 are the levels of the clean run S2,
and both gave SIGNOFF PASS. T7 and E11 are the levels of the clean run S1.
T7's whole sign-off run gave SIGNOFF PASS, and E11's gave SIGNOFF FAIL on
timing, two loads and two clock pin slews, with DRC and LVS clean. E12 and
E13 are targeted second ECO rounds on E11's first-round database. E12 had a
whole sign-off run, and E13 was timed by sign-off's layout, timing and
electrical groups only. E7 was the earlier engine, whose
run gave SIGNOFF OPEN. E3's setup is the flow's own figure after
repair at the clock tree, on the placed tile's views. E4 was timed by
sign-off's timing, layout and logic groups only (no DRC, LVS or function
checks), and the engine's area counts the tiles and SRAMs as well. TNS was
not read for E3 to E7 (sign-off reports the worst slack). T1, E1 and E2 are
made by ``make engine-place`` at 8 threads and repeat to the picosecond. The
back-end runs use the targets of each level's ``backend.mk``, at 6 threads
for the tile and 5 for the engine. The pictures are in ``pictures/``.

E15 to E19 are trials of the release 1.1 ECO on S2's final engine
database, each judged by a whole sign-off run of the ECO's configuration.
E18 is the first run of trial E (its record says why). T9, E20 and E21 are
the levels of the clean run S3, in which the ECO (E21) missed setup by
0.024 ns on the new flag's path. T10, E22 and E23 are those of the clean run
S4, and all three gave SIGNOFF PASS. The 1.0 levels of S3 and S4 repeat S2
to the bit.

The trials of the 1.2 revision are T11, T12 and E24 to E26. T11's figures
are its chosen setting (V9) at global route. T12 is the tile with T11's tree
and the flow's power recovery, whose sign-off passed every check but the
record. E24 and E25 judge the engine's clock tree at its own stage, E25's
figures being its chosen try (t7) after the hook's repair. E26 is the 1.2
engine on S4's tile views through the ECO rounds; its sign-off passed every
check but LVS, levels and the record, which need a tile signed off in the
same build.

T13 and E27 are the levels of the clean run S8 of the 1.2 revision, and
both gave SIGNOFF PASS, with ``--record`` and with ``--release``. The clean
runs S5 to S7 were stopped before sign-off (their record says why).

The runs of release 1.3 are T14 to T17, E28 to E30 and M1. T14 is the first
tile with spare groups, whose sign-off passed every check but the record.
T15 and E28 are the levels of the clean run S9, whose engine failed DRC and
LVS on rows left under the SRAMs. T16 and E29 are those of S11, whose engine
missed an SRAM pin's slew by 1.2 ps and another's load by 0.28 fF. T17 and
E30 are the levels of the clean run S13 of release 1.3, and both gave
SIGNOFF PASS. The tile is the same to the bit in S9, S11 and S13. M1 is the
metal-only trial on E30, with sign-off's figures of its own configuration.

The runs of release 1.4 are M2, T18, E31 and E32. M2 developed the metal
revision A1 on S13's engine, whose sign-off without the bench passed every
check it ran but the goals and the record. T18 and E31 are the 1.3 levels
rebuilt in the clean run S14, equal to T17 and E30, and E32 is A1 on E31
(``tgc_engine_a1``); all three gave SIGNOFF PASS, with ``--record`` and
with ``--release``.

Release 2.0 begins with G1, the 1.3 layouts of S14 timed flat against the
160 MHz grade before any RTL changed.

M3 is the metal-only trial on the 2.0 tile, whose sign-off at 137.5 MHz
passed every check but the record, which has no row for it yet. Its figures
are at 137.5 MHz. At 160 MHz it sets up with +0.467 ns.

The runs of release 2.0 at 160 MHz are T19 and E33 to E35 (development),
and T20 and E36, the two levels of the clean run S15, equal to T19 and E35.
T21 and E37 are the levels of the clean run S16 (``6ae9f42``), equal to
T20 and E36 (DEF fingerprints and recorded figures). T22 and E38 are the
levels of the clean run S18 (``5ad2946``), equal again; S18 records the
137.5 MHz engine's power with the tiles' 137.5 MHz run (27.783 mW). T23
and E39 are the levels of the clean run S19 (``b6dd693``), equal again,
the first clean run of release 2.0 in which every step of ``make signoff``
finished.
Their figures are those of the 160 MHz configurations; at 137.5 MHz the
same layouts set up with +1.411 ns (tile) and +1.453 ns (engine). E33 and
E34's slack is timed with placement parasitics on its globally routed
database (``pl.``).
