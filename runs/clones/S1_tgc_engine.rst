Register clones of tgc_engine
=============================

Written by flow/lib/clone.tcl from 3_5_place_dp.odb, in functional mode at the slow corner with
placement parasitics and ideal clocks. Slacks are setup slacks in ns.
Setup WNS 0.481 and TNS 0.000 before, 0.481 and 0.000 after. Hold WNS -0.566 and TNS -115.675 before,
-0.566 and -115.675 after. 0 clones were kept and 0 splits undone, and 10309 cells became 10309.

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
   * - ``tile_column[0].u_slope_fetch/capture_bank``
     - ``tile_column[0].u_slope_fetch/capture_bank$_DFF_PN0_``
     - 33
     - not cloned, worst sink 4.963 ns, tree 0.881 ns, 224 x 95 um
     - 4.963
     - -
     - 6.323
     - -
   * - ``tile_column[1].u_slope_fetch/capture_bank``
     - ``tile_column[1].u_slope_fetch/capture_bank$_DFF_PN0_``
     - 33
     - not cloned, worst sink 4.458 ns, tree 1.322 ns, 560 x 60 um
     - 4.458
     - -
     - 6.340
     - -
   * - ``tile_column[2].u_slope_fetch/capture_bank``
     - ``tile_column[2].u_slope_fetch/capture_bank$_DFF_PN0_``
     - 33
     - not cloned, worst sink 4.212 ns, tree 1.542 ns, 450 x 125 um
     - 4.212
     - -
     - 6.256
     - -
   * - ``tile_column[3].u_slope_fetch/capture_bank``
     - ``tile_column[3].u_slope_fetch/capture_bank$_DFF_PN0_``
     - 33
     - not cloned, worst sink 4.392 ns, tree 1.422 ns, 497 x 192 um
     - 4.392
     - -
     - 6.350
     - -
   * - ``core_status[1]``
     - ``u_line_control/active_bank$_DFFE_PN0P_``
     - 238
     - not cloned, worst sink 1.108 ns, tree 3.295 ns, 2043 x 314 um
     - 1.108
     - -
     - 3.492
     - -
   * - ``burst_start``
     - ``u_line_control/burst_start$_DFF_PN0_``
     - 61
     - not cloned, worst sink 3.486 ns, tree 2.061 ns, 2034 x 90 um
     - 3.486
     - -
     - 1.947
     - -
   * - ``u_line_control/zone[2]``
     - ``u_line_control/zone[2]$_DFFE_PN0P_``
     - 48
     - not cloned, worst sink 1.266 ns, tree 2.207 ns, 766 x 257 um
     - 1.266
     - -
     - 2.200
     - -
   * - ``transfer_data[0]``
     - ``u_ring_bridge/transfer_data[0]$_DFF_P_``
     - 44
     - not cloned, worst sink 3.039 ns, tree 2.480 ns, 2115 x 302 um
     - 3.039
     - -
     - 6.570
     - -
   * - ``transfer_data[10]``
     - ``u_ring_bridge/transfer_data[10]$_DFF_P_``
     - 40
     - not cloned, worst sink 3.882 ns, tree 1.959 ns, 2108 x 314 um
     - 3.882
     - -
     - 6.555
     - -
   * - ``transfer_data[11]``
     - ``u_ring_bridge/transfer_data[11]$_DFF_P_``
     - 40
     - not cloned, worst sink 3.440 ns, tree 1.970 ns, 2181 x 318 um
     - 3.440
     - -
     - 6.552
     - -
   * - ``transfer_data[12]``
     - ``u_ring_bridge/transfer_data[12]$_DFF_P_``
     - 40
     - not cloned, worst sink 3.150 ns, tree 2.486 ns, 2230 x 457 um
     - 3.150
     - -
     - 6.581
     - -
   * - ``transfer_data[13]``
     - ``u_ring_bridge/transfer_data[13]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.648 ns, tree 2.172 ns, 2052 x 314 um
     - 3.648
     - -
     - 6.523
     - -
   * - ``transfer_data[14]``
     - ``u_ring_bridge/transfer_data[14]$_DFF_P_``
     - 39
     - not cloned, worst sink 4.171 ns, tree 1.763 ns, 2073 x 313 um
     - 4.171
     - -
     - 6.536
     - -
   * - ``transfer_data[15]``
     - ``u_ring_bridge/transfer_data[15]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.753 ns, tree 2.140 ns, 2110 x 314 um
     - 3.753
     - -
     - 6.465
     - -
   * - ``transfer_data[1]``
     - ``u_ring_bridge/transfer_data[1]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.327 ns, tree 2.404 ns, 2087 x 307 um
     - 3.327
     - -
     - 6.563
     - -
   * - ``transfer_data[2]``
     - ``u_ring_bridge/transfer_data[2]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.782 ns, tree 1.983 ns, 2092 x 313 um
     - 3.782
     - -
     - 6.569
     - -
   * - ``transfer_data[3]``
     - ``u_ring_bridge/transfer_data[3]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.804 ns, tree 1.740 ns, 2045 x 310 um
     - 3.804
     - -
     - 6.564
     - -
   * - ``transfer_data[4]``
     - ``u_ring_bridge/transfer_data[4]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.008 ns, tree 2.673 ns, 2125 x 306 um
     - 3.008
     - -
     - 6.566
     - -
   * - ``transfer_data[5]``
     - ``u_ring_bridge/transfer_data[5]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.542 ns, tree 2.331 ns, 2126 x 313 um
     - 3.542
     - -
     - 6.563
     - -
   * - ``transfer_data[6]``
     - ``u_ring_bridge/transfer_data[6]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.548 ns, tree 1.925 ns, 2085 x 318 um
     - 3.548
     - -
     - 6.552
     - -
   * - ``transfer_data[7]``
     - ``u_ring_bridge/transfer_data[7]$_DFF_P_``
     - 39
     - not cloned, worst sink 3.716 ns, tree 2.529 ns, 2054 x 313 um
     - 3.716
     - -
     - 6.543
     - -
   * - ``transfer_data[8]``
     - ``u_ring_bridge/transfer_data[8]$_DFF_P_``
     - 40
     - not cloned, worst sink 3.606 ns, tree 1.989 ns, 2219 x 454 um
     - 3.606
     - -
     - 6.579
     - -
   * - ``transfer_data[9]``
     - ``u_ring_bridge/transfer_data[9]$_DFF_P_``
     - 40
     - not cloned, worst sink 3.847 ns, tree 1.926 ns, 2090 x 321 um
     - 3.847
     - -
     - 6.567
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
   * - none
     -
     -
     -
     -
     -
     -
     -
