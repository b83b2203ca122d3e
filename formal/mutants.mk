# Proofs about the mutants that survive sign-off's mutant check (outside CI)
#
# Equivalence runs prove a mutant equal to the design at the boundary of the
# units it lives in. Rule runs prove the line control keeps the tile pin rules
# of the specification, and must fail on the mutants that break them.

PROOF_WORK := $(BUILD)/mutants_work/proofs
PROOF_FILES := $(wildcard formal/*.sv formal/*.v formal/*.sby formal/patches/*.patch) formal/run_proof.sh

# name: sby file, task, patch, where it is applied, expected verdict
PROOF_line_rules := line_control_rules.sby prove none rtl PASS
PROOF_line_rules_word_zero := line_control_rules.sby bmc word_zero.patch rtl FAIL
PROOF_line_rules_clock_enable_on := line_control_rules.sby bmc clock_enable_on.patch rtl FAIL
PROOF_line_rules_tail_endless := line_control_rules.sby bmc tail_endless.patch rtl FAIL
PROOF_line_rules_tail_by_two := line_control_rules.sby bmc tail_by_two.patch rtl FAIL
PROOF_address_valid := slope_fetch_address_valid.sby - address_valid_no_reset.patch mutant PASS
PROOF_address_valid_bad := slope_fetch_address_valid.sby - slope_valid_on.patch mutant FAIL
PROOF_capture_valid := slope_path_capture_valid.sby - capture_valid_no_reset.patch mutant PASS
PROOF_capture_valid_bad := slope_path_capture_valid.sby - slope_valid_on.patch mutant FAIL
PROOF_control_clear_lane0 := tile_front_control_clear.sby - control_clear_no_reset.patch mutant PASS 0
PROOF_control_clear_lane1 := tile_front_control_clear.sby - control_clear_no_reset.patch mutant PASS 1
PROOF_control_clear_lane2 := tile_front_control_clear.sby - control_clear_no_reset.patch mutant PASS 2
PROOF_control_clear_lane3 := tile_front_control_clear.sby - control_clear_no_reset.patch mutant PASS 3
PROOF_control_clear_bad := tile_front_control_clear.sby - control_strobe_no_reset.patch mutant FAIL

PROOF_NAMES := line_rules line_rules_word_zero line_rules_clock_enable_on line_rules_tail_endless
PROOF_NAMES += line_rules_tail_by_two address_valid address_valid_bad capture_valid capture_valid_bad
PROOF_NAMES += control_clear_lane0 control_clear_lane1 control_clear_lane2 control_clear_lane3 control_clear_bad

.PHONY: mutant-proofs
mutant-proofs: $(addprefix $(PROOF_WORK)/,$(addsuffix .done,$(PROOF_NAMES)))
	@cat $(addprefix $(PROOF_WORK)/,$(addsuffix /result.txt,$(PROOF_NAMES)))

# The whole-tile proofs of the valid pipeline do not finish: the induction
# step stayed undecided for 10 to 39 minutes, and so did the same miter with
# two equal copies. They are kept apart, and listed as open.
PROOF_tile_control_valid := tile_valid_no_reset.sby control_valid control_valid_no_reset.patch mutant PASS
PROOF_tile_w1_valid := tile_valid_no_reset.sby w1_valid stage_w1_valid_no_reset.patch mutant PASS
PROOF_tile_s1_valid := tile_valid_no_reset.sby s1_valid stage_s1_valid_no_reset.patch mutant PASS
OPEN_PROOF_NAMES := tile_control_valid tile_w1_valid tile_s1_valid

.PHONY: mutant-proofs-open
mutant-proofs-open: $(addprefix $(PROOF_WORK)/,$(addsuffix .done,$(OPEN_PROOF_NAMES)))
	@cat $(addprefix $(PROOF_WORK)/,$(addsuffix /result.txt,$(OPEN_PROOF_NAMES)))

$(PROOF_WORK)/%.done: $(PROOF_FILES) $(wildcard rtl/*.v)
	@mkdir -p $(@D)
	formal/run_proof.sh $(PROOF_WORK)/$* $(PROOF_$*)
	@touch $@
