# Project checks and hand-off views of release 1.4 on the A1 layout

# The revision changes the engine alone, so the tile's databases, GDS,
# views and sign-off run are the 1.3 tile's. Like the 1.3 checks, these
# read what is built and rebuild nothing.
A1_DB ?= $(A1)/final.odb
A1_GDS ?= $(A1)/final.gds
A1_SYNTH ?= $(A1)/synth.v
A1_SIGNOFF ?= $(BUILD)/signoff/tgc_engine_a1
A1_DESIGN ?= designs/tgc_engine_a1.json
A1_TILE_DB ?= $(BUILD)/tgc_tile/final.odb
A1_TILE_SIGNOFF ?= $(BUILD)/signoff/tgc_tile
A1_CHECKS ?= $(A1)/checks
A1_FLAT ?= $(A1)/flat
A1_HANDOFF ?= $(A1)/handoff
A1_SPEF_NAMES = slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef
A1_LAYOUT_NETLIST ?= $(A1_SIGNOFF)/layout/final.v

.PHONY: check-a1 check-a1-cases a1-signoff-run
.PHONY: check-flat-a1 check-scan-a1 check-tm2-a1 check-fanout-a1 check-idle-power-a1 check-insertion-a1
.PHONY: check-spares-a1 handoff-a1 check-model-a1 check-pins-a1 check-slack-a1 check-idle-power-a1-cases

check-a1: check-flat-a1 check-scan-a1 check-tm2-a1 check-fanout-a1 check-idle-power-a1 check-insertion-a1 \
	check-spares-a1 check-masks check-slack-a1

# Parasitics and netlists of a sign-off run older than the database belong
# to an earlier database, and the checks would read them without a word.
# Arguments: database, sign-off output folder.
a1_signoff_newer = for file in $(1) $(2)/layout/final.v $(A1_SPEF_NAMES:%=$(2)/parasitics/%); do \
	  [ -s $$file ] || { echo "a1: FAIL, no $$file"; exit 1; }; \
	done; \
	for file in $(2)/layout/final.v $(A1_SPEF_NAMES:%=$(2)/parasitics/%); do \
	  [ $$file -nt $(1) ] || { echo "a1: FAIL, $$file is older than $(1)"; exit 1; }; \
	done; \
	echo "a1: sign-off run $(2) is newer than $(1)"

a1-signoff-run:
	@$(call a1_signoff_newer,$(A1_DB),$(A1_SIGNOFF))

# flat timing with the 1.3 tile's routed netlist, both modes, both corners
check-flat-a1: a1-signoff-run
	$(MAKE) --no-print-directory check-flat FLAT=$(A1_FLAT) \
	  FLAT_TILE_SIGNOFF=$(A1_TILE_SIGNOFF) FLAT_ENGINE_SIGNOFF=$(A1_SIGNOFF)

# scan shift through every chain, with the chains traced on the A1 database
check-scan-a1: $(CELL_MODELS)
	mkdir -p $(A1_CHECKS)/scan
	TGC_DB=$(A1_TILE_DB) TGC_OUT=$(A1_CHECKS)/scan/tgc_tile \
	  $(CHECK_OPENROAD) -log $(A1_CHECKS)/scan/tgc_tile_trace.log scripts/scan_shift.tcl
	TGC_DB=$(A1_DB) TGC_OUT=$(A1_CHECKS)/scan/tgc_engine \
	  $(CHECK_OPENROAD) -log $(A1_CHECKS)/scan/tgc_engine_trace.log scripts/scan_shift.tcl
	python3 scripts/scan_shift.py --level tgc_engine --work $(A1_CHECKS)/scan --chains 5 --models $(CELL_MODELS) \
	  --block 'tgc_tile:.*u_tile' $(addprefix --sram ,$(SRAM_MODELS))

# TM2.bR on the A1 GDS
check-tm2-a1:
	$(CHECK_PYTHON) scripts/tm2_spacing.py $(A1_GDS)

