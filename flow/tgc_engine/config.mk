# Geyserite-TGC engine: four tiles, eight SRAMs and the top logic
export DESIGN_NAME = tgc_engine
include $(dir $(DESIGN_CONFIG))/../lib/common.mk

# libraries
# The SRAM views are copied from the PDK into build/sram at run time, and
# the tile's views come from its own placed database.
SRAM_DIR = $(PROJECT)/build/sram
TILE_DIR = $(PROJECT)/build/tgc_tile
SYNTH_MACRO_LIBS = $(SRAM_DIR)/$(SRAM)_slow_1p08V_125C.lib
export SLOW_LIB_FILES = $(STDCELL_SLOW) $(SRAM_DIR)/$(SRAM)_slow_1p08V_125C.lib $(TILE_DIR)/tgc_tile_slow.lib
export FAST_LIB_FILES = $(STDCELL_FAST) $(SRAM_DIR)/$(SRAM)_fast_1p32V_m55C.lib $(TILE_DIR)/tgc_tile_fast.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/$(SRAM).lef $(TILE_DIR)/tgc_tile.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/$(SRAM).gds

# synthesis
export SYNTH_BLACKBOXES = tgc_tile

# floorplan
export TGC_UTILIZATION = 53
export TGC_ASPECT = 0.4545
export TGC_MARGIN = 10.08 11.34
export TGC_ROW_MACROS = tgc_tile
export TGC_CHANNEL = 25
export TGC_TILE_HALO = 5
export TGC_SRAM_HALO = 10
export MACRO_PLACEMENT_TCL = $(TGC_FLOW_LIB)/macro_place.tcl
export TGC_SCAN_CHAINS = core_clk:0,1,2,3 ring_clk:4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
