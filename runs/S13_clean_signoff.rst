S13: clean sign-off of release 1.3
==================================

S13 is one ``make signoff`` from a clean clone of commit ``9c6f509`` with an
empty ``build/``, started at 14:09 and ended at 15:50 on 15 cores (1 hour 41 minutes, beside other runs). It built the tile and the
engine to GDS with their spare groups, ran ``signoff run --record`` at each
level and then every check of the project's own on those layouts, the spare
reach among them. ``signoff run --release`` was then run on each level's
layout (``build/signoff/release_*``), and the metal-only trial M1 on its
engine (``runs/M1_engine_metal_trial.rst``).

The tool's verdicts::

    SIGNOFF PASS tgc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tgc_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tgc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults       (--release)
    SIGNOFF PASS tgc_engine: 31 passed; not applicable: frozen, rebuilt, faults                     (--release)
    SIGNOFF PASS tgc_engine_metal: 31 passed; not applicable: rebuilt, faults, record              (trial M1, --record)

Runs before it
--------------

Four clean runs came before S13, and each one's fault was fixed before the
next.

* S9 (``65ff672``). The tile passed, and the engine failed DRC (25,940
  M1.b and 8,292 M1.e markers) and LVS (61,724 faults, "a wire touches its
  inner Metal1" at the SRAMs' edges). The spare groups beside the SRAM
  stacks were placed before the tapcell step cut the rows under the
  macros, and that step leaves a row whole once it holds a placed cell::

      [WARNING ODB-0386] ROW_262 contains 4 placed instances and will not be cut.
      [INFO ODB-0303] The initial 944 rows (1680383 sites) were cut with 12 shapes for a total of 670 rows

  so 120 rows and their Metal1 rails ran under the SRAMs (790 rows in S8).
  The spare placement now cuts the rows first, as that step does, and the
  flow's placed check fails on a row under a macro (FLW-1111, seen failing
  on S9's placed engine and passing on S8's). S9's checks also found two
  faults of the project's own scripts: the spare reach target named its logs
  with an empty shell variable, and the power check counted the spare clock
  gate as a register while the tool counts a gate outside the clock network
  as logic (0.05% apart in the idle window).
* S10 (``e7e478b``) was stopped after 17 minutes, before sign-off, since it
  carried those two script faults.
* S11 (``2c6e63b``). The tile passed again, the same to the bit, and the
  engine failed only the electrical check, at one SRAM of the first
  column::

      fail slew/func/slow_1p08V_125C: worst tile_column[0].u_slope_fetch/bank_column[1].u_sram/u_macro/A_DIN[26] 0.5964 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: worst tile_column[0].u_slope_fetch/bank_column[1].u_sram/u_macro/A_DOUT[31] 64.28 fF (at most 64)

  The last ECO round had seen both under their limits on the parasitics
  from before its own rerouting. It now mends every SRAM pin within 3% of
  its limit: the driver of ``A_DIN[26]`` went one size up and
  ``A_DOUT[31]``, 200 um from its capture register, drives a buffer at the
  pin. S11's power breakdown also stopped on two faults of its script (a
  buffer that feeds SRAM pins alone fell into the SRAM row, and the spare
  registers had no clock root), fixed and seen passing on S9's layouts.
* S12 (``bfef080``) was stopped in its tile stage once S11's engine had
  failed, since it carried the same flow.

Before and after
----------------

Release 1.2's figures are run S8's. Power is the project's check (``make
check-idle-power``); the spare cells draw 0.424 uW of it in an engine (0.156 uW at the top and 0.268 uW in the four tiles, their leakage alone, in both windows).

=====================================  =======================  =======================
Figure                                 1.2 (S8)                 1.3 (S13)
=====================================  =======================  =======================
spare groups, tile / engine            none                     21 / 49
spare cells and area, tile / engine    none                     315, 4,877 um2 / 735, 11,380 um2
utilization at the floorplan           58.8% / 52.9%            59.8% / 53.9%
farthest cell from a free spare,       none                     136.9 / 146.0 um (placed),
tile / engine                                                   136.4 / 146.4 um (final)
full load, typical                     76.30 mW                 76.25 mW
between lines, typical                 2.31 mW                  2.27 mW
full load, slow / fast                 63.13 / 93.33 mW         63.07 / 93.30 mW
between lines, slow / fast             1.99 / 2.79 mW           1.95 / 2.74 mW
sign-off ``power_mw``, tile / engine   5.226 / 27.968           5.200 / 27.924
tile setup, slow / hold, fast          +0.992 / +0.053 ns       +1.040 / +0.051 ns
engine setup, slow / hold, fast        +0.155 / +0.044 ns       +0.335 / +0.022 ns
engine setup in shift mode, slow       +1.878 ns                +1.300 ns
flat timing, func: setup / hold        +0.155 / +0.044 ns       +0.335 / +0.022 ns
clock insertion, slow / fast           3.581 / 1.480 ns         3.822 / 1.568 ns
clock pin slew, engine / tile          115.3 / 84.0 ps          83.4 / 82.8 ps
stage balance (routed tile)            1.359 ns                 0.937 ns
fanout after placement, tile / engine  24 / 24                  24 / 24
static IR drop, tile / engine          0.015% / 0.052%          0.016% / 0.055%
cell area, tile / engine               299,078 / 260,308 um2    304,079 / 273,709 um2
wire, tile / engine                    552,433 / 1,089,536 um   553,878 / 1,028,441 um
scan chains, engine                    2881/2882/2881/2882/150  2881/2882/2881/2882/150
=====================================  =======================  =======================

