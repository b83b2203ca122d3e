T14: the first tile with spare groups
=====================================

The tile at commit ``65ff672``'s flow up to the group layout (an earlier
row order of the same cells, margin 5 um), built with ``make tile-views``
and signed off with ``signoff run signoff/tgc_tile.toml`` at four jobs, to
see what the spares do to the flow and to sign-off before the clean run.

The floorplan hook placed 21 groups on the 130 um grid, 315 cells and
4,877 um2 (1.02% of the core)::

    [INFO FLW-1103] Spare groups: 21 (21 on the grid, 0 added for reach), 315 cells,
      4877.1 um2, 1.02% of the core area 475874 um2; worst reach 139.0 um (nand2_1)

All 273 spares and 42 ties reached the final database, none moved or
resized, and the reach on the final database was 129.9 to 136.9 um by
kind (``scripts/spare_reach.tcl``). Sign-off passed every check but the
record, whose figures belong to run S8's tile: equivalence (5 of 5, the
spare registers need no entry), LVS, DRC, the slack (setup +1.216 ns, hold
+0.070 ns), power (5.203 mW against S8's 5.226 mW) and the rest.

The flow's own placed check failed once on the spares, in both modes::

    [WARNING FLW-0932] Registers without a clock in func mode
    Warning: There are 21 unclocked register/latch pins.
      spare_g00_sdfrbpq_1_0/CLK ...

The check now takes unclocked registers only when every one of them is a
spare register with its clock on its group's tie net, and it still fails
on constraints without a clock (``tests/cases/flow_check_unclocked_tile.sdc``,
in ``make check-flow-cases``), where the tile's own registers go unclocked.

=======================  ==============  ==============
Figure                   S8 (1.2)        T14
=======================  ==============  ==============
utilization, floorplan   58.8%           59.8%
setup, slow, func        +0.992 ns       +1.216 ns
hold, fast               +0.053 ns       +0.070 ns
power (sign-off)         5.226 mW        5.203 mW
wire length              552,433 um      551,850 um
=======================  ==============  ==============
