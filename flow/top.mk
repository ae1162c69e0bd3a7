# Top-level stages and tile abstract

# Abstract and timing views of a level, from its routed database
ABSTRACT_SOURCE ?= 6_final
VIEW_CORNERS := ss tt ff

define level_views
$(1)_LEF := $(BUILD)/$(1)/$(1).lef
$(1)_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
$(1)_VIEW_ENV = $$($(1)_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)

$(BUILD)/$(1)/abstract_lef.stamp: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/scripts/abstract_lef.tcl $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_LEF): $(BUILD)/$(1)/abstract_lef.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "abstract: $(1)"
	@$$($(1)_VIEW_ENV) $$(call run,$(BUILD)/$(1)/logs/abstract_lef.log,$(OPENROAD) flow/scripts/abstract_lef.tcl)

$(BUILD)/$(1)/abstract_liberty.stamp: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb $(BUILD)/$(1)/6_final.spef flow/scripts/abstract_liberty.tcl flow/config/$(1).views.tcl $$(SDC_$(1)) $$($(1)_CONFIG) $(LIB_DIR)/.unpacked FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

# One session a corner
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/abstract_liberty.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "timing view: $(1) $$*"
	@$$($(1)_VIEW_ENV) CORNER=$$* TIMING_VIEW=1 $$(call run,$(BUILD)/$(1)/logs/abstract_$$*.log,$(OPENROAD) flow/scripts/abstract_liberty.tcl)
endef
$(eval $(call level_views,acq_tile))
$(eval $(call level_views,kidwelly_acq))
TILE_LEF := $(acq_tile_LEF)
# The abstract for routing at the top, written beside the tile's abstract
TILE_ROUTE_LEF := $(BUILD)/acq_tile/acq_tile_route.lef
$(TILE_ROUTE_LEF): $(TILE_LEF) ;
TILE_LIBS := $(acq_tile_LIBS)

# Top stages that read the tile's views or the pin script
$(BUILD)/kidwelly_acq/2_scan.stamp: $(TILE_LEF) $(TILE_ROUTE_LEF) $(TILE_LIBS)
$(BUILD)/kidwelly_acq/3_floorplan.stamp: flow/scripts/pins_top.tcl
$(BUILD)/kidwelly_acq/5_1_global_place.stamp: flow/scripts/pins_top.tcl $(TILE_LIBS)
$(BUILD)/kidwelly_acq/5_place.stamp: $(TILE_LIBS) flow/scripts/scan_feeds.tcl

# Placement report of the top's own area, and its picture
$(BUILD)/kidwelly_acq/reports/5_place_top.txt: $(BUILD)/kidwelly_acq/5_place.odb flow/scripts/report_place_top.tcl
	@echo "placement report: kidwelly_acq"
	@$(kidwelly_acq_ENV) $(call run,$(BUILD)/kidwelly_acq/logs/5_place_top.log,$(OPENROAD) flow/scripts/report_place_top.tcl)

# Targets by stage
.PHONY: abstract-tile floorplan-top pdn-top global-place-top place-top stitch-top cts-top
.PHONY: global-route-top route-top final-top
abstract-tile: $(TILE_LEF) $(TILE_LIBS)
floorplan-top: $(BUILD)/kidwelly_acq/3_floorplan.odb
pdn-top: $(BUILD)/kidwelly_acq/4_pdn.odb
global-place-top: $(BUILD)/kidwelly_acq/5_1_global_place.odb
place-top: $(BUILD)/kidwelly_acq/5_place.odb $(BUILD)/kidwelly_acq/reports/5_place_top.txt
stitch-top: $(BUILD)/kidwelly_acq/5_2_scan_stitch.odb
cts-top: $(BUILD)/kidwelly_acq/6_1_cts.odb
global-route-top: $(BUILD)/kidwelly_acq/6_2_global_route.odb
route-top: $(BUILD)/kidwelly_acq/6_3_route.odb
final-top: $(BUILD)/kidwelly_acq/6_final.odb $(BUILD)/kidwelly_acq/6_final.gds

# The clock balance on the routes measures the top against the tiles' port registers
$(BUILD)/kidwelly_acq/6_4_eco.stamp: $(TILE_LATENCY)
