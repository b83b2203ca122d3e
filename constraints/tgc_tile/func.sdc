# Geyserite-TGC tile, functional mode

# core clock
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_enable]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 24 [current_design]

# port budgets
# Every tile input comes from an engine register, for the control inputs
# through a short decode: about 0.5 ns of clock-to-output, 0.8 ns of decode and
# 0.7 ns of buffered channel wire at the slow corner, plus 0.5 ns for the skew
# between engine and tile registers, gives 2.5 ns. The engine captures sum_*
# in the output collector past the SRAM stack (up to 600 um, 1.2 ns buffered)
# with 0.3 ns of setup and the same 0.5 ns of skew, so 3.0 ns of output delay
# leaves it about 1 ns spare while the tile still has 4 ns from its register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 2.5 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 3.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
