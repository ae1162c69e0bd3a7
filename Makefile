# Kidwelly-ACQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Tool runs use six threads, never more
THREADS := 6

BUILD ?= build
LIB_DIR := $(BUILD)/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAMP := flow/scripts/stamp.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys

# Run a tool into its log, and show the end of the log if it fails
run = $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

export FLOW_HOME BUILD LIB_DIR THREADS
export QT_QPA_PLATFORM := offscreen

DESIGN_JSON_acq_tile ?= designs/acq_tile.json
DESIGN_JSON_kidwelly_acq ?= design.json
SDC_acq_tile ?= constraints/acq_tile.sdc
SDC_kidwelly_acq ?= constraints/kidwelly_acq.sdc

.PHONY: FORCE

# Unpacked Liberty
$(LIB_DIR)/.unpacked:
	@mkdir -p $(LIB_DIR)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_{SS,FF,TT}_nldm_2*.lib*; do \
	  [[ $$lib == *SIMPLE*250407* ]] && continue; \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then gunzip -c $$lib > $(LIB_DIR)/$$name; else cp $$lib $(LIB_DIR)/$$name; fi; \
	done
	@touch $@

# Stages of one level
# $(1) is the level, $(2) its floorplan and grid scripts' suffix
define level_stages
$(1)_DIR := $(BUILD)/$(1)
$(1)_RTL = $$(if $$(wildcard $$(DESIGN_JSON_$(1))),$$(shell jq -r '.files[]' $$(DESIGN_JSON_$(1))))
$(1)_CONFIG := flow/config/platform.tcl flow/config/$(1).tcl
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) SDC_FILE=$$(SDC_$(1))

$$($(1)_DIR)/1_synth.stamp: $$(DESIGN_JSON_$(1)) $$($(1)_RTL) flow/scripts/synth.tcl $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp $(LIB_DIR)/.unpacked
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@echo "synth: $(1)"
	@$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" $$(call run,$$($(1)_DIR)/logs/1_synth.log,$(YOSYS) -c flow/scripts/synth.tcl)

$$($(1)_DIR)/2_scan.stamp: $$($(1)_DIR)/1_synth.v flow/scripts/scan_swap.tcl $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/2_scan.odb: $$($(1)_DIR)/2_scan.stamp
	@echo "scan: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/2_scan.log,$(OPENROAD) flow/scripts/scan_swap.tcl)

$$($(1)_DIR)/3_floorplan.stamp: $$($(1)_DIR)/2_scan.odb flow/scripts/floorplan_$(2).tcl $$($(1)_FLOORPLAN_SCRIPTS) $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/3_floorplan.odb: $$($(1)_DIR)/3_floorplan.stamp
	@echo "floorplan: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/3_floorplan.log,$(OPENROAD) flow/scripts/floorplan_$(2).tcl)

$$($(1)_DIR)/4_pdn.stamp: $$($(1)_DIR)/3_floorplan.odb flow/scripts/pdn_$(2).tcl $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/4_pdn.odb: $$($(1)_DIR)/4_pdn.stamp
	@echo "power grid: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/4_pdn.log,$(OPENROAD) flow/scripts/pdn_$(2).tcl)

$$($(1)_DIR)/5_1_global_place.stamp: $$($(1)_DIR)/4_pdn.odb flow/scripts/global_place.tcl $$($(1)_PIN_SCRIPT) flow/scripts/timing_setup.tcl $$(SDC_$(1)) $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/5_1_global_place.odb: $$($(1)_DIR)/5_1_global_place.stamp
	@echo "global placement: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/5_1_global_place.log,$(OPENROAD) flow/scripts/global_place.tcl)

$$($(1)_DIR)/5_place.stamp: $$($(1)_DIR)/5_1_global_place.odb flow/scripts/place.tcl flow/scripts/timing_setup.tcl $$(SDC_$(1)) $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/5_place.stamp
	@echo "placement: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/5_place.log,$(OPENROAD) flow/scripts/place.tcl)
endef

# Tile
acq_tile_PIN_SCRIPT := flow/scripts/pins_tile.tcl
acq_tile_FLOORPLAN_SCRIPTS := flow/scripts/bit_slices.tcl $(acq_tile_PIN_SCRIPT)
$(eval $(call level_stages,acq_tile,tile))

# Top
$(eval $(call level_stages,kidwelly_acq,top))

# Targets by stage
.PHONY: synth-tile scan-tile floorplan-tile pdn-tile global-place-tile place-tile synth-top scan-top ci-place
synth-tile: $(BUILD)/acq_tile/1_synth.v
scan-tile: $(BUILD)/acq_tile/2_scan.odb
floorplan-tile: $(BUILD)/acq_tile/3_floorplan.odb
pdn-tile: $(BUILD)/acq_tile/4_pdn.odb
global-place-tile: $(BUILD)/acq_tile/5_1_global_place.odb
place-tile: $(BUILD)/acq_tile/5_place.odb
synth-top: $(BUILD)/kidwelly_acq/1_synth.v
scan-top: $(BUILD)/kidwelly_acq/2_scan.odb

# Continuous integration: the tile through global placement, with its checks
ci-place: global-place-tile

.PHONY: clean-tile clean-top
clean-tile:
	rm -rf $(BUILD)/acq_tile
clean-top:
	rm -rf $(BUILD)/kidwelly_acq

# Top level after synthesis
-include flow/top.mk

# Continuous integration
-include flow/ci.mk
