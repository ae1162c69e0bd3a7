# Continuous integration checks

SIGNOFF_CI := $(BUILD)/signoff-ci
CHECK_FLOORPLAN = LEVEL=$(1) CHECK_DB=$(2) $(OPENROAD) flow/scripts/check_floorplan.tcl

.PHONY: ci ci-function-top ci-function-tile ci-early-tile ci-early-top ci-floorplan

# Run the bench, its mutants and its coverage at both levels
ci-function-top:
	@echo "ci: function, kidwelly_acq"
	signoff run signoff/kidwelly_acq.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/kidwelly_acq
ci-function-tile:
	@echo "ci: function, acq_tile"
	signoff run signoff/acq_tile.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/acq_tile

# Hold each level's constraints to its limits before routing
ci-early-tile: ci-place
	@echo "ci: early, acq_tile"
	signoff run signoff/acq_tile.toml --early $(BUILD)/acq_tile/5_1_global_place.odb --out $(SIGNOFF_CI)/acq_tile.early
ci-early-top: synth-top
	@echo "ci: early, kidwelly_acq"
	signoff run signoff/kidwelly_acq.toml --early $(BUILD)/kidwelly_acq/1_synth.v --out $(SIGNOFF_CI)/kidwelly_acq.early

# Hold the tile's floorplan and the flow's settings to the targets
ci-floorplan: ci-place
	@echo "ci: floorplan targets, acq_tile"
	$(call CHECK_FLOORPLAN,acq_tile,$(BUILD)/acq_tile/3_floorplan.odb)

ci: ci-function-top ci-function-tile ci-early-tile ci-early-top ci-floorplan
	@echo "ci: PASS"

# Hold the placed top to its targets, outside CI
.PHONY: check-floorplan-top
check-floorplan-top: place-top
	@echo "check: floorplan targets, kidwelly_acq"
	$(call CHECK_FLOORPLAN,kidwelly_acq,$(BUILD)/kidwelly_acq/5_place.odb)
