# Top-level stages and tile abstract

# Tile abstract, from the placed tile until the tile is routed
TILE_ABSTRACT_SOURCE ?= 5_place
TILE_LEF := $(BUILD)/acq_tile/acq_tile.lef
TILE_CORNERS := ss tt ff
TILE_LIBS := $(foreach corner,$(TILE_CORNERS),$(BUILD)/acq_tile/acq_tile_$(corner).lib)
TILE_ABSTRACT_ENV = $(acq_tile_ENV) ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE)

$(BUILD)/acq_tile/abstract_lef.stamp: $(BUILD)/acq_tile/$(TILE_ABSTRACT_SOURCE).odb flow/scripts/abstract_lef.tcl $(acq_tile_CONFIG) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TILE_LEF): $(BUILD)/acq_tile/abstract_lef.stamp
	@mkdir -p $(BUILD)/acq_tile/logs
	@echo "abstract: acq_tile"
	@$(TILE_ABSTRACT_ENV) $(call run,$(BUILD)/acq_tile/logs/abstract_lef.log,$(OPENROAD) flow/scripts/abstract_lef.tcl)

$(BUILD)/acq_tile/abstract_liberty.stamp: $(BUILD)/acq_tile/$(TILE_ABSTRACT_SOURCE).odb flow/scripts/abstract_liberty.tcl $(SDC_acq_tile) $(acq_tile_CONFIG) $(LIB_DIR)/.unpacked FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# One session a corner
$(BUILD)/acq_tile/acq_tile_%.lib: $(BUILD)/acq_tile/abstract_liberty.stamp
	@mkdir -p $(BUILD)/acq_tile/logs
	@echo "timing view: acq_tile $*"
	@$(TILE_ABSTRACT_ENV) CORNER=$* TIMING_VIEW=1 $(call run,$(BUILD)/acq_tile/logs/abstract_$*.log,$(OPENROAD) flow/scripts/abstract_liberty.tcl)

# Top stages that read the tile's views or the pin script
$(BUILD)/kidwelly_acq/2_scan.stamp: $(TILE_LEF) $(TILE_LIBS)
$(BUILD)/kidwelly_acq/3_floorplan.stamp: flow/scripts/pins_top.tcl
$(BUILD)/kidwelly_acq/5_1_global_place.stamp: flow/scripts/pins_top.tcl $(TILE_LIBS)
$(BUILD)/kidwelly_acq/5_place.stamp: $(TILE_LIBS)

# Placement report of the top's own area, and its picture
$(BUILD)/kidwelly_acq/reports/5_place_top.txt: $(BUILD)/kidwelly_acq/5_place.odb flow/scripts/report_place_top.tcl
	@echo "placement report: kidwelly_acq"
	@$(kidwelly_acq_ENV) $(call run,$(BUILD)/kidwelly_acq/logs/5_place_top.log,$(OPENROAD) flow/scripts/report_place_top.tcl)

# Targets by stage
.PHONY: abstract-tile floorplan-top pdn-top global-place-top place-top
abstract-tile: $(TILE_LEF) $(TILE_LIBS)
floorplan-top: $(BUILD)/kidwelly_acq/3_floorplan.odb
pdn-top: $(BUILD)/kidwelly_acq/4_pdn.odb
global-place-top: $(BUILD)/kidwelly_acq/5_1_global_place.odb
place-top: $(BUILD)/kidwelly_acq/5_place.odb $(BUILD)/kidwelly_acq/reports/5_place_top.txt