# fanout of the A1 database, clock nets included
check-fanout-a1:
	mkdir -p $(A1_CHECKS)/fanout
	TGC_LEVEL=tgc_engine TGC_DB=$(A1_DB) \
	  $(CHECK_OPENROAD) -log $(A1_CHECKS)/fanout/tgc_engine_final.log scripts/fanout_check.tcl

# full-load, between-line and idle power, with the workload of the 1.4 bench
check-idle-power-a1: $(A1_SOURCES) a1-signoff-run
	$(MAKE) --no-print-directory check-idle-power POWER_WORK=$(A1_CHECKS)/power POWER_DESIGN=$(A1_DESIGN) \
	  POWER_ENGINE_ODB=$(A1_DB) POWER_ENGINE_PARASITICS=$(A1_SIGNOFF)/parasitics \
	  POWER_TILE_ODB=$(A1_TILE_DB) POWER_TILE_PARASITICS=$(A1_TILE_SIGNOFF)/parasitics

# The top clock gate held open (the enable stuck at 1, a mutant that the
# bench cannot see) must fail the between-lines target on the A1 layout.
check-idle-power-a1-cases: $(A1_SOURCES) a1-signoff-run
	mkdir -p $(A1_CHECKS)/power
	! $(CHECK_PYTHON) scripts/idle_power.py --tile-odb $(A1_TILE_DB) --engine-odb $(A1_DB) \
	  --tile-parasitics $(A1_TILE_SIGNOFF)/parasitics --engine-parasitics $(A1_SIGNOFF)/parasitics \
	  --design $(A1_DESIGN) --work $(A1_CHECKS)/power/top_gate_open --edit tests/cases/idle_power_top_gate_open.sed \
	  > $(A1_CHECKS)/power/top_gate_open.log
	grep -q "^idle_power: FAIL, .*between lines is .* mW, above 4.3 mW" $(A1_CHECKS)/power/top_gate_open.log

# Clock insertion through the hierarchy. The new registers hang on leaves of
# the 1.3 tree, so the A1 database is timed with its own parasitics.
check-insertion-a1: a1-signoff-run
	$(MAKE) --no-print-directory check-insertion CHECKS=$(A1_CHECKS) \
	  INSERTION_ENGINE_DB=$(A1_DB) INSERTION_ENGINE_PARASITICS=$(A1_SIGNOFF)/parasitics \
	  INSERTION_TILE_DB=$(A1_TILE_DB) INSERTION_TILE_PARASITICS=$(A1_TILE_SIGNOFF)/parasitics

# Reach of the spares that A1 leaves free. The 150 um bar is the base
# layers' (make check-spares on 1.3): here a kind beyond it is printed with
# its farthest cell, as coverage left for a next fix, and only a fault of
# the spares themselves or a check that cannot run fails.
check-spares-a1:
	mkdir -p $(A1_CHECKS)/spares
	TGC_LEVEL=tgc_engine TGC_DB=$(A1_DB) TGC_TABLE=$(A1_CHECKS)/spares/tgc_engine_a1.tsv \
	  $(CHECK_OPENROAD) -log $(A1_CHECKS)/spares/tgc_engine_a1.log scripts/spare_reach.tcl > /dev/null || true
	grep "^spare_reach: \(ok\|FAIL\) " $(A1_CHECKS)/spares/tgc_engine_a1.log
	grep -q "^spare_reach: \(PASS\|FAIL, [0-9]* failures\)$$" $(A1_CHECKS)/spares/tgc_engine_a1.log
	! grep "^spare_reach: FAIL, " $(A1_CHECKS)/spares/tgc_engine_a1.log | grep -v "^spare_reach: FAIL, [0-9]* failures$$"
	@echo "check-spares-a1: $$(grep -c '^spare_reach: FAIL ' $(A1_CHECKS)/spares/tgc_engine_a1.log) kinds beyond 150 um after the change"

