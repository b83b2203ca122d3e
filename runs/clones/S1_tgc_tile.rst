Register clones of tgc_tile
===========================

Written by flow/lib/clone.tcl from 3_5_place_dp.odb, in functional mode at the slow corner with
placement parasitics and ideal clocks. Slacks are setup slacks in ns.
Setup WNS 0.863 and TNS 0.000 before, 0.863 and 0.000 after. Hold WNS 0.145 and TNS 0.000 before,
0.145 and 0.000 after. 0 clones were kept and 0 splits undone, and 18252 cells became 18252.

A register is cloned when its worst sink has under 1.00 ns and its tree costs over 0.30 ns.

Registers that reach more than 24 sinks
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Sinks
     - Split
     - Worst sink before
     - Worst sink after
     - D before
     - D after
   * - ``lane_slice[0].u_lane/booth[0].high``
     - ``lane_slice[0].u_lane/stage_s0_sample[1]$_DFF_P_``
     - 30
     - not cloned, worst sink 3.274 ns, tree 0.627 ns, 57 x 117 um
     - 3.274
     - -
     - 4.013
     - -
   * - ``lane_slice[0].u_lane/booth[2].high``
     - ``lane_slice[0].u_lane/stage_s0_sample[5]$_DFF_P_``
     - 25
     - not cloned, worst sink 3.423 ns, tree 0.660 ns, 46 x 132 um
     - 3.423
     - -
     - 4.066
     - -
   * - ``lane_slice[1].u_lane/booth[0].middle``
     - ``lane_slice[1].u_lane/stage_s0_sample[0]$_DFF_P_``
     - 26
     - not cloned, worst sink 3.674 ns, tree 0.557 ns, 79 x 27 um
     - 3.674
     - -
     - 4.095
     - -
   * - ``lane_slice[1].u_lane/booth[0].high``
     - ``lane_slice[1].u_lane/stage_s0_sample[1]$_DFF_P_``
     - 30
     - not cloned, worst sink 3.296 ns, tree 0.775 ns, 73 x 23 um
     - 3.296
     - -
     - 4.097
     - -
   * - ``lane_slice[1].u_lane/booth[2].high``
     - ``lane_slice[1].u_lane/stage_s0_sample[5]$_DFF_P_``
     - 25
     - not cloned, worst sink 3.341 ns, tree 0.653 ns, 81 x 53 um
     - 3.341
     - -
     - 4.118
     - -
   * - ``lane_slice[2].u_lane/booth[0].middle``
     - ``lane_slice[2].u_lane/stage_s0_sample[0]$_DFF_P_``
     - 26
     - not cloned, worst sink 3.529 ns, tree 0.586 ns, 103 x 83 um
     - 3.529
     - -
     - 4.098
     - -
   * - ``lane_slice[2].u_lane/booth[0].high``
     - ``lane_slice[2].u_lane/stage_s0_sample[1]$_DFF_P_``
     - 30
     - not cloned, worst sink 3.372 ns, tree 0.673 ns, 82 x 95 um
     - 3.372
     - -
     - 4.082
     - -
   * - ``lane_slice[2].u_lane/booth[2].high``
     - ``lane_slice[2].u_lane/stage_s0_sample[5]$_DFF_P_``
     - 25
     - not cloned, worst sink 3.382 ns, tree 0.979 ns, 70 x 87 um
     - 3.382
     - -
     - 4.110
     - -
   * - ``lane_slice[3].u_lane/booth[0].middle``
     - ``lane_slice[3].u_lane/stage_s0_sample[0]$_DFF_P_``
     - 26
     - not cloned, worst sink 3.534 ns, tree 0.621 ns, 131 x 114 um
     - 3.534
     - -
     - 4.108
     - -
   * - ``lane_slice[3].u_lane/booth[0].high``
     - ``lane_slice[3].u_lane/stage_s0_sample[1]$_DFF_P_``
     - 30
     - not cloned, worst sink 3.307 ns, tree 0.951 ns, 145 x 121 um
     - 3.307
     - -
     - 4.117
     - -
   * - ``lane_slice[3].u_lane/booth[2].high``
     - ``lane_slice[3].u_lane/stage_s0_sample[5]$_DFF_P_``
     - 25
     - not cloned, worst sink 2.919 ns, tree 1.105 ns, 74 x 136 um
     - 2.919
     - -
     - 4.111
     - -
   * - ``lane_slice[0].u_lane/booth[0].middle``
     - ``lane_slice[0].u_lane/stage_s0_sample[0]$_DFF_P_``
     - 26
     - not cloned, worst sink 3.638 ns, tree 0.560 ns, 20 x 128 um
     - 3.638
     - -
     - 4.055
     - -

Copies in the netlist
---------------------

Registers with the same D, clock and reset. Without a copy, its loads move to the nearest
other copy, unbuffered and unplaced again, and the worst sink of the pair is timed.

