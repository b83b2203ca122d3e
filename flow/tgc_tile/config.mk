# Geyserite-TGC tile, hardened once and placed four times
export DESIGN_NAME = tgc_tile
include $(dir $(DESIGN_CONFIG))/../lib/common.mk

# libraries
export SLOW_LIB_FILES = $(STDCELL_SLOW)
export FAST_LIB_FILES = $(STDCELL_FAST)

# floorplan
export TGC_UTILIZATION = 59
export TGC_ASPECT = 1.233
export TGC_MARGIN = 4.80 7.56
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TGC_SCAN_CHAINS = core_clk:0,1,2,3
# The engine stands each column's SRAM (416.64 um wide) flush with the
# tile's east edge, and the slope pins face its data outputs.
export TGC_SRAM_WIDTH = 416.64

# clock tree
# Gates and registers lie up to 1 mm of wire from the root gate at the south
# pin. Buffers every 200 um rather than 100 take a level off that trunk,
# about 0.14 ns of insertion. Leaves of 8 flops and the gates' 4.6 fF clock
# pins need no buf_16, and buf_8 throughout halves the tree's area (15,500
# against 29,000 um2) and its load on the weak clock gates, for 70 ps less
# insertion and 20 ps more skew. CTS_ARGS replaces the flow's own flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 200 -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_8

# routing
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_report.tcl

# finishing
# Plain fill only, since the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
