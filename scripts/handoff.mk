# hand-off views of the engine for chip integration (and of the tile beside it)
.PHONY: handoff handoff-engine handoff-tile check-model check-model-tile check-model-case check-model-tile-case

# The views come from each level's final database and sign-off's parasitics
# of it. Other databases can be named on the command line.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_ENGINE_DB ?= $(BUILD)/tgc_engine/final.odb
HANDOFF_ENGINE_GDS ?= $(BUILD)/tgc_engine/final.gds
HANDOFF_ENGINE_SPEF ?= $(BUILD)/signoff/tgc_engine/parasitics
HANDOFF_TILE_DB ?= $(BUILD)/tgc_tile/final.odb
HANDOFF_TILE_GDS ?= $(BUILD)/tgc_tile/final.gds
HANDOFF_TILE_SPEF ?= $(BUILD)/signoff/tgc_tile/parasitics
HANDOFF_TILE_VIEWS ?= $(BUILD)/tgc_tile
HANDOFF_OPENROAD := openroad -no_init -threads 3 -exit
HANDOFF_SCRIPTS := scripts/handoff.tcl flow/lib/session.tcl flow/lib/abstract_access.tcl

# one level: port transitions, then the model of each mode, one corner a
# session; the GDS and sign-off's parasitics are copied as they are
handoff_level = mkdir -p $(HANDOFF)/$(1)/work && \
	for corner in slow typ fast; do \
	  case $$corner in slow) extracted=slow_1p08V_125C;; typ) extracted=typ_1p20V_25C;; fast) extracted=fast_1p32V_m40C;; esac; \
	  for step in ports:func views:func views:shift; do \
	    TGC_LEVEL=$(1) TGC_DB=$(2) TGC_SPEF=$(3)/$$extracted.spef TGC_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	    TGC_CORNER=$$corner TGC_STEP=$${step%:*} TGC_MODE=$${step\#*:} TGC_OUT=$(HANDOFF)/$(1) \
	      $(HANDOFF_OPENROAD) -log $(HANDOFF)/$(1)/work/$${step%:*}_$${step\#*:}_$$corner.log scripts/handoff.tcl || exit 1; \
	  done; \
	  cp $(3)/$$extracted.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	done && \
	cp $(4) $(HANDOFF)/$(1)/$(1).gds

handoff: handoff-tile handoff-engine

handoff-engine: $(HANDOFF_ENGINE_DB) $(HANDOFF_ENGINE_GDS) $(HANDOFF_SCRIPTS)
	$(call handoff_level,tgc_engine,$(HANDOFF_ENGINE_DB),$(HANDOFF_ENGINE_SPEF),$(HANDOFF_ENGINE_GDS))

handoff-tile: $(HANDOFF_TILE_DB) $(HANDOFF_TILE_GDS) $(HANDOFF_SCRIPTS)
	$(call handoff_level,tgc_tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE_SPEF),$(HANDOFF_TILE_GDS))

# The engine's models against its routed layout at the slow and fast
# corners, in both modes. Each side is timed in a session of its own.
MODEL_CHECK := $(HANDOFF)/model_check
MODEL_CHECK_REQUIRED := $(addprefix func:,sample_data line_controls sum_out ring_in ring_out strap resets) \
	$(addprefix shift:,scan_in scan_out resets)

model_side = TGC_SIDE=model TGC_LEVEL=tgc_engine TGC_MODE=$(1) TGC_CORNER=$(2) TGC_MODEL=$(3) TGC_OUT=$(4) \
	sta -no_init -exit scripts/model_check.tcl > $(basename $(4)).log 2>&1

check-model: scripts/model_check.tcl scripts/model_check.py scripts/model_check.toml
	mkdir -p $(MODEL_CHECK)
	for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) extracted=slow_1p08V_125C;; fast) extracted=fast_1p32V_m40C;; esac; \
	  model=$(HANDOFF)/tgc_engine/tgc_engine_$$corner.lib; \
	  if [ $$mode = shift ]; then model=$(HANDOFF)/tgc_engine/tgc_engine_shift_$$corner.lib; fi; \
	  TGC_SIDE=layout TGC_LEVEL=tgc_engine TGC_MODE=$$mode TGC_CORNER=$$corner TGC_DB=$(HANDOFF_ENGINE_DB) \
	  TGC_SPEF=$(HANDOFF_ENGINE_SPEF)/$$extracted.spef TGC_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	  TGC_OUT=$(MODEL_CHECK)/layout_$${mode}_$$corner.tsv \
	    $(HANDOFF_OPENROAD) -log $(MODEL_CHECK)/layout_$${mode}_$$corner.log scripts/model_check.tcl || exit 1; \
	  $(call model_side,$$mode,$$corner,$$model,$(MODEL_CHECK)/model_$${mode}_$$corner.tsv) || exit 1; \
	done; done
	python3 scripts/model_check.py --layout $(MODEL_CHECK)/layout_*.tsv --model $(MODEL_CHECK)/model_*.tsv \
	  --explained scripts/model_check.toml --required $(MODEL_CHECK_REQUIRED) > $(MODEL_CHECK)/model_check.log; \
	  status=$$?; cat $(MODEL_CHECK)/model_check.log; exit $$status

