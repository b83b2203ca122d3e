# Project checks and hand-off views of release 1.1 on the ECO layout

# ECO inputs and outputs
# The ECO changes the engine alone, so the tile's databases, GDS and sign-off
# run are the 1.0 tile's. Like the 1.0 checks, these read what is built and
# rebuild nothing.
ECO1_DB ?= $(ECO1)/final.odb
ECO1_GDS ?= $(ECO1)/final.gds
ECO1_SYNTH ?= $(ECO1)/synth.v
ECO1_SIGNOFF ?= $(BUILD)/signoff/tgc_engine_eco1
ECO1_DESIGN ?= designs/tgc_engine_eco1.json
ECO1_FLOORPLAN ?= $(BUILD)/tgc_engine/floorplan.odb
ECO1_XCHECK_BENCH ?= scripts/xcheck/tgc_xcheck_tb.v
ECO1_TILE_DB ?= $(BUILD)/tgc_tile/final.odb
ECO1_TILE_GDS ?= $(BUILD)/tgc_tile/final.gds
ECO1_TILE_SIGNOFF ?= $(BUILD)/signoff/tgc_tile
ECO1_CHECKS ?= $(ECO1)/checks
ECO1_FLAT ?= $(ECO1)/flat
ECO1_HANDOFF ?= $(ECO1)/handoff

ECO1_SPEF_NAMES = slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef
ECO1_CELL_MODELS = $(ECO1_CHECKS)/scan/sg13g2_cells.v

.PHONY: check-eco1 check-eco1-cases eco1-signoff-run
.PHONY: check-flat-eco1 check-floorplan-eco1 check-xprop-eco1 check-scan-eco1 check-tm2-eco1
.PHONY: check-fanout-eco1 check-idle-power-eco1 check-insertion-eco1
.PHONY: handoff-eco1 check-model-eco1 check-pins-eco1

check-eco1: check-flat-eco1 check-floorplan-eco1 check-xprop-eco1 check-scan-eco1 check-tm2-eco1 \
	check-fanout-eco1 check-idle-power-eco1 check-insertion-eco1

# Parasitics and netlists of a sign-off run older than the database belong
# to an earlier database, and the checks would read them without a word.
# Arguments: database, sign-off output folder.
eco1_signoff_newer = for file in $(1) $(2)/layout/final.v $(ECO1_SPEF_NAMES:%=$(2)/parasitics/%); do \
	  [ -s $$file ] || { echo "eco1: FAIL, no $$file"; exit 1; }; \
	done; \
	for file in $(2)/layout/final.v $(ECO1_SPEF_NAMES:%=$(2)/parasitics/%); do \
	  [ $$file -nt $(1) ] || { echo "eco1: FAIL, $$file is older than $(1)"; exit 1; }; \
	done; \
	echo "eco1: sign-off run $(2) is newer than $(1)"

eco1-signoff-run:
	@$(call eco1_signoff_newer,$(ECO1_DB),$(ECO1_SIGNOFF))

# flat timing
check-flat-eco1: eco1-signoff-run
	$(MAKE) --no-print-directory check-flat FLAT=$(ECO1_FLAT) \
	  FLAT_TILE_SIGNOFF=$(ECO1_TILE_SIGNOFF) FLAT_ENGINE_SIGNOFF=$(ECO1_SIGNOFF)

# Floorplan and scan targets. The ECO keeps the 1.0 outline, so the
# floorplan database is the 1.0 engine's.
check-floorplan-eco1:
	mkdir -p $(ECO1_CHECKS)/floorplan
	TGC_LEVEL=tgc_engine TGC_FLOORPLAN_DB=$(ECO1_FLOORPLAN) TGC_PLACED_DB=$(ECO1_DB) \
	  $(CHECK_OPENROAD) -log $(ECO1_CHECKS)/floorplan/tgc_engine.log scripts/check_floorplan.tcl

# Four-state reset simulation of the patched RTL, its synthesized netlist
# and the ECO's routed netlist, since only the routed netlist holds the cells
# that the ECO placed. The bench reads STATUS, which carries the new flag.
ECO1_XCHECK = XCHECK_WORK=$(ECO1_CHECKS)/xcheck XCHECK_DESIGN=$(ECO1_DESIGN) XCHECK_BENCH=$(ECO1_XCHECK_BENCH)

check-xprop-eco1: $(ECO1_SOURCES) eco1-signoff-run
	$(ECO1_XCHECK) scripts/xcheck/run_xcheck.sh rtl
	$(ECO1_XCHECK) XCHECK_ENGINE_NETLIST=$(ECO1_SYNTH) scripts/xcheck/run_xcheck.sh netlist
	$(ECO1_XCHECK) XCHECK_ENGINE_NETLIST=$(ECO1_SIGNOFF)/layout/final.v \
	  XCHECK_TILE_NETLIST=$(ECO1_TILE_SIGNOFF)/layout/final.v scripts/xcheck/run_xcheck.sh layout

# scan shift, with chain lengths from the trace of the ECO database
$(ECO1_CELL_MODELS): scripts/xcheck/cell_models.py
	python3 scripts/xcheck/cell_models.py $@

