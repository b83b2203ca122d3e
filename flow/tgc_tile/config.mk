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
