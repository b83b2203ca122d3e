# Abstract views of the tile from its database: a Liberty model for the
# corner in TGC_CORNER, in a session of its own, and the LEF with the slow one

source [file dirname [info script]]/session.tcl
set level $::env(TGC_LEVEL)
set corner $::env(TGC_CORNER)
load_level $level $::env(TGC_DB) $corner

# The model leaves out the ports' driving cell, which write_timing_model
# would count into every arc, and keeps the scan controls free so that the
# engine times its shift paths through the tile.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc constraints/$level/func.sdc
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
source [file dirname [info script]]/flow_sdc.tcl

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level build/$level/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
}
