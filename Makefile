# Geyserite-TGC physical design: tgc_tile and tgc_engine through OpenROAD-flow-scripts

PROJECT := $(CURDIR)
BUILD := build
WORK := $(PROJECT)/$(BUILD)/flow
NUM_CORES := 8
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# Speed grade that the layout is built for (FLOW_GRADE), and the grade that
# the project's checks judge it at (TGC_GRADE). One layout serves both
# grades: the checks run again with TGC_GRADE=137p5, which must not make
# the flow's own targets out of date, so those name only FLOW_GRADE.
FLOW_GRADE := 160
export TGC_GRADE ?= $(FLOW_GRADE)
GRADE_SDC := constraints/grade_$(FLOW_GRADE).sdc
# OpenROAD sessions of the flow's own stages (databases, views and the flow's
# reports) are timed at FLOW_GRADE, as the ORFS stages are.
FLOW_ENV := TGC_GRADE=$(FLOW_GRADE)
TILE_SDC := $(BUILD)/constraints/tgc_tile_func_$(FLOW_GRADE).sdc
ENGINE_SDC := $(BUILD)/constraints/tgc_engine_func_$(FLOW_GRADE).sdc

$(BUILD)/constraints/%_func_$(FLOW_GRADE).sdc: $(GRADE_SDC) constraints/%/func.sdc
	mkdir -p $(@D) && cat $^ > $@

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) TGC_GRADE=$(FLOW_GRADE)
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/tgc_tile/config.mk
ENGINE_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/tgc_engine/config.mk
TILE_RESULTS = $(WORK)/results/ihp-sg13g2/tgc_tile/base
ENGINE_RESULTS = $(WORK)/results/ihp-sg13g2/tgc_engine/base

# RTL of each level, from its design description
rtl_files = $(shell python3 -c 'import json; print(*json.load(open("designs/$(1).json"))["files"])')
TILE_RTL := $(call rtl_files,tgc_tile)
ENGINE_RTL := $(call rtl_files,tgc_engine)

# flow checks in both modes: level, database, stage
check_flow = for mode in func shift; do \
	  TGC_LEVEL=$(1) TGC_DB=$(2) TGC_MODE=$$mode TGC_STAGE=$(3) \
	    $(FLOW_ENV) $(OPENROAD) -log $(BUILD)/$(1)/check_$(3)_$$mode.log flow/lib/check_flow.tcl || exit 1; \
	done
FLOW_SETUP = flow/lib/common.mk flow/lib/flow_sdc.tcl $(GRADE_SDC)
FLOORPLAN_LIB = flow/lib/outline.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl flow/lib/pins.tcl flow/lib/check_grid.tcl \
	flow/lib/spares.tcl
CHECK_LIB = flow/lib/check_flow.tcl flow/lib/check_grid.tcl flow/lib/session.tcl $(GRADE_SDC)

.PHONY: all tile-synth tile-floorplan tile-place tile-abstract engine-synth engine-floorplan engine-place
.PHONY: ci ci-flow check-flow-cases check-floorplan check-floorplan-cases clean-flow
all: engine-place

# SRAM views, copied from the PDK at run time
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_VIEWS := $(BUILD)/sram/$(SRAM).lef $(BUILD)/sram/$(SRAM).gds \
	$(BUILD)/sram/$(SRAM)_slow_1p08V_125C.lib $(BUILD)/sram/$(SRAM)_fast_1p32V_m55C.lib \
	$(BUILD)/sram/$(SRAM)_typ_1p20V_25C.lib

$(BUILD)/sram/%.lef: $(SRAM_REF)/lef/%.lef
	mkdir -p $(@D) && cp $< $@
$(BUILD)/sram/%.gds: $(SRAM_REF)/gds/%.gds
	mkdir -p $(@D) && cp $< $@
$(BUILD)/sram/%.lib: $(SRAM_REF)/lib/%.lib
	mkdir -p $(@D) && cp $< $@

