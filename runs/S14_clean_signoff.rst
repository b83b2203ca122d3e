S14: clean sign-off of release 1.4
==================================

S14 is one ``make signoff`` from a clean checkout of commit ``922687f`` with
an empty ``build/``, 18:22 to 20:57 (2 hours 35 minutes). It built both 1.3 levels,
signed them off, ran the project's checks on them, then made the metal
revision A1 on the 1.3 engine, signed it off as ``tgc_engine_a1`` and ran
the project's checks on the A1 layout. The target ended with exit code
0. ``signoff run --release`` then ran at each of the three levels.

Release 1.3 rebuilt
-------------------

Both 1.3 levels came out equal to run S13's. The engine's DEF fingerprint
is S13's, which the A1 stage checks before it changes anything::

    a1-base: PASS, build/tgc_engine/final.odb equals run S13's engine

Every figure of both sign-off reports equals S13's but the bench's
simulation time. A build of the 1.3 levels alone from a clean checkout of
``7e690ba`` earlier in the session gave the same fingerprint.

======================  ===========================  ===========================
Level                   ``--record``                 ``--release``
======================  ===========================  ===========================
``tgc_tile``            SIGNOFF PASS, 28 passed      SIGNOFF PASS, 29 passed
``tgc_engine``          SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed
``tgc_engine_a1``       SIGNOFF PASS, 31 passed      SIGNOFF PASS, 32 passed
======================  ===========================  ===========================

The project's checks on the 1.3 layouts passed with S13's figures: flat
timing (setup +0.335 ns in function and +1.075 ns in shift, hold +0.022
ns), clock insertion (3.822 and 1.568 ns), stage balance 0.937 ns, the
four-state check, the lockstep (23 of 23), scan shift,
fanout (placed and with the tree), power (76.249 mW at full load, 2.267 mW
between lines), the spares' reach, the rule check of ``sum_clipped``, and
the model checks (104 and 56 comparisons within 20 ps).

Metal revision A1
-----------------

The stage applied ``eco/a1_engine.patch`` to the rebuilt engine with the
same result as the development run M2 (``runs/M2_engine_a1_development.rst``):
the same spares, clock leaves and report, and the same sign-off figures::

    [INFO FLW-1125] Metal-only change written to .../tgc_engine/a1: 16 spares used, 50 nets routed again in 57 s, other wires unchanged, DRC count 0.
    SIGNOFF PASS tgc_engine_a1: 31 passed; not applicable: rebuilt, faults, record

