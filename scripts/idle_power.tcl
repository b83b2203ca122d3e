# Power of one window of the workload run, at the typical corner, from the
# VCD that scripts/idle_power.py dumped. The SRAM macros report as Macro.

foreach file [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    build/sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] {
  if {![file exists $file]} {
    puts "idle_power: FAIL, no Liberty $file"
    exit 1
  }
  read_liberty $file
}
read_verilog $::env(TGC_POWER_NETLIST)
link_design tgc_engine
read_sdc constraints/tgc_engine/func.sdc

read_vcd -scope $::env(TGC_POWER_SCOPE) $::env(TGC_POWER_VCD)
report_activity_annotation
report_power -digits 6
