# Tile pins by data flow: inputs south, slopes and sums north, scan in west and out east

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
  [port_names zone_*]]
place_edge_pins south Metal4 $south $inset [expr {$width - $inset}]

# north edge
# Sums leave over the western part, under the gap beside the engine's SRAMs.
# The slope word enters over the eastern part, under the data outputs of the
# SRAM that the engine stands flush with the tile's east edge, in the SRAM's
# bit order, with the element and valid pins in the middle below its address
# pins.
place_edge_pins north Metal4 [concat [port_names sum_data*] [port_names sum_valid]] \
  $inset [expr {0.3 * $width}]
set slope_data [port_names slope_data*]
set sram_width $::env(TGC_SRAM_WIDTH)
place_edge_pins north Metal4 \
  [concat [lrange $slope_data 0 15] [port_names slope_valid] [port_names slope_element*] [lrange $slope_data 16 31]] \
  [expr {$width - $sram_width + $inset}] [expr {$width - $inset}]

# west and east edges
# Each chain enters on the west edge and leaves on the east edge, facing the
# next tile's inputs across the channel.
place_edge_pins west Metal3 [concat [port_names scan_enable] [port_names scan_in*]] \
  [expr {0.45 * $height}] [expr {0.55 * $height}]
place_edge_pins east Metal3 [port_names scan_out*] [expr {0.45 * $height}] [expr {0.55 * $height}]

# spare groups
source $::env(TGC_FLOW_LIB)/spares.tcl
place_spares
