# Four-state reset check and lockstep of the top clock gate on the 1.4 engine (release 1.4)

# The 1.4 sources come from eco/a1.mk, which includes this file. Like the
# other checks these rebuild no netlist, so a missing $(A1)/synth.v fails the
# four-state check.
A1 ?= $(BUILD)/a1
A1_SOURCES ?= $(A1)/src/applied

# four-state reset check
A1_XCHECK = $(A1)/xcheck
A1_XCHECK_OPTIONS = XCHECK_DESIGN=designs/tgc_engine_a1.json XCHECK_DEFINES=-DXCHECK_A1
A1_XCHECK_RUN = XCHECK_WORK=$(A1_XCHECK) $(A1_XCHECK_OPTIONS) scripts/xcheck/run_xcheck.sh

# routed netlist of the 1.4 engine, to be named once its layout exists
A1_LAYOUT_NETLIST ?=

.PHONY: check-xprop-a1 check-xprop-a1-layout check-xprop-a1-cases

check-xprop-a1: $(A1_SOURCES)
	$(A1_XCHECK_RUN) rtl
	XCHECK_ENGINE_NETLIST=$(A1)/synth.v $(A1_XCHECK_RUN) netlist

check-xprop-a1-layout:
	@test -n "$(A1_LAYOUT_NETLIST)" || { echo "xcheck: FAIL, A1_LAYOUT_NETLIST names no routed 1.4 netlist"; exit 1; }
	XCHECK_ENGINE_NETLIST=$(A1_LAYOUT_NETLIST) $(A1_XCHECK_RUN) layout

# A flag that a core reset sets must fail after each kind of reset, and the
# 1.3 netlist must fail on ID and on the line without a patch.
check-xprop-a1-cases: $(A1_SOURCES)
	! $(A1_XCHECK_RUN) rtl tests/cases/xcheck_a1_no_patch_line_set_in_reset.patch
	grep -q "^XCHECK ERROR .*: STATUS bit 7 (no_patch_line) is not 0 after both resets" \
	  $(A1_XCHECK)/rtl_xcheck_a1_no_patch_line_set_in_reset.log
	grep -q "^XCHECK ERROR .*: STATUS bit 7 (no_patch_line) is not 0 after the core reset alone" \
	  $(A1_XCHECK)/rtl_xcheck_a1_no_patch_line_set_in_reset.log
	grep -q "^XCHECK ERROR .*: STATUS bit 7 (no_patch_line) is not 0 after the ring reset alone" \
	  $(A1_XCHECK)/rtl_xcheck_a1_no_patch_line_set_in_reset.log
	! XCHECK_WORK=$(A1_XCHECK)/base XCHECK_ENGINE_NETLIST=$(BUILD)/tgc_engine/synth.v $(A1_XCHECK_OPTIONS) \
	  scripts/xcheck/run_xcheck.sh netlist
	grep -q "^XCHECK ERROR .*: ID read: bits \[15:0\] are not 0x5410 + ring_station_id" $(A1_XCHECK)/base/netlist.log
	grep -q "^XCHECK ERROR .*: STATUS bit 7 (no_patch_line) is not 1 after a line without a patch" \
	  $(A1_XCHECK)/base/netlist.log

# lockstep of the top clock gate

# The lockstep copies rtl/ and applies one patch, so the 1.4 RTL is rtl/ with
# eco/rtl.patch and a bad case is that patch followed by its own. Its design
# description is the 1.4 one with the sources named in rtl/, so that the 1.4
# testbench runs every program of tests/cases/a1.
A1_LOCKSTEP = $(A1)/lockstep
A1_LOCKSTEP_RUN = $(or $(PYTHON_EXE),python3) scripts/lockstep/lockstep.py --work $(A1_LOCKSTEP) \
	--design $(A1_LOCKSTEP)/design.json

.PHONY: check-lockstep-a1 check-lockstep-a1-cases

$(A1_LOCKSTEP)/design.json: designs/tgc_engine_a1.json $(A1_SOURCES) $(wildcard tests/cases/a1/*.core.hex)
	mkdir -p $(@D)
	python3 -c 'import glob, json, os, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace("build/a1/src/rtl/", "rtl/") for name in design["files"]]; \
	  design["bench"]["files"] = [name.replace("build/a1/src/", sys.argv[3] + "/src/") for name in design["bench"]["files"]]; \
	  folder = design["bench"]["data"][0]; \
	  programs = {os.path.basename(name)[:-len(".core.hex")] for name in glob.glob(folder + "/*.core.hex")}; \
	  tests = {argument[len("+test="):] for argument in design["bench"]["plusargs"] if argument.startswith("+test=")}; \
	  missing = sorted(programs - tests); \
	  sys.exit("lockstep: FAIL, the 1.4 bench runs leave out programs of " + folder + ": " + (" ".join(missing) or "all")) \
	    if missing or not programs else None; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' designs/tgc_engine_a1.json $@ $(A1)

$(A1_LOCKSTEP)/tgc_engine_a1.patch: eco/rtl.patch
	mkdir -p $(@D)
	cp $< $@

$(A1_LOCKSTEP)/%.patch: eco/rtl.patch tests/cases/%.patch
	mkdir -p $(@D)
	cat $^ > $@

# every bench program, the fixed random seeds and the take-edge sweeps, and
# no_patch_line among the registers compared behind the gate
check-lockstep-a1: $(A1_LOCKSTEP)/design.json $(A1_LOCKSTEP)/tgc_engine_a1.patch
	$(A1_LOCKSTEP_RUN) --patch $(A1_LOCKSTEP)/tgc_engine_a1.patch bench random sweep
	awk '/^# /{group = $$0} $$1 == "u_line_control.no_patch_line" {print group}' \
	  $(A1_LOCKSTEP)/tgc_engine_a1/signals.txt | grep -q "^# registers behind the top gate"

# A flag set from the sample_in_valid pin, a cycle before the word reaches
# the input register, changes at an edge that the top gate stops.
check-lockstep-a1-cases: $(A1_LOCKSTEP)/design.json $(A1_LOCKSTEP)/lockstep_a1_flag_from_pin.patch
	! $(A1_LOCKSTEP_RUN) --patch $(A1_LOCKSTEP)/lockstep_a1_flag_from_pin.patch --seeds 1:100000:0 random
	grep -q "^LOCKSTEP ERROR .*: u_line_control\.no_patch_line (registers behind the top gate) differs" \
	  $(A1_LOCKSTEP)/lockstep_a1_flag_from_pin/random_seed1.log
