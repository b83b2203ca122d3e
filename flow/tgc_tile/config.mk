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

# clock tree
# Gates and registers lie up to 1 mm of wire from the root gate at the south
# pin. Buffers every 200 um rather than 100 take a level of buf_16 off that
# trunk, about 0.14 ns of insertion, for the same skew.
export CTS_BUF_DISTANCE = 200

# routing
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_report.tcl

# finishing
# Plain fill only, since the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