.. list-table::
   :header-rows: 1

   * - Net
     - Copy
     - Sinks
     - Loads move to
     - Sinks then
     - Slack with
     - Slack without
     - Choice
   * - ``control_clear[0]``
     - ``u_control/control_clear[0]$_DFF_PN0_``
     - 13
     - ``u_control/control_clear[1]$_DFF_PN0_``
     - 26
     - 4.148
     - 3.497
     - not needed by the rule, saves 0.651 ns
   * - ``control_clear[1]``
     - ``u_control/control_clear[1]$_DFF_PN0_``
     - 13
     - ``u_control/control_clear[0]$_DFF_PN0_``
     - 26
     - 4.148
     - 3.502
     - not needed by the rule, saves 0.646 ns
   * - ``control_clear[2]``
     - ``u_control/control_clear[2]$_DFF_PN0_``
     - 13
     - ``u_control/control_clear[3]$_DFF_PN0_``
     - 26
     - 4.352
     - 3.618
     - not needed by the rule, saves 0.734 ns
   * - ``control_clear[3]``
     - ``u_control/control_clear[3]$_DFF_PN0_``
     - 13
     - ``u_control/control_clear[1]$_DFF_PN0_``
     - 26
     - 4.148
     - 3.564
     - not needed by the rule, saves 0.584 ns
   * - ``4 nets``
     - ``all 4 copies``
     - 52
     - ``u_control/control_clear[0]$_DFF_PN0_``
     - 52
     - 4.148
     - 2.296
     - not needed by the rule, saves 1.852 ns
   * - ``control_select[0]``
     - ``u_control/control_select[0]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[4]$_DFF_PN0_``
     - 48
     - 2.373
     - 2.001
     - not needed by the rule, saves 0.372 ns
   * - ``control_select[12]``
     - ``u_control/control_select[12]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[8]$_DFF_PN0_``
     - 48
     - 2.327
     - 1.917
     - not needed by the rule, saves 0.410 ns
   * - ``control_select[4]``
     - ``u_control/control_select[4]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[0]$_DFF_PN0_``
     - 48
     - 2.373
     - 2.020
     - not needed by the rule, saves 0.353 ns
   * - ``control_select[8]``
     - ``u_control/control_select[8]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[12]$_DFF_PN0_``
     - 48
     - 2.327
     - 1.939
     - not needed by the rule, saves 0.389 ns
   * - ``4 nets``
     - ``all 4 copies``
     - 96
     - ``u_control/control_select[0]$_DFF_PN0_``
     - 96
     - 2.327
     - 1.204
     - not needed by the rule, saves 1.123 ns
   * - ``control_select[10]``
     - ``u_control/control_select[10]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[14]$_DFF_PN0_``
     - 48
     - 2.243
     - 1.702
     - not needed by the rule, saves 0.541 ns
   * - ``control_select[14]``
     - ``u_control/control_select[14]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[10]$_DFF_PN0_``
     - 48
     - 2.243
     - 1.735
     - not needed by the rule, saves 0.508 ns
   * - ``control_select[2]``
     - ``u_control/control_select[2]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[6]$_DFF_PN0_``
     - 48
     - 2.216
     - 2.038
     - not needed by the rule, saves 0.178 ns
   * - ``control_select[6]``
     - ``u_control/control_select[6]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[2]$_DFF_PN0_``
     - 48
     - 2.216
     - 2.034
     - not needed by the rule, saves 0.182 ns
   * - ``4 nets``
     - ``all 4 copies``
     - 96
     - ``u_control/control_select[10]$_DFF_PN0_``
     - 96
     - 2.216
     - 1.029
     - not needed by the rule, saves 1.187 ns
   * - ``control_select[11]``
     - ``u_control/control_select[11]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[15]$_DFF_PN0_``
     - 48
     - 2.351
     - 1.909
     - not needed by the rule, saves 0.442 ns
   * - ``control_select[15]``
     - ``u_control/control_select[15]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[11]$_DFF_PN0_``
     - 48
     - 2.351
     - 1.928
     - not needed by the rule, saves 0.423 ns
   * - ``control_select[3]``
     - ``u_control/control_select[3]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[7]$_DFF_PN0_``
     - 48
     - 2.342
     - 2.126
     - not needed by the rule, saves 0.216 ns
   * - ``control_select[7]``
     - ``u_control/control_select[7]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[3]$_DFF_PN0_``
     - 48
     - 2.342
     - 2.139
     - not needed by the rule, saves 0.203 ns
   * - ``4 nets``
     - ``all 4 copies``
     - 96
     - ``u_control/control_select[11]$_DFF_PN0_``
     - 96
     - 2.342
     - 1.459
     - not needed by the rule, saves 0.884 ns
   * - ``control_select[13]``
     - ``u_control/control_select[13]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[9]$_DFF_PN0_``
     - 48
     - 2.388
     - 1.869
     - not needed by the rule, saves 0.520 ns
   * - ``control_select[1]``
     - ``u_control/control_select[1]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[5]$_DFF_PN0_``
     - 48
     - 2.108
     - 1.644
     - not needed by the rule, saves 0.464 ns
   * - ``control_select[5]``
     - ``u_control/control_select[5]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[1]$_DFF_PN0_``
     - 48
     - 2.108
     - 1.630
     - not needed by the rule, saves 0.478 ns
   * - ``control_select[9]``
     - ``u_control/control_select[9]$_DFF_PN0_``
     - 24
     - ``u_control/control_select[13]$_DFF_PN0_``
     - 48
     - 2.388
     - 1.881
     - not needed by the rule, saves 0.507 ns
   * - ``4 nets``
     - ``all 4 copies``
     - 96
     - ``u_control/control_select[13]$_DFF_PN0_``
     - 96
     - 2.108
     - 0.591
     - needed for timing: worst sink under 1.0 ns without it
