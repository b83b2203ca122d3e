M1: a metal-only change tried on the 1.3 engine
===============================================

The metal-only stage (``make metal-eco``, *Geyserite-TGC engine
specification*, Spare cells) was first built on the routed tile of trial
T14 and then tried on the engine, with a change that keeps the function:
a spare ``sg13g2_buf_8`` on the engine's worst setup path. The trial is not
released.

The tile, first version
-----------------------

The first version of the stage destroyed the touched nets' wires and ran
the detailed router on the whole routed tile. A spare ``buf_8`` on the
first net of the tile's worst setup path (``scan_enable`` to the root gate's
``SCE``) mapped onto ``spare_g09_buf_8_0``, 55.3 um from the pins'
centroid, and routed with DRC 0, but sign-off's frozen check counted 240
nets rerouted for the 3 nets that the patch touched. A detailed route of
the released tile with no change at all moved the same 237 nets (461
spacing markers in its first pass), so the router rewires its own output
wherever it runs. The stage now routes in a session of its own on a DEF in
which every untouched net is special wiring, and copies only the touched
nets' wires back. On the same patch that gave 3 nets rerouted, 0 cells
added, moved, removed or resized, DRC 0 and LVS clean (sign-off's frozen,
routing, drc, lvs, antenna and equiv checks). The tile's patch named cells
of T14's build and was not kept.

The engine, on run S11's layout
-------------------------------

Sign-off's worst setup path of S11's engine (func, slow corner, +0.335 ns)
starts at ``u_ring_bridge/transfer_address[4]``, whose output net carries
8 loads, 252 fF and a 0.81 ns slew::

    8  251.5318  0.8071  0.9331  4.4197 ^ u_ring_bridge/transfer_address[4]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    2   36.1923  0.3657  0.5522  4.9720 v u_line_control/_4699_/Y (sg13g2_inv_1)

Six of the loads (two slope fetch gates with the branch's two antenna
diodes, a line control gate and a buffer) lie 150 to 550 um away. The
patch (``tests/cases/metal_eco/engine_trial.patch``) moves them behind a
spare ``buf_8`` and leaves the register its path's inverter and one scan
input.

* At the pins' centroid the stage took ``spare_g10_buf_8_0``, 220 um east
  of the register, and the 330 um branch from it to the line control broke
  the Metal3 cumulative antenna ratio at two gates (288 and 276 against
  200). Jumpers from ``repair_antennas -jumper_only`` before and after the
  detailed route did not clear it, and diodes are cells. The stage stopped
  and wrote nothing.
* With ``near=`` naming the register the stage took
  ``spare_g08_buf_8_0``, 98.7 um away, routed the 3 nets with no antenna
  violation and DRC 0, and every other wire stayed as released.
* Sign-off's frozen check then failed on TopMetal1 and TopVia1, which the
  configuration held: the released ``transfer_address[4]`` had a via up to
  TopMetal1, and the new route does not. The engine's change now routes up
  to TopMetal1 and holds TopMetal2 with TopVia2, the supply pins' layers.
* Sign-off's slack, frozen, placement, routing and antenna checks passed,
  and the engine's worst setup went from +0.335 to +0.546 ns.

The trial on the 1.3 engine (S13)
---------------------------------

The same patch on S13's final engine (E30), with ``make metal-eco`` and
``signoff run signoff/tgc_engine_metal.toml --record``::

    [INFO FLW-1122] Gate transfer_address_far (buf_8) on spare_g08_buf_8_0, 98.70 um from (201.12, 1018.71) um.
    [INFO FLW-1123] 3 nets to route again: spare_g08_lo0 {transfer_address\[4\]} transfer_address_far
    [INFO FLW-1127] Holding 13579 nets as special wiring, routing 3.
    [INFO FLW-1125] Metal-only change written to .../metal_eco: 1 spares used, 3 nets routed again in 29 s, other wires unchanged, DRC count 0.
    SIGNOFF PASS tgc_engine_metal: 31 passed; not applicable: rebuilt, faults, record

The first sign-off run of the trial's configuration failed only its record
(``runs/signoff.csv`` had no row for it); the run with ``--record`` wrote
the rows and passed.

=====================================  ==================  ==================
Figure (sign-off)                      E30 (released)      M1
=====================================  ==================  ==================
setup, slow, func                      +0.335 ns           +0.546 ns
hold, fast                             +0.022 ns           +0.022 ns
``power_mw``                           27.924              27.924
wire length                            1,028,441 um        1,028,162 um
cells added, moved, removed, resized                       0, 0, 0, 0
nets rerouted                                              3
=====================================  ==================  ==================

The path it mended no longer leads the report; the worst setup paths after
the change:

       slack  mode/corner              check  group         startpoint -> endpoint
     +0.5458  func/slow_1p08V_125C     setup  core_clk      u_line_control/zone[0]$_DFFE_PN0P_ -> u_line_control/zone_end_current[14]$_DFF_PN0_
     +0.6316  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[1]$_DFF_P_ -> u_line_control/table_bank[1].table_entry[7].u_entry_gate/u_cell
     +0.6790  func/slow_1p08V_125C     setup  core_clk      u_ring_bridge/transfer_address[2]$_DFF_P_ -> u_line_control/table_bank[0].table_entry[12].u_entry_gate/u_cell

What the trial did not run: the project's checks on the changed layout
(flat timing, model check, power check, scan shift), which sign-off's own
checks do not replace, and a functional change. Sign-off compared the
changed netlist with the RTL and with the synthesized netlist and found
them equal, as a buffer must be.
