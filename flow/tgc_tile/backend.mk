# Tile back end: clock tree, routing, GDS, views and sign-off

# The back end runs at six threads whatever NUM_CORES the caller gives.
TILE_CORES := 6
TILE_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) NUM_CORES=$(TILE_CORES) TGC_GRADE=$(FLOW_GRADE) \
	DESIGN_CONFIG=$(PROJECT)/flow/tgc_tile/config.mk
TILE_OPENROAD = openroad -no_init -threads $(TILE_CORES) -exit
TILE_BUILD = $(BUILD)/tgc_tile
TILE_SETTINGS = flow/tgc_tile/config.mk flow/lib/common.mk
TILE_CORNERS = slow fast
TILE_TARGETS = tile-cts tile-grt tile-route tile-final tile-views tile-signoff tile-stage-balance tile-picture
$(TILE_TARGETS): NUM_CORES = $(TILE_CORES)
$(TILE_TARGETS): OPENROAD = $(TILE_OPENROAD)

.PHONY: tile-cts tile-grt tile-route tile-final tile-views tile-signoff tile-stage-balance

# clock tree, with timing repair at both corners
tile-cts: $(TILE_BUILD)/cts.odb $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/insertion_$(corner).rpt)

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/placed.odb flow/tgc_tile/clock.tcl flow/lib/rebuffer_chains.tcl $(TILE_SETTINGS) $(TILE_SDC)
	$(TILE_BACKEND) clean_cts
	$(TILE_BACKEND) cts
	ln -sf $(TILE_RESULTS)/4_cts.odb $@

$(TILE_BUILD)/insertion_%.rpt: $(TILE_BUILD)/cts.odb flow/lib/tile_insertion.tcl flow/lib/session.tcl $(GRADE_SDC)
	TGC_DB=$(TILE_RESULTS)/4_cts.odb TGC_CORNER=$* $(FLOW_ENV) $(TILE_OPENROAD) -log $@.part flow/lib/tile_insertion.tcl
	mv $@.part $@

# global route with its repairs and antenna diodes
tile-grt: $(TILE_BUILD)/grt.odb

$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/cts.odb flow/lib/global_route.tcl flow/tgc_tile/route_report.tcl
	$(TILE_BACKEND) clean_route
	$(TILE_BACKEND) grt
	ln -sf $(TILE_RESULTS)/5_1_grt.odb $@

# detailed route and fill cells, then the nets that extract open routed again
route_opens = mkdir -p $(2)/route_opens && \
	opens_step() { TGC_STEP=$$1 TGC_DB=$$2 TGC_SPEF=$(2)/route_opens/$$3.spef TGC_OPENS=$(2)/route_opens/opens.txt \
	  TGC_OUT=$(2)/route_opens/rerouted.odb TGC_FLOW_LIB=$(PROJECT)/flow/lib TGC_MIN_LAYER=$(word 1,$(3)) \
	  TGC_MAX_LAYER=$(word 2,$(3)) $(4) -log $(2)/route_opens/$$1_$$3.log flow/lib/route_opens.tcl; } && \
	opens_step extract $(1) before && \
	python3 flow/lib/spef_opens.py $(2)/route_opens/before.spef > $(2)/route_opens/opens.txt && \
	echo "route_opens: $$(wc -l < $(2)/route_opens/opens.txt) nets extract open: $$(tr '\n' ' ' < $(2)/route_opens/opens.txt)" && \
	if [ -s $(2)/route_opens/opens.txt ]; then \
	  opens_step route $(1) route && \
	  opens_step extract $(2)/route_opens/rerouted.odb after && \
	  python3 flow/lib/spef_opens.py $(2)/route_opens/after.spef > $(2)/route_opens/left.txt && \
	  { [ ! -s $(2)/route_opens/left.txt ] || { echo "route_opens: FAIL, still open: $$(cat $(2)/route_opens/left.txt)"; false; }; } && \
	  mv $(1) $(basename $(1))_before_opens.odb && cp $(2)/route_opens/rerouted.odb $(1); \
	fi

tile-route: $(TILE_BUILD)/routed.odb

