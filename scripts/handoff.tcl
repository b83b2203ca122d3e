# Hand-off views of one level from its final database, one corner a session
#
# Environment: TGC_LEVEL (tgc_tile or tgc_engine), TGC_CORNER (slow, typ or
# fast), TGC_OUT (folder). The slow session also writes the LEF, the netlist
# and the constraints.

source flow/lib/session.tcl
set level $::env(TGC_LEVEL)
set corner $::env(TGC_CORNER)
set out $::env(TGC_OUT)
set database build/$level/final.odb
if {![file exists $database]} {
  puts "handoff: FAIL, no database $database"
  exit 1
}
file mkdir $out
load_level $level $database $corner

# parasitics
# Extraction takes the kit's pattern rules; the corner's RC scaling comes
# from the platform's layer settings that load_level sourced.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# timing model
# The model leaves out the ports' driving cell, which write_timing_model
# would count into every arc.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc constraints/$level/func.sdc
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

if {$corner eq "slow"} {
  source flow/lib/abstract_access.tcl
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  open_abstract_pins $out/$level.lef
  write_verilog $out/$level.v
  foreach mode {func shift} {
    file copy -force constraints/$level/$mode.sdc $out/${level}_$mode.sdc
  }
}
puts "handoff: wrote the $corner views of $level to $out"
