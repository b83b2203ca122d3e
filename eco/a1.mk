# Release 1.4, metal revision A1 of the 1.3 engine
# The 1.3 sources stay as they are, so make still builds 1.3. The 1.4 RTL,
# testbench and model are patches in eco/, applied to a copy in build/a1/src.

A1 = $(BUILD)/a1
A1_SOURCES = $(A1)/src/applied
A1_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)

.PHONY: a1-sources
a1-sources: $(A1_SOURCES)

$(A1_SOURCES): $(A1_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv) $(wildcard model/*.py)
	rm -rf $(A1)/src
	mkdir -p $(A1)/src
	cp -r rtl tb model $(A1)/src/
	for patch in $(A1_PATCHES); do patch -s -p1 -d $(A1)/src < $$patch || exit 1; done
	touch $@

# synthesis of the 1.4 RTL, which equivalence compares the revision with
A1_SYNTH_RESULTS = $(WORK)/results/ihp-sg13g2/tgc_engine/a1_synth
A1_RTL = $(addprefix $(PROJECT)/$(A1)/src/,$(ENGINE_RTL))

$(A1)/synth.v: $(A1_SOURCES) designs/tgc_engine_a1.json constraints/tgc_engine/func.sdc flow/tgc_engine/config.mk $(FLOW_SETUP) $(SRAM_VIEWS)
	$(ENGINE_FLOW) FLOW_VARIANT=a1_synth VERILOG_FILES="$(A1_RTL)" clean_synth
	$(ENGINE_FLOW) FLOW_VARIANT=a1_synth VERILOG_FILES="$(A1_RTL)" $(A1_SYNTH_RESULTS)/1_2_yosys.v
	ln -sf $(A1_SYNTH_RESULTS)/1_2_yosys.v $@

# The patch names cells and nets of run S13's engine, so it is applied only
# to a 1.3 engine whose database equals S13's (eco/a1_base.sha256, the
# fingerprint that scripts/db_fingerprint.tcl gave S13's final database).
A1_BASE_DB ?= $(BUILD)/tgc_engine/final.odb
A1_PATCH ?= eco/a1_engine.patch
A1_RESULTS = $(WORK)/results/ihp-sg13g2/tgc_engine/a1
A1_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/tgc_engine/config.mk FLOW_VARIANT=a1
A1_STAGE = flow/lib/metal_eco.tcl flow/lib/metal_eco_route.tcl flow/lib/wire_text.tcl

# Held clock trunks keep their drawn size in the routing session. Widened by
# their rule's spacing, the transfer clock's trunk beside spare group 8 left
# seven pin-access conflicts that 64 iterations did not clear. Each new wire
# that comes closer to a trunk than its rule is listed in the stage's report.

.PHONY: a1-base a1-final a1-signoff a1-picture

# The base database is not a prerequisite, so that make never rebuilds
# 1.3 here: make signoff builds it first.
a1-base:
	test -s $(A1_BASE_DB)
	mkdir -p $(A1)
	TGC_DB=$(A1_BASE_DB) TGC_OUT=$(A1)/base $(OPENROAD) -log $(A1)/base_fingerprint.log scripts/db_fingerprint.tcl
	echo "$$(sha256sum < $(A1)/base.def | cut -d' ' -f1)" > $(A1)/base.sha256
	if [ "$$(cat $(A1)/base.sha256)" = "$$(cut -d' ' -f1 eco/a1_base.sha256)" ]; then \
	  echo "a1-base: PASS, $(A1_BASE_DB) equals run S13's engine"; \
	else \
	  echo "a1-base: FAIL, $(A1_BASE_DB) differs from run S13's engine ($$(cat $(A1)/base.sha256))"; exit 1; \
	fi

a1-final: $(A1)/final.odb $(A1)/final.gds

$(A1)/final.odb: $(A1_PATCH) eco/a1_base.sha256 scripts/db_fingerprint.tcl $(A1_STAGE)
	$(MAKE) --no-print-directory a1-base
	rm -rf $(A1_RESULTS)
	cp $(A1_BASE_DB) $(A1)/released.odb
	TGC_HOLD_RULES=plain $(call metal_eco_stage,tgc_engine,$(A1)/released.odb,$(dir $(realpath $(A1_BASE_DB)))6_final.sdc,$(A1_PATCH),$(A1_RESULTS),$(A1)/metal_eco.log,$(METAL_ECO_LEFS_tgc_engine))
	cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.sdc
	$(A1_FLOW) do-6_report
	ln -sf $(A1_RESULTS)/6_final.odb $@

$(A1)/final.gds: $(A1)/final.odb
	$(A1_FLOW) do-gds
	ln -sf $(A1_RESULTS)/6_final.gds $@

# sign-off of the revision, after 1.3's
a1-signoff:
	signoff run signoff/tgc_engine_a1.toml --record --out $(BUILD)/signoff/tgc_engine_a1 -j $(SIGNOFF_RUN_CORES)

# routed picture of A1 with the spares it used marked
a1-picture: $(A1)/final.odb
	mkdir -p $(BUILD)/pictures
	awk -F'\t' '$$1 == "instance" || $$5 == "used"' $(A1_CHECKS)/spares/tgc_engine_a1.tsv > $(A1)/used_spares.tsv
	echo 'read_db $(A1)/final.odb; write_def $(BUILD)/pictures/tgc_engine_a1_routed.def' > $(BUILD)/pictures/a1_def.tcl
	$(ENGINE_OPENROAD) $(BUILD)/pictures/a1_def.tcl
	$(CHECK_PYTHON) scripts/layout_picture.py $(BUILD)/pictures/tgc_engine_a1_routed.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(BUILD)/sram/$(SRAM).gds \
	  --layers $(PLATFORM_DIR)/sg13g2.lyp --mark $(A1)/used_spares.tsv --mark-size 40 \
	  --out runs/pictures/tgc_engine_a1_routed.png

# the project's checks on the A1 layout, the rule check of the flag, the
# four-state check, the lockstep of the top clock gate and the masks
-include scripts/a1_checks.mk
-include formal/a1_proofs.mk
-include scripts/a1_xcheck.mk
-include scripts/masks.mk
