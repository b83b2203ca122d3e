# Release 1.1 (ECO eco1): the patched sources, their synthesis, the ECO on
# the 1.0 engine's final database and its sign-off. The 1.0 sources stay as
# they are; make applies the patches in eco/ to a copy in build/eco1/src.

ECO1 = $(BUILD)/eco1
ECO1_SOURCES = $(ECO1)/src/applied
ECO1_PATCHES = $(wildcard eco/*.patch)

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)

$(ECO1_SOURCES): $(ECO1_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv) $(wildcard model/*.py)
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb model $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1)/src < $$patch || exit 1; done
	touch $@

# rule check of the clip flag on the patched sum output and its bad case,
# in which the clear wins, run like the mutant proofs of formal/mutants.mk.
# ECO1_PROOF_WORK= on the make command line names another folder.
ECO1_PROOF_WORK = $(ECO1)/proofs
PROOF_sum_clipped_rules := sum_clipped_rules.sby prove none rtl PASS
PROOF_sum_clipped_rules_clear_wins := sum_clipped_rules.sby bmc sum_clipped_clear_wins.patch rtl FAIL
ECO1_PROOF_NAMES = sum_clipped_rules sum_clipped_rules_clear_wins

.PHONY: eco1-proofs
eco1-proofs: $(addprefix $(ECO1_PROOF_WORK)/,$(addsuffix .done,$(ECO1_PROOF_NAMES)))
	@cat $(addprefix $(ECO1_PROOF_WORK)/,$(addsuffix /result.txt,$(ECO1_PROOF_NAMES)))

$(ECO1_PROOF_WORK)/%.done: $(ECO1_SOURCES) $(PROOF_FILES)
	@mkdir -p $(@D)
	PROOF_RTL=$(ECO1)/src/rtl formal/run_proof.sh $(ECO1_PROOF_WORK)/$* $(PROOF_$*)
	@touch $@

# the project's own checks and the hand-off views on the ECO layout
-include scripts/eco1_checks.mk

# synthesis of the patched RTL, which equivalence and the RTL check compare
# the ECO's netlist with
ECO1_SYNTH_RESULTS = $(WORK)/results/ihp-sg13g2/tgc_engine/eco1_synth
ECO1_RTL = $(addprefix $(PROJECT)/$(ECO1)/src/,$(ENGINE_RTL))

$(ECO1)/synth.v: $(ECO1_SOURCES) designs/tgc_engine_eco1.json constraints/tgc_engine/func.sdc flow/tgc_engine/config.mk $(FLOW_SETUP)
	$(ENGINE_FLOW) FLOW_VARIANT=eco1_synth VERILOG_FILES="$(ECO1_RTL)" clean_synth
	$(ENGINE_FLOW) FLOW_VARIANT=eco1_synth VERILOG_FILES="$(ECO1_RTL)" synth
	ln -sf $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $@

# the ECO logic mapped to cells, as a list for the ECO script
ECO1_RESULTS = $(WORK)/results/ihp-sg13g2/tgc_engine/eco1
ECO1_SCRIPTS = flow/tgc_engine/eco1.tcl flow/lib/session.tcl flow/lib/engine_clock.tcl flow/lib/flow_sdc.tcl \
	flow/tgc_engine/flow_exceptions.tcl flow/lib/fastroute.tcl flow/lib/global_route.tcl constraints/tgc_engine/func.sdc

$(ECO1)/eco1_cells.tcl: flow/tgc_engine/eco1_logic.v flow/tgc_engine/eco1_limit.v flow/tgc_engine/eco1_synth.tcl flow/tgc_engine/eco1_cells.py
	mkdir -p $(ECO1)
	TGC_OUT=$(ECO1) yosys -q -c flow/tgc_engine/eco1_synth.tcl -l $(ECO1)/eco1_synth.log
	python3 flow/tgc_engine/eco1_cells.py $(ECO1)/eco1_logic.json $@

# the ECO on the 1.0 engine's final database, its final database and GDS
.PHONY: eco1-final
eco1-final: $(ECO1)/synth.v $(ECO1)/final.odb $(ECO1)/final.gds

$(ECO1_RESULTS)/6_final.odb: $(ENGINE_BUILD)/final.odb $(ECO1)/eco1_cells.tcl $(ECO1_SCRIPTS)
	rm -f $(ECO1_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO1_RESULTS)
	TGC_DB=$(ENGINE_BUILD)/final.odb TGC_CELLS=$(ECO1)/eco1_cells.tcl TGC_OUT=$(ECO1_RESULTS) \
	  $(ENGINE_OPENROAD) -log $(ECO1)/eco1.log flow/tgc_engine/eco1.tcl
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ENGINE_FLOW) FLOW_VARIANT=eco1 do-6_report

$(ECO1)/final.odb: $(ECO1_RESULTS)/6_final.odb
	ln -sf $< $@

$(ECO1)/final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ENGINE_FLOW) FLOW_VARIANT=eco1 do-gds
	ln -sf $(ECO1_RESULTS)/6_final.gds $@

# routed picture of the ECO engine for its run record
.PHONY: eco1-picture
eco1-picture: $(ECO1)/final.odb
	mkdir -p $(BUILD)/pictures
	echo 'read_db $(ECO1)/final.odb; write_def $(BUILD)/pictures/tgc_engine_eco1_routed.def' > $(BUILD)/pictures/eco1_def.tcl
	$(ENGINE_OPENROAD) $(BUILD)/pictures/eco1_def.tcl
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(BUILD)/pictures/tgc_engine_eco1_routed.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(BUILD)/sram/$(SRAM).gds \
	  --layers $(PLATFORM_DIR)/sg13g2.lyp --out runs/pictures/tgc_engine_eco1_routed.png