# The tile's models against its routed layout, the same way.
MODEL_CHECK_TILE := $(HANDOFF)/model_check_tile
MODEL_CHECK_TILE_REQUIRED := $(addprefix func:,sample_data line_controls slope sum_out resets) \
	$(addprefix shift:,scan_in scan_out resets)

check-model-tile: scripts/model_check.tcl scripts/model_check.py scripts/model_check_tile.toml
	mkdir -p $(MODEL_CHECK_TILE)
	for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) extracted=slow_1p08V_125C;; fast) extracted=fast_1p32V_m40C;; esac; \
	  model=$(HANDOFF)/tgc_tile/tgc_tile_$$corner.lib; \
	  if [ $$mode = shift ]; then model=$(HANDOFF)/tgc_tile/tgc_tile_shift_$$corner.lib; fi; \
	  TGC_SIDE=layout TGC_LEVEL=tgc_tile TGC_MODE=$$mode TGC_CORNER=$$corner TGC_DB=$(HANDOFF_TILE_DB) \
	  TGC_SPEF=$(HANDOFF_TILE_SPEF)/$$extracted.spef \
	  TGC_OUT=$(MODEL_CHECK_TILE)/layout_$${mode}_$$corner.tsv \
	    $(HANDOFF_OPENROAD) -log $(MODEL_CHECK_TILE)/layout_$${mode}_$$corner.log scripts/model_check.tcl || exit 1; \
	  TGC_SIDE=model TGC_LEVEL=tgc_tile TGC_MODE=$$mode TGC_CORNER=$$corner TGC_MODEL=$$model \
	  TGC_OUT=$(MODEL_CHECK_TILE)/model_$${mode}_$$corner.tsv \
	    sta -no_init -exit scripts/model_check.tcl > $(MODEL_CHECK_TILE)/model_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	python3 scripts/model_check.py --layout $(MODEL_CHECK_TILE)/layout_*.tsv --model $(MODEL_CHECK_TILE)/model_*.tsv \
	  --explained scripts/model_check_tile.toml --required $(MODEL_CHECK_TILE_REQUIRED) > $(MODEL_CHECK_TILE)/model_check.log; \
	  status=$$?; cat $(MODEL_CHECK_TILE)/model_check.log; exit $$status

# the check seen failing on a model that the committed edit script spoils
check-model-case: tests/cases/model_check_bad_model.tcl
	mkdir -p $(MODEL_CHECK)/bad
	tclsh tests/cases/model_check_bad_model.tcl $(HANDOFF)/tgc_engine/tgc_engine_slow.lib $(MODEL_CHECK)/bad/tgc_engine_slow.lib
	$(call model_side,func,slow,$(MODEL_CHECK)/bad/tgc_engine_slow.lib,$(MODEL_CHECK)/bad/model_func_slow.tsv)
	! python3 scripts/model_check.py --layout $(MODEL_CHECK)/layout_func_slow.tsv --model $(MODEL_CHECK)/bad/model_func_slow.tsv \
	  --explained scripts/model_check.toml > $(MODEL_CHECK)/bad/model_check.log
	grep -q "^model_check: FAIL, func slow sample_data core_clk setup: the model differs by -[12][0-9][0-9] ps" $(MODEL_CHECK)/bad/model_check.log
	grep -q "^model_check: FAIL, func slow line_controls core_clk hold: the model differs by -[12][0-9][0-9] ps" $(MODEL_CHECK)/bad/model_check.log
	grep -q "^model_check: FAIL, func slow sum_out core_clk output_max: 65 ports have paths on the layout, 64 in the model" $(MODEL_CHECK)/bad/model_check.log