$(TILE_BUILD)/routed.odb: $(TILE_BUILD)/grt.odb flow/lib/route_opens.tcl flow/lib/spef_opens.py
	rm -f $(TILE_RESULTS)/5_2_* $(TILE_RESULTS)/5_3_* $(TILE_RESULTS)/5_route.*
	$(TILE_BACKEND) route
	$(call route_opens,$(TILE_RESULTS)/5_route.odb,$(TILE_BUILD),Metal2 Metal5,$(TILE_OPENROAD))
	ln -sf $(TILE_RESULTS)/5_route.odb $@

# final database, DEF, netlist, parasitics and GDS
tile-final: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/routed.odb
	$(TILE_BACKEND) clean_finish
	$(TILE_BACKEND) finish
	ln -sf $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/final.def
	ln -sf $(TILE_RESULTS)/6_final.spef $(TILE_BUILD)/final.spef
	ln -sf $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/final.v
	ln -sf $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	ln -sf $(TILE_RESULTS)/6_final.odb $@

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb

# Views for the engine from the routed tile with its extracted parasitics,
# each corner in a session of its own, since with several corners loaded
# the fast model gets the slow clock-to-output. They replace the placed
# tile's views that tile-abstract writes under the same names.
TILE_VIEW_CORNERS = typ fast slow
tile-views: $(TILE_BUILD)/views.done

$(TILE_BUILD)/views.done: $(TILE_BUILD)/final.odb flow/lib/abstract.tcl flow/lib/abstract_access.tcl \
		flow/lib/session.tcl flow/lib/flow_sdc.tcl $(TILE_SDC) $(GRADE_SDC)
	rm -f $@ $(TILE_BUILD)/tgc_tile.lef
	for corner in $(TILE_VIEW_CORNERS); do \
	  TGC_LEVEL=tgc_tile TGC_DB=$(TILE_RESULTS)/6_final.odb TGC_SPEF=$(TILE_RESULTS)/6_final.spef TGC_CORNER=$$corner \
	    $(FLOW_ENV) $(TILE_OPENROAD) -log $(TILE_BUILD)/views_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done
	touch $@

# stage balance on the routed tile
tile-stage-balance: $(TILE_BUILD)/final.odb
	TGC_DB=$(TILE_RESULTS)/6_final.odb TGC_SPEF=$(TILE_RESULTS)/6_final.spef \
	  $(TILE_OPENROAD) -log $(TILE_BUILD)/stage_balance_routed.log scripts/stage_balance.tcl

# sign-off of the whole tile
tile-signoff: $(TILE_BUILD)/final.odb
	signoff run signoff/tgc_tile.toml --out $(BUILD)/signoff/tgc_tile -j $(TILE_CORES)

# the insertion report seen failing on a limit that the tree cannot meet
.PHONY: tile-insertion-case
tile-insertion-case: $(TILE_BUILD)/cts.odb
	! TGC_DB=$(TILE_RESULTS)/4_cts.odb TGC_CORNER=slow TGC_LIMIT_NS=1.0 \
	  $(TILE_OPENROAD) -log $(TILE_BUILD)/insertion_bad.log flow/lib/tile_insertion.tcl
	grep -q "^tile_insertion: FAIL, latest arrival .* is over the limit of 1.000 ns" $(TILE_BUILD)/insertion_bad.log

# routed picture for the run records
TILE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
.PHONY: tile-picture
tile-picture: $(TILE_BUILD)/final.odb
	mkdir -p $(BUILD)/pictures
	echo 'read_db $(TILE_RESULTS)/6_final.odb; write_def $(BUILD)/pictures/tgc_tile_routed.def' > $(BUILD)/pictures/tile_def.tcl
	$(TILE_OPENROAD) $(BUILD)/pictures/tile_def.tcl
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(BUILD)/pictures/tgc_tile_routed.def \
	  --lef $(TILE_PLATFORM)/lef/sg13g2_tech.lef --lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --gds $(TILE_PLATFORM)/gds/sg13g2_stdcell.gds --layers $(TILE_PLATFORM)/sg13g2.lyp --width 900 \
	  --out runs/pictures/tgc_tile_routed.png