# tile
tile-synth: $(BUILD)/tgc_tile/synth.v
tile-floorplan: $(BUILD)/tgc_tile/floorplan.odb
tile-place: $(BUILD)/tgc_tile/placed.checked $(BUILD)/tgc_tile/place_timing.rpt
tile-abstract: $(BUILD)/tgc_tile/tgc_tile.lef

$(BUILD)/tgc_tile/synth.v: $(TILE_RTL) designs/tgc_tile.json $(TILE_SDC) flow/tgc_tile/config.mk $(FLOW_SETUP)
	$(TILE_FLOW) clean_synth
	$(TILE_FLOW) synth
	mkdir -p $(@D) && ln -sf $(TILE_RESULTS)/1_2_yosys.v $@

$(BUILD)/tgc_tile/floorplan.odb: $(BUILD)/tgc_tile/synth.v flow/tgc_tile/floorplan.tcl flow/tgc_tile/pdn.tcl $(FLOORPLAN_LIB)
	$(TILE_FLOW) clean_floorplan
	$(TILE_FLOW) floorplan
	ln -sf $(TILE_RESULTS)/2_floorplan.odb $@

# Placement ends with the clone stage, which writes the database that the
# clock tree reads and the list of its decisions.
clone_stage = TGC_LEVEL=$(1) TGC_DB=$(2)/3_5_place_dp.odb TGC_OUT=$(2)/3_place.odb TGC_REPORT=$(BUILD)/$(1)/clones.rst \
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/$(1)/clone.log flow/lib/clone.tcl

$(BUILD)/tgc_tile/placed.odb: $(BUILD)/tgc_tile/floorplan.odb flow/lib/scan_stitch.tcl flow/lib/clone.tcl $(GRADE_SDC)
	$(TILE_FLOW) clean_place
	$(TILE_FLOW) place
	$(call clone_stage,tgc_tile,$(TILE_RESULTS))
	ln -sf $(TILE_RESULTS)/3_place.odb $@

