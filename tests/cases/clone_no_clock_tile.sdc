# Clone case: the tile's functional constraints without the core clock, so
# that no register tree can be timed.
set_case_analysis 0 [get_ports scan_enable]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 24 [current_design]
