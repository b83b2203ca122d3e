# Clock tree hook: port budgets against the built tree, then timing repair

# The SDC's at_mean_arrival gives a reference pin once the tree exists, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TGC_SDC)
source $::env(TGC_FLOW_LIB)/flow_sdc.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