# Setup and hold at every pin whose paths the change made new (eco/a1_pins.txt),
# in both modes at the slow and fast corners, with sign-off's parasitics
pin_slack = TGC_LEVEL=tgc_engine TGC_DB=$(A1_SIGNOFF)/layout/final.odb TGC_MODE=$(1) TGC_CORNER=$(2) \
	TGC_SPEF=$(A1_SIGNOFF)/parasitics/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef TGC_PINS=$(3) \
	$(CHECK_OPENROAD) -log $(4) scripts/pin_slack.tcl > /dev/null

check-slack-a1: a1-signoff-run
	mkdir -p $(A1_CHECKS)/slack
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(call pin_slack,$$mode,$$corner,eco/a1_pins.txt,$(A1_CHECKS)/slack/$${mode}_$$corner.log) || status=1; \
	  grep "^pin_slack: \(PASS\|FAIL\)" $(A1_CHECKS)/slack/$${mode}_$$corner.log || status=1; \
	done; done; \
	exit $$status

# hand-off views of the A1 engine from its database and parasitics, and the
# models against the layout
handoff-a1: HANDOFF = $(A1_HANDOFF)
handoff-a1: a1-signoff-run
	$(call handoff_level,tgc_engine,$(A1_DB),$(A1_SIGNOFF)/parasitics,$(A1_GDS))

check-model-a1: a1-signoff-run
	$(MAKE) --no-print-directory check-model HANDOFF=$(A1_HANDOFF) \
	  HANDOFF_ENGINE_DB=$(A1_DB) HANDOFF_ENGINE_SPEF=$(A1_SIGNOFF)/parasitics

# pins of the A1 database against its hand-off abstract
check-pins-a1:
	TGC_DB=$(A1_DB) TGC_LEF=$(A1_HANDOFF)/tgc_engine/tgc_engine.lef TGC_OUT=$(A1_HANDOFF)/tgc_engine_pins.tsv \
	  $(HANDOFF_OPENROAD) -log $(A1_HANDOFF)/integration_pins.log scripts/integration_pins.tcl
	grep -q "^integration_pins: [0-9]* pins, each in the abstract" $(A1_HANDOFF)/integration_pins.log

# The sign-off run guard seen failing on a missing database and on one
# written after the run, the pin slack on a pin that the layout lacks, and
# the base fingerprint on a database that is not S13's (the 1.3 tile's).
check-a1-cases:
	mkdir -p $(A1_CHECKS)/cases
	rm -f $(A1_CHECKS)/cases/missing.odb
	! ( $(call a1_signoff_newer,$(A1_CHECKS)/cases/missing.odb,$(A1_SIGNOFF)) ) > $(A1_CHECKS)/cases/missing.log
	grep -q "^a1: FAIL, no $(A1_CHECKS)/cases/missing.odb" $(A1_CHECKS)/cases/missing.log
	cp $(A1_DB) $(A1_CHECKS)/cases/newer.odb
	! ( $(call a1_signoff_newer,$(A1_CHECKS)/cases/newer.odb,$(A1_SIGNOFF)) ) > $(A1_CHECKS)/cases/newer.log
	grep -q "^a1: FAIL, .* is older than $(A1_CHECKS)/cases/newer.odb" $(A1_CHECKS)/cases/newer.log
	rm $(A1_CHECKS)/cases/newer.odb
	! $(call pin_slack,func,fast,tests/cases/a1_pins_missing.txt,$(A1_CHECKS)/cases/pin_missing.log)
	grep -q "^pin_slack: FAIL, no pin spare_g08_sdfrbpq_1_0/D_missing" $(A1_CHECKS)/cases/pin_missing.log
	! $(MAKE) --no-print-directory a1-base A1_BASE_DB=$(A1_TILE_DB) A1=$(A1_CHECKS)/cases/base > $(A1_CHECKS)/cases/base.log 2>&1
	grep -q "^a1-base: FAIL, .* differs from run S13's engine" $(A1_CHECKS)/cases/base.log
