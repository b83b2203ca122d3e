# Engine back end: clock tree, global and detailed routing, GDS and sign-off.
# Each target reruns its own stage and those before it that are out of date.

ENGINE_BUILD = $(BUILD)/tgc_engine
ENGINE_ECO1 = $(WORK)/results/ihp-sg13g2/tgc_engine/eco
ENGINE_FIX = $(WORK)/results/ihp-sg13g2/tgc_engine/eco_fix
ENGINE_OPENROAD = openroad -no_init -threads 5 -exit
ENGINE_SETTINGS = flow/tgc_engine/config.mk flow/lib/common.mk
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(BUILD)/sram/$(SRAM).lef $(BUILD)/tgc_tile/tgc_tile.lef
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: engine-cts engine-grt engine-route engine-routed engine-eco engine-fix engine-final engine-insertion engine-picture engine-signoff
.PHONY: engine-route-map

engine-cts: $(ENGINE_BUILD)/cts.odb engine-insertion
engine-grt: $(ENGINE_BUILD)/grt.odb
engine-route: $(ENGINE_BUILD)/route.odb
engine-routed: $(ENGINE_BUILD)/routed.odb
engine-eco: $(ENGINE_ECO1)/6_final.odb
engine-fix: $(ENGINE_FIX)/6_final.odb
engine-final: $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/final.gds
engine-insertion: $(ENGINE_BUILD)/insertion_slow.rpt $(ENGINE_BUILD)/insertion_fast.rpt

# clock tree, SRAM hold cells and repair at both corners
$(ENGINE_BUILD)/cts.odb: $(ENGINE_BUILD)/placed.checked flow/tgc_engine/clock_sinks.tcl flow/tgc_engine/clock.tcl \
		flow/tgc_engine/sram_hold.tcl flow/lib/engine_clock.tcl flow/lib/rebuffer_chains.tcl $(ENGINE_SETTINGS) $(ENGINE_SDC)
	$(ENGINE_FLOW) clean_cts
	$(ENGINE_FLOW) do-cts
	ln -sf $(ENGINE_RESULTS)/4_cts.odb $@

$(ENGINE_BUILD)/insertion_%.rpt: $(ENGINE_BUILD)/cts.odb flow/lib/engine_insertion.tcl flow/lib/engine_clock.tcl $(GRADE_SDC)
	TGC_DB=$(ENGINE_RESULTS)/4_cts.odb TGC_CORNER=$* TGC_PARASITICS=placement \
	  $(FLOW_ENV) $(ENGINE_OPENROAD) -log $@.part flow/lib/engine_insertion.tcl
	mv $@.part $@

# global routing with the tile-edge antenna cells, repair and antenna repair
$(ENGINE_BUILD)/grt.odb: $(ENGINE_BUILD)/cts.odb flow/tgc_engine/global_route.tcl flow/lib/global_route.tcl
	$(ENGINE_FLOW) clean_route
	$(ENGINE_FLOW) do-5_1_grt
	ln -sf $(ENGINE_RESULTS)/5_1_grt.odb $@

# detailed routing, antenna repair and filler cells, then the nets that
# extract open routed again
$(ENGINE_BUILD)/route.odb: $(ENGINE_BUILD)/grt.odb flow/lib/route_opens.tcl flow/lib/spef_opens.py
	rm -f $(ENGINE_RESULTS)/5_2_route.odb $(ENGINE_RESULTS)/5_3_fillcell.odb $(ENGINE_RESULTS)/5_route.odb
	$(ENGINE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call route_opens,$(ENGINE_RESULTS)/5_route.odb,$(ENGINE_BUILD),Metal2 TopMetal2,$(ENGINE_OPENROAD))
	ln -sf $(ENGINE_RESULTS)/5_route.odb $@

# final database of the routed engine, extraction report and GDS
$(ENGINE_BUILD)/routed.odb: $(ENGINE_BUILD)/route.odb
	$(ENGINE_FLOW) clean_finish
	$(ENGINE_FLOW) do-finish
	ln -sf $(ENGINE_RESULTS)/6_final.odb $@

# ECO rounds on the routed engine, each against sign-off's own parasitics
# of the database before it. The first round (20% slew and load margins)
# repairs the whole engine. A second whole round rerouted 560 to 905 nets
# and left slews of 5 to 9 ns on nets round the SRAM stacks (runs E10 and
# S1), so the second round is a targeted one (eco_fix.tcl): it mends only
# the misses that sign-off's parasitics show, sizing first, and routes only
# the nets of the cells that it changed. The final database and the GDS,
# with the tile and SRAMs merged, come from that round's flow variant.
ENGINE_ECO_SCRIPTS = flow/tgc_engine/eco.tcl flow/tgc_engine/flow_exceptions.tcl flow/lib/engine_clock.tcl \
	flow/lib/flow_sdc.tcl $(GRADE_SDC) constraints/tgc_engine/func.sdc
