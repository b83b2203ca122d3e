# Top clock gate held open whenever the core is out of reset, as the mutant
# that ties top_clock_enable to 1 does, so the top's register tree runs
# between lines
/\\u_top_gate\/u_cell /s/\.GATE([^)]*)/.GATE(core_rst_n)/
