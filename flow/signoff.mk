# Sign-off of every level

SIGNOFF_OUT := $(BUILD)/signoff
FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
# The sign-off command's cores, so that with make -j2 it runs beside the
# top's stages (the tile's, on 3 cores beside the top's 12) or beside the flat
# timing and the checks (the top's) without taking more than the machine's 15
acq_tile_SIGNOFF_CORES := 3
kidwelly_acq_SIGNOFF_CORES := 8

.PHONY: signoff signoff-tile signoff-top flat-timing

# Run the sign-off command on each level, the tile first
# A failing verdict does not stop the run, so that every level and check
# reports. The last step lists the verdicts.
signoff-tile: views-tile
	@echo "signoff: acq_tile"
	-signoff run signoff/acq_tile.toml -j $(acq_tile_SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acq_tile > $(BUILD)/signoff-acq_tile.log 2>&1
	@tail -n 3 $(BUILD)/signoff-acq_tile.log
signoff-top: views-top signoff-tile
	@echo "signoff: kidwelly_acq"
	-signoff run signoff/kidwelly_acq.toml -j $(kidwelly_acq_SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kidwelly_acq > $(BUILD)/signoff-kidwelly_acq.log 2>&1
	@tail -n 3 $(BUILD)/signoff-kidwelly_acq.log

# Time both levels flat, one corner and mode a session, against the port
# budgets' reference pins of the top's own timing (flat_timing.tcl)
flat-timing: final-top final-tile $(TILE_LIBS)
	@mkdir -p $(FLAT_DIR)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing: $$mode $$corner"; \
	  for step in reference flat; do \
	    FLAT_STEP=$$step SIGNOFF_MODE=$$mode CORNER=$$corner FLAT_DIR=$(FLAT_DIR) sta -no_init -exit -threads $(THREADS) \
	      flow/scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$${corner}_$$step.log 2>&1 || \
	      { tail -n 20 $(FLAT_DIR)/flat_$${mode}_$${corner}_$$step.log; exit 1; }; \
	  done; \
	  cat $(FLAT_DIR)/flat_$${mode}_$$corner.summary.txt; \
	done; done

# Run the project's own checks on each level's final layout
checks-acq_tile: final-tile views-tile
checks-kidwelly_acq: final-top views-top

# Rebuild every level, sign it off, and run the project's own checks
# With make -j2 the top's stages run beside the tile's sign-off.
signoff: signoff-tile signoff-top flat-timing checks-acq_tile checks-kidwelly_acq $(TOP_LATENCY)
	@for level in acq_tile kidwelly_acq; do echo "signoff: $$level $$(tail -n 1 $(BUILD)/signoff-$$level.log)"; done
