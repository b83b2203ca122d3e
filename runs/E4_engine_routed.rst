E4: engine on the routed tile's views, through detailed routing
================================================================

The tile's views from its routed database (a clock tree path of 1.406 ns at
the slow corner) arrived during E3, and the line control's registered
zone-table check had landed, so the engine was rebuilt from its floorplan
and taken through the clock tree, global and detailed routing and GDS
(``make engine-place``, then ``engine-cts``, ``engine-grt``, ``engine-route``
and ``engine-final``, 5 threads). This was the first engine with a routed
database and GDS. Placement took 4.8 min, the clock tree 1.3 min, global
routing 2.2 min, detailed routing with filler cells 16 min and the final
report with the GDS 1.3 min.

With the tile's own insertion known, the hook put the tile pins at the
planned 2.3 ns and the top's registers at the tiles' registers::

    [INFO FLW-0984] Tree: tile pins 1.149 ns, registers 3.134 ns mean and 3.278 ns latest, tile insertion 1.406 ns.
    [INFO FLW-0989] Targets: tile pins 2.300 ns, registers 3.706 ns mean.
    engine_insertion: core_clk insertion at most 3.907 ns (limit 4.6), top registers minus tile registers 0.026 ns

Global routing had no overflow, and detailed routing ended with no
violation after the antenna round (6 diodes). The flow's own timing met
setup and hold, but sign-off on the routed layout (``signoff run
signoff/tgc_engine.toml --only timing,layout,logic``, 7 min) did not::

    fail setup/func/slow_1p08V_125C: -0.25668 ns ... zone_end_value[6]$_DFF_PN0_/Q to u_line_control/table_bank[0].bank_valid$_DFF_PN0_/D
    fail hold/func/fast_1p32V_m40C: -0.11094 ns ... collector[11]$_DFF_P_/Q to tile_column[2].u_slope_fetch/access_bank$_DFF_PN0_/SCD
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.61245 ns (at most 0.5) ... 37 of 260 port registers over
    fail slew/func/typ_1p20V_25C: 325.61 ps (at most 150) ... 11 of 2324 pins over
    fail capacitance/func/slow_1p08V_125C: 28 pins over; ... A_DOUT[14] 96.92 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_ring_clk_regs/X 16 (at most 8)

The causes were found in the paths. The register tree's leaves lay 0.9 ns
apart, so hold repair put two 0.65 ns delay cells on ``transfer_kind``,
which then also fed the setup path through the zone-table check, and the
scan path from a collector to a slope fetch register missed hold by the same
skew at the fast corner. The sum output registers, behind a gate with 64
sinks and five levels, were the latest port registers. Placement had left
some capture registers up to 100 fF of wire from their SRAM outputs, and
the tree builder had given the ring clock's root 16 sinks.

E5 took all of these into the clock hook: every leaf more than 0.1 ns
before the 95th-percentile leaf gets delay cells ahead of its leaf buffer,
capture registers are moved in front of their output pins before the tree,
clock nets over 8 sinks are split, and repair keeps 0.2 ns of setup, 0.1 ns
of hold and 20% slew and load margins.

==============================  ============  ============
Figure                          E4            target
==============================  ============  ============
setup, slow, func (sign-off)    -0.257 ns     0
hold, fast, func (sign-off)     -0.111 ns     0
port register skew, slow        0.61 ns       0.5 ns
clock pin slew, typical         326 ps        150 ps
overflow / DRC markers          0 / 0         0 / 0
top insertion, latest, slow     3.91 ns       4.6 ns
==============================  ============  ============

Not run on E4: the function group, drc and lvs. The crossings check passed
on this netlist with the entries now in the configuration.