ENGINE_FIX_SCRIPTS = flow/tgc_engine/eco_fix.tcl flow/tgc_engine/flow_exceptions.tcl flow/lib/engine_clock.tcl \
	flow/lib/flow_sdc.tcl $(GRADE_SDC) constraints/tgc_engine/func.sdc constraints/tgc_engine/shift.sdc
eco_parasitics = ln -sf $(1)/6_final.odb $(ENGINE_BUILD)/final.odb && \
	signoff run signoff/tgc_engine.toml --only parasitics --out $(BUILD)/signoff/tgc_engine_$(2) -j 5

$(ENGINE_ECO1)/6_final.odb: $(ENGINE_BUILD)/routed.odb $(ENGINE_ECO_SCRIPTS)
	mkdir -p $(ENGINE_ECO1)
	$(call eco_parasitics,$(ENGINE_RESULTS),routed)
	TGC_DB=$(ENGINE_RESULTS)/6_final.odb TGC_SPEF_DIR=$(BUILD)/signoff/tgc_engine_routed/parasitics TGC_OUT=$(ENGINE_ECO1) \
	  TGC_REPAIR_MARGIN=20 $(FLOW_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/eco_routed.log flow/tgc_engine/eco.tcl
	cp $(ENGINE_ECO1)/6_1_fill.sdc $(ENGINE_ECO1)/6_final.sdc
	$(ENGINE_FLOW) FLOW_VARIANT=eco do-6_report

$(ENGINE_FIX)/6_final.odb: $(ENGINE_ECO1)/6_final.odb $(ENGINE_FIX_SCRIPTS)
	rm -f $(ENGINE_FIX)/6_1_fill.odb $(ENGINE_FIX)/eco_fix_shift.odb
	mkdir -p $(ENGINE_FIX)
	$(call eco_parasitics,$(ENGINE_ECO1),eco)
	TGC_ECO_STEP=shift TGC_DB=$(ENGINE_ECO1)/6_final.odb TGC_SPEF_DIR=$(BUILD)/signoff/tgc_engine_eco/parasitics TGC_OUT=$(ENGINE_FIX) \
	  $(FLOW_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/eco_fix_shift.log flow/tgc_engine/eco_fix.tcl
	TGC_ECO_STEP=func TGC_DB=$(ENGINE_FIX)/eco_fix_shift.odb TGC_SPEF_DIR=$(BUILD)/signoff/tgc_engine_eco/parasitics TGC_OUT=$(ENGINE_FIX) \
	  $(FLOW_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/eco_fix_func.log flow/tgc_engine/eco_fix.tcl
	cp $(ENGINE_FIX)/6_1_fill.sdc $(ENGINE_FIX)/6_final.sdc
	$(ENGINE_FLOW) FLOW_VARIANT=eco_fix do-6_report

$(ENGINE_BUILD)/final.odb: $(ENGINE_FIX)/6_final.odb
	ln -sf $(ENGINE_FIX)/6_final.odb $@

$(ENGINE_BUILD)/final.gds: $(ENGINE_FIX)/6_final.odb
	$(ENGINE_FLOW) FLOW_VARIANT=eco_fix do-gds
	ln -sf $(ENGINE_FIX)/6_final.gds $@

# routed picture for the run records
engine-picture: $(ENGINE_BUILD)/final.odb
	mkdir -p $(BUILD)/pictures
	echo 'read_db $(ENGINE_BUILD)/final.odb; write_def $(BUILD)/pictures/tgc_engine_routed.def' > $(BUILD)/pictures/engine_def.tcl
	$(ENGINE_OPENROAD) $(BUILD)/pictures/engine_def.tcl
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(BUILD)/pictures/tgc_engine_routed.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(BUILD)/sram/$(SRAM).gds \
	  --layers $(PLATFORM_DIR)/sg13g2.lyp --out runs/pictures/tgc_engine_routed.png

# sign-off of the engine, after the tile's own run
engine-signoff:
	signoff run signoff/tgc_engine.toml --out $(BUILD)/signoff/tgc_engine -j 5

# Where the global route runs: the demand map of the engine's global route
# and the layers of the upper SRAMs' captured buses (scripts/route_map.py)
engine-route-map: $(ENGINE_BUILD)/grt.odb
	TGC_DB=$(ENGINE_RESULTS)/5_1_grt.odb TGC_OUT=$(ENGINE_BUILD)/route_map TGC_FLOW_LIB=flow/lib TGC_MAX_LAYER=TopMetal2 \
	  $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/route_map.log flow/lib/route_guides.tcl
	python3 scripts/route_map.py --guides $(ENGINE_BUILD)/route_map/guides.txt --shapes $(ENGINE_BUILD)/route_map/shapes.tsv \
	  --png runs/pictures/tgc_engine_160_demand.png
