# Tile pins by data flow: inputs south, sums north, scan west

source $::env(TGC_FLOW_LIB)/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set inset 10.0

# south edge
# The sample word enters under the lanes in bit order, as the engine's
# feeders deliver it, and the clock pin stands near the middle.
set south [concat \
  [port_names sample_data*] [port_names sample_valid] [port_names sample_phase*] \
  [port_names core_rst_n] [port_names core_clk] [port_names clock_enable] \
  [port_names zone_*] [port_names slope_valid] [port_names slope_element*] [port_names slope_data*]]
place_edge_pins south Metal4 $south $inset [expr {$width - $inset}]

# north edge
# Sums leave over the western part, under the gap beside the engine's SRAMs.
place_edge_pins north Metal4 [concat [port_names sum_data*] [port_names sum_valid]] \
  $inset [expr {0.3 * $width}]

# west edge
place_edge_pins west Metal3 [concat [port_names scan_enable] [port_names scan_in*] [port_names scan_out*]] \
  [expr {0.4 * $height}] [expr {0.6 * $height}]
