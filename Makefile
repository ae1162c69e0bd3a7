# Kidwelly-ACQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Tool runs use six threads (THREADS), and the top's stages twelve: with make -j2 they
# run beside the tile's sign-off on three cores (flow/signoff.mk), and the
# top's detailed routes take most of the run. A level's results repeat exactly
# only at its thread count.
THREADS := 6
acq_tile_THREADS := $(THREADS)
kidwelly_acq_THREADS := 12

BUILD ?= build
LIB_DIR := $(BUILD)/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAMP := flow/scripts/stamp.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys
PYTHON_EXE ?= python3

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
$(1)_OPENROAD = openroad -no_init -no_splash -exit -threads $$($(1)_THREADS)

# Synthesis reads the design's top and files, not its bench settings
$$($(1)_DIR)/synth_design.json: FORCE
	@mkdir -p $$(@D)
	@jq -S '{top, files, inc}' $$(DESIGN_JSON_$(1)) > $$@

$$($(1)_DIR)/1_synth.stamp: $$($(1)_DIR)/synth_design.json $$($(1)_RTL) flow/scripts/synth.tcl $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp $(LIB_DIR)/.unpacked
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@echo "synth: $(1)"
	@$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" $$(call run,$$($(1)_DIR)/logs/1_synth.log,$(YOSYS) -c flow/scripts/synth.tcl)

$$($(1)_DIR)/2_scan.stamp: $$($(1)_DIR)/1_synth.v flow/scripts/scan_swap.tcl $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/2_scan.odb: $$($(1)_DIR)/2_scan.stamp
	@echo "scan: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/2_scan.log,$$($(1)_OPENROAD) flow/scripts/scan_swap.tcl)

$$($(1)_DIR)/3_floorplan.stamp: $$($(1)_DIR)/2_scan.odb flow/scripts/floorplan_$(2).tcl $$($(1)_FLOORPLAN_SCRIPTS) $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/3_floorplan.odb: $$($(1)_DIR)/3_floorplan.stamp
	@echo "floorplan: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/3_floorplan.log,$$($(1)_OPENROAD) flow/scripts/floorplan_$(2).tcl)

$$($(1)_DIR)/4_pdn.stamp: $$($(1)_DIR)/3_floorplan.odb flow/scripts/pdn_$(2).tcl $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/4_pdn.odb: $$($(1)_DIR)/4_pdn.stamp
	@echo "power grid: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/4_pdn.log,$$($(1)_OPENROAD) flow/scripts/pdn_$(2).tcl)

$$($(1)_DIR)/5_1_global_place.stamp: $$($(1)_DIR)/4_pdn.odb flow/scripts/global_place.tcl $$($(1)_PIN_SCRIPT) flow/scripts/timing_setup.tcl $$(SDC_$(1)) $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/5_1_global_place.odb: $$($(1)_DIR)/5_1_global_place.stamp
	@echo "global placement: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/5_1_global_place.log,$$($(1)_OPENROAD) flow/scripts/global_place.tcl)

$$($(1)_DIR)/5_2_scan_stitch.stamp: $$($(1)_DIR)/5_1_global_place.odb flow/scripts/scan_stitch.tcl flow/config/$(1).targets.tcl $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/5_2_scan_stitch.odb: $$($(1)_DIR)/5_2_scan_stitch.stamp
	@echo "scan stitch: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/5_2_scan_stitch.log,$$($(1)_OPENROAD) flow/scripts/scan_stitch.tcl)

$$($(1)_DIR)/5_place.stamp: $$($(1)_DIR)/5_2_scan_stitch.odb flow/scripts/place.tcl flow/scripts/report_stage.tcl flow/scripts/timing_setup.tcl $$(SDC_$(1)) $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/5_place.stamp
	@echo "placement: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/5_place.log,$$($(1)_OPENROAD) flow/scripts/place.tcl)

$(1)_ROUTE_CONFIG := $$($(1)_CONFIG) flow/config/$(1).route.tcl
$(1)_TIMING := flow/scripts/timing_setup.tcl flow/scripts/report_stage.tcl $$(SDC_$(1))

