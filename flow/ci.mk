# Continuous integration checks

SIGNOFF_CI := $(BUILD)/signoff-ci
CHECK_FLOORPLAN = LEVEL=$(1) CHECK_DB=$(2) $(OPENROAD) flow/scripts/check_floorplan.tcl

# Cores of each job, at most 15 for all that can run at once
# Five jobs can overlap: the top's function run, the tile's, one tile flow
# stage or the tile's early run beside its floorplan check, and the top's
# synthesis or early run. That gives 5 + 3 + (2 + 3) + 2 = 15.
CI_JOBS := 5
CI_FLOW_THREADS := 3
CI_CORES_FUNCTION_TOP := 5
CI_CORES_FUNCTION_TILE := 3
CI_CORES_EARLY := 2

.PHONY: ci ci-checks ci-function-top ci-function-tile ci-early-tile ci-early-top ci-floorplan ci-timing-view
.PHONY: ci-eco-legalize

# Run the bench, its mutants and its coverage at both levels
ci-function-top:
	@echo "ci: function, kidwelly_acq"
	signoff run signoff/kidwelly_acq.toml -j $(CI_CORES_FUNCTION_TOP) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_CI)/kidwelly_acq
ci-function-tile:
	@echo "ci: function, acq_tile"
	signoff run signoff/acq_tile.toml -j $(CI_CORES_FUNCTION_TILE) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_CI)/acq_tile

# Hold each level's constraints to its limits before routing
ci-early-tile: ci-place
	@echo "ci: early, acq_tile"
	signoff run signoff/acq_tile.toml -j $(CI_CORES_EARLY) --early $(BUILD)/acq_tile/5_1_global_place.odb \
	  --out $(SIGNOFF_CI)/acq_tile.early
ci-early-top: synth-top
	@echo "ci: early, kidwelly_acq"
	signoff run signoff/kidwelly_acq.toml -j $(CI_CORES_EARLY) --early $(BUILD)/kidwelly_acq/1_synth.v \
	  --out $(SIGNOFF_CI)/kidwelly_acq.early

# Hold the tile's floorplan and the flow's settings to the targets
ci-floorplan: ci-place
	@echo "ci: floorplan targets, acq_tile"
	$(call CHECK_FLOORPLAN,acq_tile,$(BUILD)/acq_tile/3_floorplan.odb)

# Write a timing view of a stand-in with the top's clocks and reset bounds
ci-timing-view: $(LIB_DIR)/.unpacked
	@echo "ci: timing view stand-in"
	$(PYTHON_EXE) flow/tests/timing_view.py --work $(BUILD)/tests/timing_view

# Legalize a fixed clock buffer that the routed ECO swapped to a larger size
ci-eco-legalize:
	@echo "ci: ECO legalization"
	@mkdir -p $(BUILD)/tests
	@$(call run,$(BUILD)/tests/eco_legalize.log,openroad -no_init -no_splash -exit -threads 1 flow/tests/eco_legalize.tcl)
	@grep -q '^eco legalize test: PASS$$' $(BUILD)/tests/eco_legalize.log || { tail -n 20 $(BUILD)/tests/eco_legalize.log; exit 1; }
	@grep '^eco legalize test' $(BUILD)/tests/eco_legalize.log

ci-checks: ci-eco-legalize ci-function-top ci-function-tile ci-early-tile ci-early-top ci-floorplan ci-timing-view

# Run the checks side by side, each job's output printed whole when it ends
# The top's function run takes most of the time, so the tile's flow and the
# early runs finish beside it.
ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target THREADS=$(CI_FLOW_THREADS) ci-checks
	@echo "ci: PASS"

# Hold the placed top to its targets, outside CI
.PHONY: check-floorplan-top
check-floorplan-top: place-top
	@echo "check: floorplan targets, kidwelly_acq"
	$(call CHECK_FLOORPLAN,kidwelly_acq,$(BUILD)/kidwelly_acq/5_place.odb)