# the tile's check seen failing on a model that the committed edit script spoils
check-model-tile-case: tests/cases/model_check_bad_tile_model.tcl
	mkdir -p $(MODEL_CHECK_TILE)/bad
	tclsh tests/cases/model_check_bad_tile_model.tcl $(HANDOFF)/tgc_tile/tgc_tile_slow.lib $(MODEL_CHECK_TILE)/bad/tgc_tile_slow.lib
	TGC_SIDE=model TGC_LEVEL=tgc_tile TGC_MODE=func TGC_CORNER=slow TGC_MODEL=$(MODEL_CHECK_TILE)/bad/tgc_tile_slow.lib \
	  TGC_OUT=$(MODEL_CHECK_TILE)/bad/model_func_slow.tsv \
	  sta -no_init -exit scripts/model_check.tcl > $(MODEL_CHECK_TILE)/bad/model_func_slow.log 2>&1
	! python3 scripts/model_check.py --layout $(MODEL_CHECK_TILE)/layout_func_slow.tsv --model $(MODEL_CHECK_TILE)/bad/model_func_slow.tsv \
	  --explained scripts/model_check_tile.toml > $(MODEL_CHECK_TILE)/bad/model_check.log
	grep -q "^model_check: FAIL, func slow sample_data core_clk setup: the model differs by -[12][0-9][0-9] ps" $(MODEL_CHECK_TILE)/bad/model_check.log
	grep -q "^model_check: FAIL, func slow sum_out core_clk output_max: 17 ports have paths on the layout, 16 in the model" $(MODEL_CHECK_TILE)/bad/model_check.log

# tables of the integration notes, from the engine's database, the sign-off
# reports of both levels, the hand-off LEF and the model check, naming the
# run and the commit of the layouts they come from
.PHONY: integration-tables
HANDOFF_ENGINE_REPORT ?= $(BUILD)/signoff/tgc_engine/report.json
HANDOFF_TILE_REPORT ?= $(BUILD)/signoff/tgc_tile/report.json
INTEGRATION_RUN ?= S19
INTEGRATION_COMMIT ?= $(shell git rev-parse --short=7 HEAD)

integration-tables: scripts/integration_pins.tcl scripts/integration_tables.py
	TGC_DB=$(HANDOFF_ENGINE_DB) TGC_LEF=$(HANDOFF)/tgc_engine/tgc_engine.lef TGC_OUT=$(HANDOFF)/tgc_engine_pins.tsv \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/integration_pins.log scripts/integration_pins.tcl
	grep -q "^integration_pins: [0-9]* pins, each in the abstract" $(HANDOFF)/integration_pins.log
	python3 scripts/integration_tables.py --doc doc/integration.rst --pins $(HANDOFF)/tgc_engine_pins.tsv \
	  --engine-report $(HANDOFF_ENGINE_REPORT) --tile-report $(HANDOFF_TILE_REPORT) --pending signoff/pending \
	  --model-check $(MODEL_CHECK) --engine-run $(INTEGRATION_RUN) --engine-commit $(INTEGRATION_COMMIT) \
	  --spares $(BUILD)/checks/spares --spare-tables doc/spare_tables.rst

# The engine's abstract keeps 1.x's outline, pins and pin order, so that the
# engine drops into the ASIC in 1.x's place (the list is from release 1.3).
# A copy with one pin moved must fail.
ENGINE_PINS_LEF ?= $(HANDOFF)/tgc_engine/tgc_engine.lef
.PHONY: check-engine-pins check-engine-pins-case

check-engine-pins:
	python3 scripts/engine_pins.py --lef $(ENGINE_PINS_LEF) --reference tests/cases/engine_pins_1x.tsv

check-engine-pins-case:
	mkdir -p $(CHECKS)/engine_pins
	sed -f tests/cases/engine_pins_moved.sed $(ENGINE_PINS_LEF) > $(CHECKS)/engine_pins/moved.lef
	! cmp -s $(ENGINE_PINS_LEF) $(CHECKS)/engine_pins/moved.lef
	! python3 scripts/engine_pins.py --lef $(CHECKS)/engine_pins/moved.lef --reference tests/cases/engine_pins_1x.tsv \
	  > $(CHECKS)/engine_pins/moved.log
	grep -q "^engine_pins: only in the abstract: core_rst_n INPUT Metal4 1338.620" $(CHECKS)/engine_pins/moved.log