$$($(1)_DIR)/6_1_cts.stamp: $$($(1)_DIR)/5_place.odb flow/scripts/cts.tcl $$($(1)_CTS_SCRIPTS) $$($(1)_TIMING) $$($(1)_ROUTE_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/6_1_cts.odb: $$($(1)_DIR)/6_1_cts.stamp
	@echo "clock tree: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/6_1_cts.log,$$($(1)_OPENROAD) flow/scripts/cts.tcl)

$$($(1)_DIR)/6_2_global_route.stamp: $$($(1)_DIR)/6_1_cts.odb flow/scripts/global_route.tcl $$($(1)_TIMING) $$($(1)_ROUTE_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/6_2_global_route.odb: $$($(1)_DIR)/6_2_global_route.stamp
	@echo "global route: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/6_2_global_route.log,$$($(1)_OPENROAD) flow/scripts/global_route.tcl)

$$($(1)_DIR)/6_3_route.stamp: $$($(1)_DIR)/6_2_global_route.odb flow/scripts/detail_route.tcl $$($(1)_TIMING) $$($(1)_ROUTE_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/6_3_route.odb: $$($(1)_DIR)/6_3_route.stamp
	@echo "detailed route: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/6_3_route.log,$$($(1)_OPENROAD) flow/scripts/detail_route.tcl)

$$($(1)_DIR)/6_4_eco.stamp: $$($(1)_DIR)/6_3_route.odb $$($(1)_DIR)/6_3_route.spef $$($(1)_ECO_SCRIPTS) $$($(1)_TIMING) $$($(1)_ROUTE_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/6_4_eco.odb: $$($(1)_DIR)/6_4_eco.stamp
	@echo "clock balance on the routes: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/6_4_clock.log,$$($(1)_OPENROAD) flow/scripts/eco_clock.tcl)
	@echo "hold repair on the routes: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/6_4_eco.log,$$($(1)_OPENROAD) flow/scripts/eco.tcl)
	@for round in $$$$(seq $(ECO_ROUNDS)); do \
	  echo "slew and hold repair on the extracted routes, round $$$$round: $(1)"; \
	  $$($(1)_ENV) ECO_ROUND=$$$$round $$(call run,$$($(1)_DIR)/logs/6_4_eco_slew_$$$$round.log,$$($(1)_OPENROAD) flow/scripts/eco_slew.tcl); \
	  if grep -q '^eco slew: done' $$($(1)_DIR)/logs/6_4_eco_slew_$$$$round.log; then break; fi; \
	done
	@echo "setup recovery by threshold: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/6_4_eco_vt.log,$$($(1)_OPENROAD) flow/scripts/eco_vt.tcl)

$$($(1)_DIR)/6_final.stamp: $$($(1)_DIR)/6_4_eco.odb flow/scripts/final.tcl flow/config/fill.tcl $$($(1)_TIMING) $$($(1)_ROUTE_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.stamp
	@echo "final: $(1)"
	@$$($(1)_ENV) $$(call run,$$($(1)_DIR)/logs/6_final.log,$$($(1)_OPENROAD) flow/scripts/final.tcl)

$$($(1)_DIR)/6_final.spef $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.sdc: $$($(1)_DIR)/6_final.odb ;

$$($(1)_DIR)/6_3_route.spef: $$($(1)_DIR)/6_3_route.odb ;

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/scripts/stream_gds.py $$($(1)_GDS)
	@echo "stream: $(1)"
	@$$($(1)_ENV) GDS_FILES="$$($(1)_GDS)" GDS_ALLOW_EMPTY="$$($(1)_GDS_ALLOW_EMPTY)" $$(call run,$$($(1)_DIR)/logs/6_gds.log,$(PYTHON_EXE) flow/scripts/stream_gds.py)
endef

# Cell layouts
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Rounds of slew and hold repair on the extracted routes (eco_slew.tcl), each
# routed and extracted, at most
ECO_ROUNDS := 3

# Scripts of each level's routed ECO
# The tile runs eco_clock.tcl too, which ends at once there (no clock balance on
# the routes), so it and its procedures are inputs of the top's ECO only.
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_vt.tcl flow/scripts/eco_procs.tcl
acq_tile_ECO_SCRIPTS := $(ECO_SCRIPTS)
kidwelly_acq_ECO_SCRIPTS := flow/scripts/eco_clock.tcl flow/scripts/clock_balance_procs.tcl flow/scripts/clock_top_procs.tcl $(ECO_SCRIPTS)

# Tile
acq_tile_CTS_SCRIPTS := flow/scripts/cts_balance.tcl flow/scripts/clock_balance_procs.tcl
acq_tile_GDS := $(CELL_GDS)
acq_tile_PIN_SCRIPT := flow/scripts/pins_tile.tcl
acq_tile_FLOORPLAN_SCRIPTS := flow/scripts/bit_slices.tcl $(acq_tile_PIN_SCRIPT)
$(eval $(call level_stages,acq_tile,tile))

# Top
# Port registers' clock latency of each level at each corner
# The top's tree taps each tile by the tile's.
define level_latency
$(BUILD)/$(1)/clock_latency_%.tcl: $(BUILD)/$(1)/6_final.odb flow/scripts/clock_latency.tcl
	@echo "clock latency: $(1) $$*"
	@$$($(1)_ENV) CORNER=$$* CLOCK_PORT=clk_core $$(call run,$(BUILD)/$(1)/logs/clock_latency_$$*.log,$(OPENROAD) flow/scripts/clock_latency.tcl)
endef
$(eval $(call level_latency,acq_tile))
$(eval $(call level_latency,kidwelly_acq))
TILE_LATENCY := $(foreach corner,SS TT FF,$(BUILD)/acq_tile/clock_latency_$(corner).tcl)
TOP_LATENCY := $(foreach corner,SS TT FF,$(BUILD)/kidwelly_acq/clock_latency_$(corner).tcl)
kidwelly_acq_CTS_SCRIPTS := flow/scripts/cts_macros_detach.tcl flow/scripts/cts_macros_attach.tcl \
  flow/scripts/cts_balance.tcl flow/scripts/clock_balance_procs.tcl flow/scripts/cts_gate_taps.tcl flow/scripts/cts_tile_tree.tcl flow/scripts/cts_top_before.tcl flow/scripts/cts_top_after.tcl \
  flow/scripts/cts_leaf_split.tcl flow/scripts/clock_top_procs.tcl \
  $(TILE_LATENCY)
kidwelly_acq_GDS := $(CELL_GDS) $(BUILD)/acq_tile/6_final.gds
# The kit's SRAMs come with an abstract and no layout
kidwelly_acq_GDS_ALLOW_EMPTY := fakeram7_.*
$(eval $(call level_stages,kidwelly_acq,top))

# Targets by stage
.PHONY: synth-tile scan-tile floorplan-tile pdn-tile global-place-tile place-tile stitch-tile cts-tile
.PHONY: global-route-tile route-tile final-tile synth-top scan-top ci-place
synth-tile: $(BUILD)/acq_tile/1_synth.v
scan-tile: $(BUILD)/acq_tile/2_scan.odb
floorplan-tile: $(BUILD)/acq_tile/3_floorplan.odb
pdn-tile: $(BUILD)/acq_tile/4_pdn.odb
global-place-tile: $(BUILD)/acq_tile/5_1_global_place.odb
place-tile: $(BUILD)/acq_tile/5_place.odb
stitch-tile: $(BUILD)/acq_tile/5_2_scan_stitch.odb
cts-tile: $(BUILD)/acq_tile/6_1_cts.odb
global-route-tile: $(BUILD)/acq_tile/6_2_global_route.odb
route-tile: $(BUILD)/acq_tile/6_3_route.odb
final-tile: $(BUILD)/acq_tile/6_final.odb $(BUILD)/acq_tile/6_final.gds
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

# Hand-off views of both levels
-include flow/views.mk

# Continuous integration
-include flow/ci.mk

# Sign-off and the project's own checks
-include flow/signoff.mk
-include flow/checks.mk
