# Clock tree hook: port budgets against the built tree, then timing repair

# The SDC's at_mean_arrival gives a reference pin once the tree exists, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TGC_SDC)
source $::env(TGC_FLOW_LIB)/flow_sdc.tcl

# Stage balance
# Steps A and W0 end on a saturating add and on the element select, whose
# wide selects placement buffered as chains of buf_1, and they are 1.5 ns
# tighter than S2. This repair alone holds their registers to 4.8 ns, so
# that it shortens them and the arithmetic stages keep their slacks within
# 1.5 ns of each other. The bound is dropped again before global route,
# whose pessimistic estimate made repair string 45 buffers on a scan path
# under it, and sign-off reads the plain constraints.
set balanced [get_pins -hierarchical {*stage_a_*/D *stage_w0_*/D}]
set_max_delay 4.8 -to $balanced

estimate_parasitics -placement
repair_timing_helper
source $::env(TGC_FLOW_LIB)/rebuffer_chains.tcl
remove_rebuffer_chains
unset_path_exceptions -setup -to $balanced
detailed_placement