=====================================  ==================  ==================
Figure (sign-off)                      E31 (1.3)           E32 (A1)
=====================================  ==================  ==================
setup, slow, func                      +0.335 ns           +0.327 ns
setup, slow, shift                     +1.300 ns           +1.292 ns
hold, fast                             +0.022 ns           +0.023 ns
``power_mw`` (sign-off's workload)     27.924              27.934
``ring_clk`` mean arrival, slow        0.632 ns            0.653 ns
registers                              2,332               2,336
wire length                            1,028,441 um        1,032,663 um
cells added, moved, removed, resized                       0, 0, 0, 0
nets rerouted                                              50 (goal: at most 50)
bench                                  12 of 12 runs       12 of 12 runs
mutants                                29 of 30, 17 of 20  29 of 30, 17 of 20
=====================================  ==================  ==================

The five worst setup and hold paths of A1, from sign-off's reports
(``scripts/worst_paths.py``)::

       slack  mode/corner              check  group         startpoint -> endpoint
     +0.3267  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[4]$_DFF_P_ -> u_line_control/table_bank[1].table_entry[7].u_entry_gate/u_cell
     +0.5459  func/slow_1p08V_125C     setup  core_clk      u_line_control/zone[0]$_DFFE_PN0P_ -> u_line_control/zone_end_current[14]$_DFF_PN0_
     +0.5832  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[4]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[7].u_entry_gate/u_cell
     +0.6762  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[2]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[12].u_entry_gate/u_cell
     +0.6921  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[4]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[3].u_entry_gate/u_cell
     +1.2925  shift/slow_1p08V_125C    setup  path          core_rst_n -> u_ring_station/transfer_lost$_DFF_PN0_
     +1.3101  shift/slow_1p08V_125C    setup  path          core_rst_n -> u_ring_bridge/request_toggle$_DFFE_PN0P_
     +1.4268  shift/slow_1p08V_125C    setup  path          core_rst_n -> u_ring_bridge/transfer_open$_DFF_PN0_
     +1.4322  shift/slow_1p08V_125C    setup  path          core_rst_n -> u_ring_bridge/u_held_gate/u_cell
     +1.4800  shift/slow_1p08V_125C    setup  path          core_rst_n -> u_ring_station/read_data_low[6]$_SDFFCE_PN0P_
     +0.0235  func/fast_1p32V_m40C     hold   core_clk      u_ring_bridge/transfer_valid$_DFF_PN0_ -> u_line_control/transfer_tail[1]$_DFFE_PN0P_
     +0.0401  func/fast_1p32V_m40C     hold   core_clk      tile_column[2].u_slope_fetch/bank_column[1].address[7]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[4].zone_end_value[8]$_DFF_PN0_
     +0.0510  func/fast_1p32V_m40C     hold   core_clk      tile_column[0].u_slope_fetch/bank_column[0].data_in[18]$_DFF_P_ -> tile_column[0].u_slope_fetch/bank_column[0].u_sram/u_macro
     +0.0515  func/fast_1p32V_m40C     hold   core_clk      tile_column[0].u_slope_fetch/bank_column[1].data_in[8]$_DFF_P_ -> tile_column[0].u_slope_fetch/bank_column[1].u_sram/u_macro
     +0.0517  func/fast_1p32V_m40C     hold   core_clk      tile_column[0].u_slope_fetch/bank_column[1].data_in[0]$_DFF_P_ -> tile_column[0].u_slope_fetch/bank_column[1].u_sram/u_macro
     +0.0235  shift/fast_1p32V_m40C    hold   core_clk      u_ring_bridge/transfer_valid$_DFF_PN0_ -> u_line_control/transfer_tail[1]$_DFFE_PN0P_
     +0.0401  shift/fast_1p32V_m40C    hold   core_clk      tile_column[2].u_slope_fetch/bank_column[1].address[7]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[4].zone_end_value[8]$_DFF_PN0_
     +0.0511  shift/fast_1p32V_m40C    hold   core_clk      tile_column[0].u_slope_fetch/bank_column[0].data_in[18]$_DFF_P_ -> tile_column[0].u_slope_fetch/bank_column[0].u_sram/u_macro
     +0.0516  shift/fast_1p32V_m40C    hold   core_clk      tile_column[0].u_slope_fetch/bank_column[1].data_in[8]$_DFF_P_ -> tile_column[0].u_slope_fetch/bank_column[1].u_sram/u_macro
     +0.0517  shift/fast_1p32V_m40C    hold   core_clk      tile_column[0].u_slope_fetch/bank_column[1].data_in[0]$_DFF_P_ -> tile_column[0].u_slope_fetch/bank_column[1].u_sram/u_macro

The worst setup path is the one that led 1.3 (from ``transfer_address[4]``
into a zone-table entry's clock gate), 9 ps worse than in S13 (+0.335 ns).
A1 adds no load to it: the output of ``u_line_control/_4716_`` on it gained
0.64 fF of coupling from a new wire (7 ps), and the launch clock on the
transfer clock's tree, beside which new wires now run, arrives 4 ps later.
The worst hold paths are 1.3's, with 1 ps more slack.

The change's own paths (``make check-slack-a1``) all hold by +0.204 ns or
more at the fast corner and set up with +3.254 ns or more at the slow one.

Project checks on A1
--------------------

Every check ran on the A1 layout with the 1.3 tile, and passed::

    flat_timing: func mode, slow corner, worst setup 0.327 ns, worst hold 0.144 ns
    flat_timing: func mode, fast corner, worst setup 2.760 ns, worst hold 0.023 ns
    flat_timing: shift mode, slow corner, worst setup 1.068 ns, worst hold 0.144 ns
    flat_timing: shift mode, fast corner, worst setup 4.863 ns, worst hold 0.023 ns
    scan_shift: chain 4: 153 flops traced (flops:153)
    scan_shift: PASS
    tm2_spacing: PASS, no TM2.bR violation
    fanout_check: largest fanout within the limit: 16
    idle_power: full load 76.265 mW (limit 82.0 mW), between lines 2.275 mW (limit 4.3 mW) at the typ_1p20V_25C corner
    engine_insertion: core_clk insertion at most 3.822 ns (limit 4.6), top registers minus tile registers -0.223 ns
    engine_insertion: core_clk insertion at most 1.568 ns (limit 4.6), top registers minus tile registers -0.106 ns
    mask_layers: PASS, 9 layers differ, all in the metal and via layers: Metal1.drawing 8/0, Metal2.drawing 10/0,
      Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0,
      Via4.drawing 66/0, Metal5.drawing 67/0
    proof no_patch_line_rules: PASS as expected, 1 s
    proof no_patch_line_clear_wins: FAIL as expected, 1 s
    xcheck: PASS, rtl
    xcheck: PASS, netlist
    xcheck: PASS, layout
    lockstep: PASS, tgc_engine_a1: 23 of 23 runs pass
    model_check: PASS, 104 comparisons within 20 ps or explained
    integration_pins: 316 pins, each in the abstract on its layer and at its place

Scan chain 0 holds 546 of the top's registers (545 in 1.3) and chain 4
153 (150). Idle power is 3.0% of full load at the typical corner (3.1%
slow, 2.9% fast). The slack at every new path passed at both corners in
both modes. The A1 hand-off LEF equals 1.3's byte for byte.

The spares' reach after the change is printed and not judged against the
base layers' 150 um bar (``make check-spares-a1``): inverter 230.7 um,
NAND2 182.9, OAI21 234.3, MUX2 183.2 and register 319.2 um are beyond it,
the other seven kinds within it.

The bad cases in the same run failed as they must: the sign-off guard on a
missing and a newer database, the pin slack on a missing pin, the base
fingerprint on a database that is not S13's, the four-state check on a flag
set by reset and on the 1.3 netlist (ID, and bit 7 after a line without a
patch), the lockstep on a flag set from the pin a cycle early, and the
masks check on a moved cell and on a file against itself. ``make
check-own-cases`` (the 1.3 checks' bad cases, the metal-only stage's ten
bad patches among them) ran after the target in the same build and ended
with exit code 0, every bad case failing with its message.

What was not run
----------------

``make check-idle-power-a1-cases`` (the top clock gate held open, which
must fail the between-lines target) was added to ``make signoff`` after
``922687f`` and was not part of the S14 target. It was run afterwards on
S14's layout in the same build, at ``80f3866``, and failed as it must
(5.745 mW between lines against 4.3 mW). No crosstalk or noise analysis was run on the
13 places where a new wire passes a clock trunk closer than its rule.
