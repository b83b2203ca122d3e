# Bad tile constraints for flow/lib/check_flow.tcl: a clock, no port delays
# (so every output is an unconstrained endpoint) and an exception that names
# a port the tile does not have. The check must fail on both.
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
# A port of an older tile.
set_false_path -from [get_ports sample_enable]
