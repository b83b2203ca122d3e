# hand-off views of the engine for chip integration (and of the tile beside it)
.PHONY: handoff
HANDOFF := $(BUILD)/handoff

handoff: $(BUILD)/tgc_engine/final.gds $(BUILD)/tgc_tile/final.gds scripts/handoff.tcl
	for level in tgc_tile tgc_engine; do \
	  for corner in slow typ fast; do \
	    TGC_LEVEL=$$level TGC_CORNER=$$corner TGC_OUT=$(HANDOFF)/$$level \
	      $(OPENROAD) -log $(HANDOFF)/$${level}_$$corner.log scripts/handoff.tcl || exit 1; \
	  done; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	done