Every other project check passed as in S8: the four-state check on the RTL
and the netlists, the lockstep of the top clock gate (23 of 23 runs), scan
shift through every chain of both levels, TM2.bR (widest TopMetal2 line
4.0 um), fanout, both model checks (104 and 56 comparisons within 20 ps),
the floorplan and scan check, and the rule check of the clip flag.

The engine's worst hold fell from +0.044 to +0.022 ns, on the ring bridge's
``transfer_valid`` into the line control's ``transfer_tail``, which hold
repair kept at its 0.02 ns margin in the last round. Clock insertion rose by
0.24 ns and stays 0.78 ns inside the 4.6 ns cap.

Worst paths
-----------

From sign-off's timing reports (``scripts/worst_paths.py``), setup at the
slow corner and hold at the fast corner, both modes.

``tgc_tile`` setup::

       slack  mode/corner              check  group         startpoint -> endpoint
     +1.0398  func/slow_1p08V_125C     setup  core_clk      sample_valid -> u_control/control_select[0]$_DFF_PN0_
     +1.0415  func/slow_1p08V_125C     setup  core_clk      sample_valid -> u_control/control_select[12]$_DFF_PN0_
     +1.0532  func/slow_1p08V_125C     setup  core_clk      sample_valid -> u_control/control_select[8]$_DFF_PN0_
     +1.0648  func/slow_1p08V_125C     setup  core_clk      sample_valid -> u_control/control_select[4]$_DFF_PN0_
     +1.1537  func/slow_1p08V_125C     setup  core_clk      sample_valid -> u_control/control_select[15]$_DFF_PN0_

``tgc_tile`` hold::

       slack  mode/corner              check  group         startpoint -> endpoint
     +0.0509  func/fast_1p32V_m40C     hold   core_clk      zone_strobe -> u_control/control_strobe$_DFF_PN0_
     +0.0509  shift/fast_1p32V_m40C    hold   core_clk      zone_strobe -> u_control/control_strobe$_DFF_PN0_
     +0.0712  func/fast_1p32V_m40C     hold   core_clk      scan_in[1] -> lane_slice[1].u_lane/stage_s0_sample[4]$_DFF_P_
     +0.0712  func/fast_1p32V_m40C     hold   core_clk      u_element_bank/element[10].stage_a_apodization[2]$_DFF_PN0_ -> u_control/stage_s3_valid$_DFF_PN0_
     +0.0712  shift/fast_1p32V_m40C    hold   core_clk      scan_in[1] -> lane_slice[1].u_lane/stage_s0_sample[4]$_DFF_P_

``tgc_engine`` setup::

       slack  mode/corner              check  group         startpoint -> endpoint
     +0.3353  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[4]$_DFF_P_ -> u_line_control/table_bank[1].table_entry[7].u_entry_gate/u_cell
     +0.5459  func/slow_1p08V_125C     setup  core_clk      u_line_control/zone[0]$_DFFE_PN0P_ -> u_line_control/zone_end_current[14]$_DFF_PN0_
     +0.5922  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[4]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[7].u_entry_gate/u_cell
     +0.6801  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[2]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[12].u_entry_gate/u_cell
     +0.7011  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[4]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[3].u_entry_gate/u_cell

``tgc_engine`` hold::

       slack  mode/corner              check  group         startpoint -> endpoint
     +0.0223  func/fast_1p32V_m40C     hold   core_clk      u_ring_bridge/transfer_valid$_DFF_PN0_ -> u_line_control/transfer_tail[1]$_DFFE_PN0P_
     +0.0223  shift/fast_1p32V_m40C    hold   core_clk      u_ring_bridge/transfer_valid$_DFF_PN0_ -> u_line_control/transfer_tail[1]$_DFFE_PN0P_
     +0.0401  func/fast_1p32V_m40C     hold   core_clk      tile_column[2].u_slope_fetch/bank_column[1].address[7]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[4].zone_end_value[8]$_DFF_PN0_
     +0.0401  shift/fast_1p32V_m40C    hold   core_clk      tile_column[2].u_slope_fetch/bank_column[1].address[7]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[4].zone_end_value[8]$_DFF_PN0_
     +0.0455  func/fast_1p32V_m40C     hold   core_clk      tile_column[0].u_slope_fetch/bank_column[0].data_in[18]$_DFF_P_ -> tile_column[0].u_slope_fetch/bank_column[0].u_sram/u_macro

Not run
-------

The bad cases of the project's checks (``make check-own-cases``) are not
part of ``make signoff``. They were run afterwards on S13's layouts, with
the metal-only stage of the release commit, and every one failed as it
must, the spares' case (a group taken out: a spare register 240.5 um away) and the metal-only
stage's two (a kind that no group carries, twelve ``buf_8`` at one place)
among them. CI's targets on the same build (``make check-flow-cases
check-floorplan-cases ci-early``) passed. The four-state check on sign-off's routed
netlists of both levels (``scripts/xcheck/run_xcheck.sh layout``, the flat
view with the spares) passed as well.
The optional move of the slope feeder beside the tile's north pins was not
made: release 1.2's power breakdown found no measurable saving from it, and
it would have needed a run of its own.