check-scan-eco1: $(ECO1_CELL_MODELS)
	mkdir -p $(ECO1_CHECKS)/scan
	TGC_DB=$(ECO1_TILE_DB) TGC_OUT=$(ECO1_CHECKS)/scan/tgc_tile \
	  $(CHECK_OPENROAD) -log $(ECO1_CHECKS)/scan/tgc_tile_trace.log scripts/scan_shift.tcl
	TGC_DB=$(ECO1_DB) TGC_OUT=$(ECO1_CHECKS)/scan/tgc_engine \
	  $(CHECK_OPENROAD) -log $(ECO1_CHECKS)/scan/tgc_engine_trace.log scripts/scan_shift.tcl
	python3 scripts/scan_shift.py --level tgc_engine --work $(ECO1_CHECKS)/scan --chains 5 --models $(ECO1_CELL_MODELS) \
	  --block 'tgc_tile:.*u_tile' $(addprefix --sram ,$(SRAM_MODELS))

# TM2.bR
check-tm2-eco1:
	$(CHECK_PYTHON) scripts/tm2_spacing.py $(ECO1_GDS)

# Fanout of the ECO database. It holds the clock tree as well, so clock
# nets are judged too.
check-fanout-eco1:
	mkdir -p $(ECO1_CHECKS)/fanout
	TGC_LEVEL=tgc_engine TGC_DB=$(ECO1_DB) \
	  $(CHECK_OPENROAD) -log $(ECO1_CHECKS)/fanout/tgc_engine_final.log scripts/fanout_check.tcl

# idle power, with the workload of the patched bench
check-idle-power-eco1: $(ECO1_SOURCES) eco1-signoff-run
	$(MAKE) --no-print-directory check-idle-power POWER_WORK=$(ECO1_CHECKS)/power POWER_DESIGN=$(ECO1_DESIGN) \
	  POWER_ENGINE_ODB=$(ECO1_DB) POWER_ENGINE_PARASITICS=$(ECO1_SIGNOFF)/parasitics \
	  POWER_TILE_ODB=$(ECO1_TILE_DB) POWER_TILE_PARASITICS=$(ECO1_TILE_SIGNOFF)/parasitics

# Clock insertion. The ECO hangs its registers on leaves of the 1.0 tree,
# so we time the ECO database with its own sign-off parasitics. Every
# register of the top is a sink, the new ones too, and each leaf net carries
# its new loads.
check-insertion-eco1: eco1-signoff-run
	$(MAKE) --no-print-directory check-insertion CHECKS=$(ECO1_CHECKS) \
	  INSERTION_ENGINE_DB=$(ECO1_DB) INSERTION_ENGINE_PARASITICS=$(ECO1_SIGNOFF)/parasitics \
	  INSERTION_TILE_DB=$(ECO1_TILE_DB) INSERTION_TILE_PARASITICS=$(ECO1_TILE_SIGNOFF)/parasitics

# hand-off views and their checks
handoff-eco1: HANDOFF = $(ECO1_HANDOFF)
handoff-eco1: eco1-signoff-run
	$(call handoff_level,tgc_tile,$(ECO1_TILE_DB),$(ECO1_TILE_SIGNOFF)/parasitics,$(ECO1_TILE_GDS))
	$(call handoff_level,tgc_engine,$(ECO1_DB),$(ECO1_SIGNOFF)/parasitics,$(ECO1_GDS))

check-model-eco1: eco1-signoff-run
	$(MAKE) --no-print-directory check-model HANDOFF=$(ECO1_HANDOFF) \
	  HANDOFF_ENGINE_DB=$(ECO1_DB) HANDOFF_ENGINE_SPEF=$(ECO1_SIGNOFF)/parasitics

# pins of the database against the hand-off abstract
check-pins-eco1:
	TGC_DB=$(ECO1_DB) TGC_LEF=$(ECO1_HANDOFF)/tgc_engine/tgc_engine.lef TGC_OUT=$(ECO1_HANDOFF)/tgc_engine_pins.tsv \
	  $(HANDOFF_OPENROAD) -log $(ECO1_HANDOFF)/integration_pins.log scripts/integration_pins.tcl
	grep -q "^integration_pins: [0-9]* pins, each in the abstract" $(ECO1_HANDOFF)/integration_pins.log

# The sign-off run guard seen failing on a missing database and on one
# written after the run, and the scan trace on a plain flip-flop.
check-eco1-cases:
	mkdir -p $(ECO1_CHECKS)/cases
	! TGC_DB=$(ECO1_DB) TGC_OUT=$(ECO1_CHECKS)/cases/plain_flop TGC_EDIT=tests/cases/scan_plain_flop_engine.tcl \
	  $(CHECK_OPENROAD) -log $(ECO1_CHECKS)/cases/plain_flop.log scripts/scan_shift.tcl > /dev/null
	grep -q "^scan_shift: FAIL, 1 flip-flops without a scan input" $(ECO1_CHECKS)/cases/plain_flop.log
	rm -f $(ECO1_CHECKS)/cases/missing.odb
	! ( $(call eco1_signoff_newer,$(ECO1_CHECKS)/cases/missing.odb,$(ECO1_SIGNOFF)) ) > $(ECO1_CHECKS)/cases/missing.log
	grep -q "^eco1: FAIL, no $(ECO1_CHECKS)/cases/missing.odb" $(ECO1_CHECKS)/cases/missing.log
	cp $(ECO1_DB) $(ECO1_CHECKS)/cases/newer.odb
	! ( $(call eco1_signoff_newer,$(ECO1_CHECKS)/cases/newer.odb,$(ECO1_SIGNOFF)) ) > $(ECO1_CHECKS)/cases/newer.log
	grep -q "^eco1: FAIL, .* is older than $(ECO1_CHECKS)/cases/newer.odb" $(ECO1_CHECKS)/cases/newer.log
	rm $(ECO1_CHECKS)/cases/newer.odb
