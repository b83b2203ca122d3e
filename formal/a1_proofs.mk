# Rule check of no_patch_line on the 1.4 line control (release 1.4)

# The 1.4 sources come from eco/a1.mk, which includes this file.
A1 ?= $(BUILD)/a1
A1_SOURCES ?= $(A1)/src/applied
A1_PROOF_WORK = $(A1)/proofs
A1_PROOF_FILES = formal/no_patch_line_rules.sby formal/no_patch_line_rules.sv formal/models.v \
	formal/patches/no_patch_line_clear_wins.patch formal/run_proof.sh

# name: sby file, task, patch, where it is applied, expected verdict
PROOF_no_patch_line_rules := no_patch_line_rules.sby prove none rtl PASS
PROOF_no_patch_line_cover := no_patch_line_rules.sby cover none rtl PASS
PROOF_no_patch_line_cover_patch := no_patch_line_rules.sby cover_patch none rtl PASS
PROOF_no_patch_line_clear_wins := no_patch_line_rules.sby bmc no_patch_line_clear_wins.patch rtl FAIL
A1_PROOF_NAMES := no_patch_line_rules no_patch_line_cover no_patch_line_cover_patch no_patch_line_clear_wins

# The bad case must fail on the set-and-clear rule, not on another one.
.PHONY: a1-proofs
a1-proofs: $(addprefix $(A1_PROOF_WORK)/,$(addsuffix .done,$(A1_PROOF_NAMES)))
	grep -q "failed assertion no_patch_line_rules.set_wins" $(A1_PROOF_WORK)/no_patch_line_clear_wins/sby.log
	@cat $(addprefix $(A1_PROOF_WORK)/,$(addsuffix /result.txt,$(A1_PROOF_NAMES)))

$(A1_PROOF_WORK)/%.done: $(A1_SOURCES) $(A1_PROOF_FILES)
	@mkdir -p $(@D)
	PROOF_RTL=$(A1)/src/rtl formal/run_proof.sh $(A1_PROOF_WORK)/$* $(PROOF_$*)
	@touch $@
