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

# spare groups
# A staggered grid of 130 um reaches the whole core with 21 groups.
export TGC_SPARE_PITCH = 130

# repair
# With buf_2 leaves the routed tile's hold fell from +0.045 to +0.020 ns at
# the fast corner (trial T12), so repair keeps 0.08 ns instead of 0.05 to hold
# release 1.0's margin.
export HOLD_SLACK_MARGIN = 0.08

# clock tree
# Gates and registers lie up to 1 mm of wire from the root gate at the south
# pin. Buffers every 200 um rather than 100 take a level off that trunk,
# about 0.14 ns of insertion, and buf_8 keeps it at 1.8 ns (slow corner).
# No clock net of the tile has the 200 sinks at which the tree builder
# clusters, so it splits each gate's net until a leaf has fewer than 8
# registers (4 to 7) and gives every leaf and sub-tree root the root buffer.
# Those buf_8 cells took 6.4 of the 11.4 mW that the tree draws with every
# gate open, so clock.tcl sizes the buffers below the element and pipeline
# gates to buf_4 and the leaves to buf_2, keeping buf_4 on a leaf whose
# registers would see more than 0.12 ns of slew at the slow corner. Dummy
# loads went with them. The tree's full-load power fell from 4.6 to 3.1 mW
# in trial T11 (global-route estimate), for 0.06 ns more insertion and 0.03 ns
# more skew.
# CTS_ARGS replaces the flow's own flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 200 -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load
export TGC_CLOCK_BRANCH_BUFFER = sg13g2_buf_4
export TGC_CLOCK_LEAF_BUFFER = sg13g2_buf_2
export TGC_CLOCK_LEAF_SLEW = 0.12

# routing
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_report.tcl

# finishing
# Plain fill only, since the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
