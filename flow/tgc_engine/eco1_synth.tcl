# Maps the release 1.1 logic to the kit's cells at the slow corner, with the
# same cells left out as in the engine's own synthesis. Each tile's clip
# check is mapped on its own and flattened afterwards.
yosys -import

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $liberty
read_verilog flow/tgc_engine/eco1_limit.v flow/tgc_engine/eco1_logic.v
hierarchy -check -top tgc_engine_eco1_logic
synth -top tgc_engine_eco1_logic
opt -purge
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
abc -liberty $liberty -D 7272 {*}$dont_use
setattr -mod -unset keep_hierarchy tgc_engine_eco1_limit
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
splitnets -ports
opt_clean -purge
check -assert
stat -liberty $liberty
write_json $::env(TGC_OUT)/eco1_logic.json
write_verilog -noattr $::env(TGC_OUT)/eco1_logic.v
