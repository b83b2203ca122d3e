# Flow-only exceptions on top of the functional SDC, for repair

# The flow leaves the scan controls free so that shift paths get hold
# repair. Their setup is judged in shift mode at 40 ns, and in functional
# mode they are constant, so the flow does not repair it at 7.27 ns.
set_false_path -setup -from [get_ports {scan_enable scan_mode}]

# With scan_mode free, the reset pins also reach the whole reset net through
# the synchronizers' scan bypass, a shift-mode path. In functional mode they
# only feed the synchronizers' first stages, one short wire each.
set_false_path -setup -from [get_ports {core_rst_n ring_rst_n}]
