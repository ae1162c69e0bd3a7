# Sign-off of every level

SIGNOFF_OUT := $(BUILD)/signoff
FLAT_DIR ?= $(BUILD)/flat
FLAT_SDC ?= $(SDC_kidwelly_acq)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF
# The sign-off command's cores, so that with make -j2 it runs beside the
# top's stages (the tile's, on 3 cores beside the top's 12) or beside the flat
# timing and the checks (the top's) without taking more than the machine's 15
acq_tile_SIGNOFF_CORES := 3
kidwelly_acq_SIGNOFF_CORES := 8

.PHONY: signoff signoff-tile signoff-top signoff-run-tile signoff-run-top flat-timing check-flat_timing

# Run the sign-off command on a level and keep its log, whatever the verdict
# The top's sign-off must still run after a failing tile, so the verdict is
# judged in a step of its own.
signoff_run = \
  echo "signoff: $(1)"; \
  rm -f $(BUILD)/signoff-$(1).log; \
  signoff run signoff/$(1).toml -j $($(1)_SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1) > $(BUILD)/signoff-$(1).log 2>&1 || true; \
  tail -n 3 $(BUILD)/signoff-$(1).log

# Fail unless the log ends in SIGNOFF PASS
signoff_verdict = \
  verdict=$$(tail -n 1 $(BUILD)/signoff-$(1).log 2>/dev/null || true); \
  echo "signoff verdict: $(1): $${verdict:-none}"; \
  [[ $$verdict =~ ^SIGNOFF\ PASS(\ |$$) ]]

signoff-run-tile: views-tile
	@$(call signoff_run,acq_tile)
signoff-run-top: views-top signoff-run-tile
	@$(call signoff_run,kidwelly_acq)

signoff-tile: signoff-run-tile
	@$(call signoff_verdict,acq_tile)
signoff-top: signoff-run-top
	@$(call signoff_verdict,kidwelly_acq)

# Time both levels flat, one corner and mode a session, against the port
# budgets' reference pins of the top's own timing (flat_timing.tcl)
flat-timing: final-top final-tile $(TILE_LIBS)
	@$(MAKE) --no-print-directory check-flat_timing

# Run every corner and mode, then fail on any negative slack or failed session
check-flat_timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; runs=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  runs=$$((runs + 1)); \
	  echo "flat timing: $$mode $$corner"; \
	  summary=$(FLAT_DIR)/flat_$${mode}_$$corner.summary.txt; \
	  rm -f $$summary; \
	  for step in reference flat; do \
	    log=$(FLAT_DIR)/flat_$${mode}_$${corner}_$$step.log; \
	    if ! FLAT_STEP=$$step SIGNOFF_MODE=$$mode CORNER=$$corner FLAT_DIR=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC) \
	      sta -no_init -exit -threads $(THREADS) flow/scripts/flat_timing.tcl > $$log 2>&1; then \
	      failed=$$((failed + 1)); \
	      grep -E '^flat timing: FAIL' $$log || tail -n 20 $$log; \
	      break; \
	    fi; \
	  done; \
	  if [[ -f $$summary ]]; then cat $$summary; fi; \
	done; done; \
	if [[ $$failed -gt 0 ]]; then echo "flat timing: FAIL, $$failed of $$runs modes and corners"; exit 1; fi; \
	echo "flat timing: PASS, $$runs modes and corners"

# Run the project's own checks on each level's final layout
checks-acq_tile: final-tile views-tile
checks-kidwelly_acq: final-top views-top

# Rebuild every level, sign it off, and run the project's own checks
# With make -j2 the top's stages run beside the tile's sign-off. Each
# prerequisite fails on its own verdict, and -k lets the others run.
signoff: signoff-tile signoff-top flat-timing checks-acq_tile checks-kidwelly_acq $(TOP_LATENCY)
	@echo "signoff: every level SIGNOFF PASS, flat timing and own checks passed"