$(BUILD)/tgc_tile/placed.checked: $(BUILD)/tgc_tile/placed.odb $(CHECK_LIB) $(wildcard constraints/tgc_tile/*.sdc)
	$(call check_flow,tgc_tile,$(TILE_RESULTS)/3_place.odb,placed)
	touch $@

$(BUILD)/tgc_tile/place_timing.rpt: $(BUILD)/tgc_tile/placed.odb flow/lib/report_place.tcl flow/lib/session.tcl $(GRADE_SDC)
	TGC_LEVEL=tgc_tile TGC_DB=$(TILE_RESULTS)/3_place.odb $(FLOW_ENV) $(OPENROAD) -log $@.part flow/lib/report_place.tcl
	mv $@.part $@

$(BUILD)/tgc_tile/tgc_tile.lef: $(BUILD)/tgc_tile/placed.checked flow/lib/abstract.tcl $(TILE_SDC) $(GRADE_SDC)
	rm -f $@
	for corner in typ fast slow; do \
	  TGC_LEVEL=tgc_tile TGC_DB=$(TILE_RESULTS)/3_place.odb TGC_CORNER=$$corner \
	    $(FLOW_ENV) $(OPENROAD) -log $(BUILD)/tgc_tile/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done

# engine
# The engine is placed on the placed tile's views in CI, and on the routed
# tile's views for sign-off (make signoff sets ENGINE_TILE_SOURCE).
ENGINE_TILE_SOURCE ?= $(BUILD)/tgc_tile/tgc_tile.lef

engine-synth: $(BUILD)/tgc_engine/synth.v
engine-floorplan: $(BUILD)/tgc_engine/floorplan.odb
engine-place: $(BUILD)/tgc_engine/placed.checked $(BUILD)/tgc_engine/place_timing.rpt

$(BUILD)/tgc_engine/synth.v: $(ENGINE_RTL) designs/tgc_engine.json $(ENGINE_SDC) flow/tgc_engine/config.mk $(FLOW_SETUP) $(SRAM_VIEWS)
	$(ENGINE_FLOW) clean_synth
	$(ENGINE_FLOW) $(ENGINE_RESULTS)/1_2_yosys.v
	mkdir -p $(@D) && ln -sf $(ENGINE_RESULTS)/1_2_yosys.v $@

$(BUILD)/tgc_engine/floorplan.odb: $(BUILD)/tgc_engine/synth.v $(ENGINE_TILE_SOURCE) flow/tgc_engine/floorplan.tcl flow/tgc_engine/sram_registers.tcl flow/tgc_engine/top_gate.tcl flow/tgc_engine/pdn.tcl $(FLOORPLAN_LIB) flow/lib/macro_place.tcl
	$(ENGINE_FLOW) clean_floorplan
	$(ENGINE_FLOW) floorplan
	ln -sf $(ENGINE_RESULTS)/2_floorplan.odb $@

$(BUILD)/tgc_engine/placed.odb: $(BUILD)/tgc_engine/floorplan.odb flow/lib/scan_stitch.tcl flow/tgc_engine/global_place.tcl \
		flow/lib/clone.tcl $(GRADE_SDC)
	$(ENGINE_FLOW) clean_place
	$(ENGINE_FLOW) place
	$(call clone_stage,tgc_engine,$(ENGINE_RESULTS))
	ln -sf $(ENGINE_RESULTS)/3_place.odb $@

$(BUILD)/tgc_engine/placed.checked: $(BUILD)/tgc_engine/placed.odb $(CHECK_LIB) $(wildcard constraints/tgc_engine/*.sdc)
	$(call check_flow,tgc_engine,$(ENGINE_RESULTS)/3_place.odb,placed)
	touch $@

$(BUILD)/tgc_engine/place_timing.rpt: $(BUILD)/tgc_engine/placed.odb flow/lib/report_place.tcl flow/lib/session.tcl $(GRADE_SDC)
	TGC_LEVEL=tgc_engine TGC_DB=$(ENGINE_RESULTS)/3_place.odb $(FLOW_ENV) $(OPENROAD) -log $@.part flow/lib/report_place.tcl
	mv $@.part $@

# continuous integration
# Function checks at both levels and both grades, the tile through global
# placement with its flow checks, both levels placed for the floorplan and
# scan check, and the early sign-off run of each level.
.PHONY: ci-function ci-early
ci: ci-function check-sweeps check-sweeps-case ci-flow engine-place check-floorplan check-floorplan-cases check-flow-cases ci-early

SIGNOFF_CORES := 6

ci-function:
	signoff run signoff/tgc_tile.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_tile_function -j $(SIGNOFF_CORES)
	signoff run signoff/tgc_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_engine_function -j $(SIGNOFF_CORES)
	signoff run signoff/tgc_tile_160.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tile_160_function -j $(SIGNOFF_CORES)
	signoff run signoff/tgc_engine_160.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_engine_160_function -j $(SIGNOFF_CORES)

ci-flow: $(BUILD)/tgc_tile/floorplan.odb
	$(TILE_FLOW) 3_3_place_gp
	$(call check_flow,tgc_tile,$(TILE_RESULTS)/3_3_place_gp.odb,global)

ci-early: $(BUILD)/tgc_tile/placed.odb $(BUILD)/tgc_engine/synth.v
	signoff run signoff/tgc_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/ci_tile_early -j $(SIGNOFF_CORES)
	signoff run signoff/tgc_engine.toml --early $(BUILD)/tgc_engine/synth.v --out $(BUILD)/signoff/ci_engine_early -j $(SIGNOFF_CORES)
	signoff run signoff/tgc_tile_160.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/ci_tile_160_early -j $(SIGNOFF_CORES)
	signoff run signoff/tgc_engine_160.toml --early $(BUILD)/tgc_engine/synth.v --out $(BUILD)/signoff/ci_engine_160_early -j $(SIGNOFF_CORES)

# floorplan and scan targets of both levels, and the check seen failing on
# a bad floorplan of each
check-floorplan:
	TGC_LEVEL=tgc_tile $(OPENROAD) -log $(BUILD)/tgc_tile/check_floorplan.log scripts/check_floorplan.tcl
	TGC_LEVEL=tgc_engine $(OPENROAD) -log $(BUILD)/tgc_engine/check_floorplan.log scripts/check_floorplan.tcl

check-flow-cases:
	! TGC_LEVEL=tgc_tile TGC_DB=$(TILE_RESULTS)/3_place.odb TGC_MODE=func TGC_STAGE=placed \
	  TGC_SDC_FILE=tests/cases/flow_check_bad_tile.sdc \
	  $(OPENROAD) -log $(BUILD)/tgc_tile/check_flow_bad.log flow/lib/check_flow.tcl
	grep -q "FLW-0930" $(BUILD)/tgc_tile/check_flow_bad.log
	grep -q "FLW-0931" $(BUILD)/tgc_tile/check_flow_bad.log
	! TGC_LEVEL=tgc_tile TGC_DB=$(TILE_RESULTS)/3_place.odb TGC_MODE=func TGC_STAGE=placed \
	  TGC_SDC_FILE=tests/cases/flow_check_unclocked_tile.sdc \
	  $(OPENROAD) -log $(BUILD)/tgc_tile/check_flow_unclocked.log flow/lib/check_flow.tcl
	grep -q "FLW-0932" $(BUILD)/tgc_tile/check_flow_unclocked.log

check-floorplan-cases:
	! TGC_LEVEL=tgc_tile TGC_EDIT=tests/cases/floorplan_bad_tile.tcl \
	  $(OPENROAD) -log $(BUILD)/tgc_tile/check_floorplan_bad.log scripts/check_floorplan.tcl
	grep -q "^FAIL tgc_tile pin sides" $(BUILD)/tgc_tile/check_floorplan_bad.log
	grep -q "^FAIL tgc_tile scan chain 0" $(BUILD)/tgc_tile/check_floorplan_bad.log
	! TGC_LEVEL=tgc_engine TGC_EDIT=tests/cases/floorplan_bad_engine.tcl \
	  $(OPENROAD) -log $(BUILD)/tgc_engine/check_floorplan_bad.log scripts/check_floorplan.tcl
	grep -q "^FAIL tgc_engine channels" $(BUILD)/tgc_engine/check_floorplan_bad.log
	grep -q "^FAIL tgc_engine SRAM columns" $(BUILD)/tgc_engine/check_floorplan_bad.log
	! TGC_LEVEL=tgc_engine TGC_EDIT=tests/cases/scan_order_bad_engine.tcl \
	  $(OPENROAD) -log $(BUILD)/tgc_engine/check_scan_order_bad.log scripts/check_floorplan.tcl
	grep -q "^FAIL tgc_engine scan chain 0 on core_clk: this level's flops come before 4 blocks" \
	  $(BUILD)/tgc_engine/check_scan_order_bad.log
	! TGC_LEVEL=tgc_engine TGC_EDIT=tests/cases/capture_register_far_engine.tcl \
	  $(OPENROAD) -log $(BUILD)/tgc_engine/check_capture_far.log scripts/check_floorplan.tcl
	grep -q "^FAIL tgc_engine capture registers: 256 of 256 found; 0 outputs .* 1 registers away from their pin" \
	  $(BUILD)/tgc_engine/check_capture_far.log

clean-flow:
	rm -rf $(WORK) $(BUILD)/tgc_tile $(BUILD)/tgc_engine $(BUILD)/sram

# the project's own checks beside sign-off
-include scripts/checks.mk
-include scripts/idle_power.mk
-include scripts/lockstep/lockstep.mk
-include scripts/sweeps.mk
-include formal/mutants.mk
-include formal/zone_write.mk

# back end of each level: clock tree, routing, GDS and views
-include flow/tgc_tile/backend.mk
-include flow/tgc_engine/backend.mk
-include flow/metal_eco.mk

# mask layers that a metal revision changes
-include scripts/masks.mk

# hand-off views of both levels for chip integration
-include scripts/handoff.mk

# sign-off from a clean checkout: the tile to GDS and views, the engine on
# them, then the command at both levels at both grades on the one layout,
# each with its figures recorded in runs/signoff.csv, and the project's own
# checks with their bad cases, at both grades where the period matters: flat
# timing, power, the hand-off views and the check of both levels' models.
# Every step runs, and any failure fails the target at the end.
.PHONY: signoff signoff-runs
SIGNOFF_RUN_CORES := 8
GRADES := 137p5 160

signoff:
	$(MAKE) tile-views
	$(MAKE) ENGINE_TILE_SOURCE=$(BUILD)/tgc_tile/views.done engine-final engine-insertion
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) -k ENGINE_TILE_SOURCE=$(BUILD)/tgc_tile/views.done tile-stage-balance check-flat check-floorplan check-own \
	  check-own-cases flag-proofs status-sync-proofs zone-write-proofs power-breakdown tile-picture engine-picture check-masks-cases engine-route-map \
	  || status=1; \
	for grade in $(GRADES); do \
	  $(MAKE) -k TGC_GRADE=$$grade HANDOFF=$(BUILD)/handoff/$$grade $(HANDOFF_RESULTS) handoff check-model check-model-tile \
	    || status=1; \
	done; \
	$(MAKE) -k HANDOFF=$(BUILD)/handoff/160 $(HANDOFF_RESULTS) check-engine-pins check-engine-pins-case integration-tables \
	  || status=1; \
	exit $$status

# The hand-off reads the flow's final results by their own names, with the
# engine on the routed tile's views as built above, and make is told (-o)
# never to remake the engine's final database on the hand-off's account:
# a clean build has no placed tile abstract or placement check, and without
# these the hand-off would rebuild the engine on the placed tile's views.
SIGNOFF_ENGINE_DB = $(WORK)/results/ihp-sg13g2/tgc_engine/eco_fix/6_final.odb
HANDOFF_RESULTS = HANDOFF_TILE_DB=$(TILE_RESULTS)/6_final.odb HANDOFF_TILE_GDS=$(TILE_RESULTS)/6_final.gds \
	HANDOFF_ENGINE_DB=$(SIGNOFF_ENGINE_DB) HANDOFF_ENGINE_GDS=$(WORK)/results/ihp-sg13g2/tgc_engine/eco_fix/6_final.gds \
	ENGINE_TILE_SOURCE=$(BUILD)/tgc_tile/views.done -o $(SIGNOFF_ENGINE_DB)

# One level at a time, since each run with --record rewrites
# runs/signoff.csv, and each engine reads its tile's report.
signoff-runs:
	status=0; \
	for level in tgc_tile tgc_tile_160 tgc_engine tgc_engine_160; do \
	  signoff run signoff/$$level.toml --record --out $(BUILD)/signoff/$$level -j $(SIGNOFF_RUN_CORES) || status=1; \
	done; \
	exit $$status

# flat timing of the engine with the tiles' routed netlists in place, from
# the two levels' sign-off runs, at both grades, corners and modes
.PHONY: check-flat
FLAT ?= $(BUILD)/flat
FLAT_TILE_SIGNOFF ?= $(BUILD)/signoff/tgc_tile
FLAT_ENGINE_SIGNOFF ?= $(BUILD)/signoff/tgc_engine

check-flat:
	mkdir -p $(FLAT)
	status=0; \
	for grade in $(GRADES); do for mode in func shift; do for corner in slow fast; do \
	  TGC_TILE_OUT=$(FLAT_TILE_SIGNOFF) TGC_ENGINE_OUT=$(FLAT_ENGINE_SIGNOFF) TGC_GRADE=$$grade \
	  TGC_CORNER=$$corner TGC_MODE=$$mode sta -no_init -exit scripts/flat_timing.tcl \
	    > $(FLAT)/$${grade}_$${mode}_$$corner.log 2>&1 || status=1; \
	  echo "$$grade: $$(grep '^flat_timing' $(FLAT)/$${grade}_$${mode}_$$corner.log)"; \
	done; done; done; \
	exit $$status
