# Hand-off views

VIEWS_DIR := $(BUILD)/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_MODES := func shift
VIEW_CHECK_CORNER := ss
VIEW_THREADS := 2
VIEW_OPENROAD := openroad -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_STA := sta -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_KLAYOUT := klayout -b -r
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
RUN ?=

# Checkout and run named in the manifests
# Rewritten only when the commit, the tree's changes or the run name change.
$(VIEW_WORK)/source.txt: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD 2>/dev/null && git status --porcelain; echo "run $(RUN)"; } > $@.new || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy a view when its source's content changes
# $(1) is the view, $(2) its source, $(3) the stamp
define view_copy
$(3): $(2) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1): $(3)
	@mkdir -p $$(@D)
	@echo "views: copy $$(notdir $$@)"
	@cp $(2) $$@
endef

# Views of one level
# $(1) is the level, $(2) the hardened blocks placed in it, $(3) the SRAMs in it
define level_handoff
$(1)_VIEW_DIR := $(VIEWS_DIR)/$(1)
$(1)_VIEW_WORK := $(VIEW_WORK)/$(1)
$(1)_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc)
$(1)_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib)
$(1)_VIEW_FILES := $(1).gds $(1).lef $(1).v $(1).spef $$($(1)_VIEW_SDCS) $$($(1)_VIEW_LIBS)
$(1)_VIEW_REPORTS := load_gds.txt load_lef.txt load_liberty.txt $(foreach mode,$(VIEW_MODES),load_sta_$(mode).txt)
$(1)_BLOCK_VIEWS := $(addprefix $(VIEWS_DIR)/,$(2))
$(1)_BLOCK_GDS := $(foreach block,$(2),$(VIEWS_DIR)/$(block)/$(block).gds $(VIEWS_DIR)/$(block)/$(block).lef)
$(1)_BLOCK_LIBS := $(foreach block,$(2),$(VIEWS_DIR)/$(block)/$(block)_$(VIEW_CHECK_CORNER).lib)
$(1)_HANDOFF_ENV = $$($(1)_ENV) VIEW_DIR=$$($(1)_VIEW_DIR) BLOCK_VIEWS="$$($(1)_BLOCK_VIEWS)"

# Copy the layout, abstract, netlist, parasitics and timing views
$(eval $(call view_copy,$(VIEWS_DIR)/$(1)/$(1).gds,$(BUILD)/$(1)/6_final.gds,$(VIEW_WORK)/$(1)/gds.stamp))
$(eval $(call view_copy,$(VIEWS_DIR)/$(1)/$(1).lef,$($(1)_LEF),$(VIEW_WORK)/$(1)/lef.stamp))
$(eval $(call view_copy,$(VIEWS_DIR)/$(1)/$(1).v,$(BUILD)/$(1)/6_final.v,$(VIEW_WORK)/$(1)/netlist.stamp))
$(eval $(call view_copy,$(VIEWS_DIR)/$(1)/$(1).spef,$(BUILD)/$(1)/6_final.spef,$(VIEW_WORK)/$(1)/spef.stamp))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib,$(BUILD)/$(1)/$(1)_$(corner).lib,$(VIEW_WORK)/$(1)/lib_$(corner).stamp)))

# Write the constraints of each mode, resolved on the routed tree
$$($(1)_VIEW_WORK)/sdc.stamp: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $$(SDC_$(1)) flow/scripts/views_sdc.tcl \
  $$($(1)_CONFIG) $(LIB_DIR)/.unpacked $(foreach block,$(2),$$($(block)_LIBS)) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_VIEW_DIR)/$(1).%.sdc: $$($(1)_VIEW_WORK)/sdc.stamp
	@mkdir -p $$(@D)
	@echo "views: $(1) constraints, mode $$*"
	@$$($(1)_HANDOFF_ENV) SIGNOFF_MODE=$$* VIEW_SDC=$$@ \
	  $$(call run,$$($(1)_VIEW_WORK)/sdc_$$*.log,$(VIEW_OPENROAD) flow/scripts/views_sdc.tcl)

# Read the abstract in OpenROAD, against the routed database
$$($(1)_VIEW_WORK)/load_lef.stamp: $$($(1)_VIEW_DIR)/$(1).lef $(BUILD)/$(1)/6_final.odb flow/scripts/views_lef.tcl \
  $$($(1)_CONFIG) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_VIEW_WORK)/load_lef.txt: $$($(1)_VIEW_WORK)/load_lef.stamp
	@echo "views: load $(1).lef"
	@rm -f $$@
	@$$($(1)_HANDOFF_ENV) VIEW_REPORT=$$@ $$(call run,$$($(1)_VIEW_WORK)/load_lef.log,$(VIEW_OPENROAD) flow/scripts/views_lef.tcl)
	@cat $$@

# Open the layout in KLayout, with the blocks' own layouts beside it
$$($(1)_VIEW_WORK)/load_gds.stamp: $$($(1)_VIEW_DIR)/$(1).gds $$($(1)_VIEW_DIR)/$(1).lef $$($(1)_BLOCK_GDS) \
  flow/scripts/views_gds.py FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_VIEW_WORK)/load_gds.txt: $$($(1)_VIEW_WORK)/load_gds.stamp
	@echo "views: load $(1).gds"
	@rm -f $$@
	@$$($(1)_HANDOFF_ENV) VIEW_REPORT=$$@ GDS_ALLOW_EMPTY="$$($(1)_GDS_ALLOW_EMPTY)" \
	  $$(call run,$$($(1)_VIEW_WORK)/load_gds.log,$(VIEW_KLAYOUT) flow/scripts/views_gds.py)
	@cat $$@

# Read the timing views of every corner in OpenSTA
$$($(1)_VIEW_WORK)/load_liberty.stamp: $$(addprefix $$($(1)_VIEW_DIR)/,$$($(1)_VIEW_LIBS) $(1).v) \
  flow/scripts/views_liberty.tcl $$($(1)_CONFIG) $(LIB_DIR)/.unpacked FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_VIEW_WORK)/load_liberty.txt: $$($(1)_VIEW_WORK)/load_liberty.stamp
	@echo "views: load $(1) Liberty"
	@rm -f $$@
	@$$($(1)_HANDOFF_ENV) VIEW_REPORT=$$@ $$(call run,$$($(1)_VIEW_WORK)/load_liberty.log,$(VIEW_STA) flow/scripts/views_liberty.tcl)
	@cat $$@

# Link the netlist in OpenSTA, read its parasitics and each mode's constraints
$$($(1)_VIEW_WORK)/load_sta.stamp: $$(addprefix $$($(1)_VIEW_DIR)/,$(1).v $(1).spef $$($(1)_VIEW_SDCS)) \
  $$($(1)_BLOCK_LIBS) flow/scripts/views_sta.tcl $$($(1)_CONFIG) $(LIB_DIR)/.unpacked FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$$($(1)_VIEW_WORK)/load_sta_%.txt: $$($(1)_VIEW_WORK)/load_sta.stamp
	@echo "views: load $(1).v, $(1).spef and $(1).$$*.sdc"
	@rm -f $$@
	@$$($(1)_HANDOFF_ENV) VIEW_REPORT=$$@ SIGNOFF_MODE=$$* CORNER=$(VIEW_CHECK_CORNER) \
	  $$(call run,$$($(1)_VIEW_WORK)/load_sta_$$*.log,$(VIEW_STA) flow/scripts/views_sta.tcl)
	@cat $$@

# List every view with its size and checksum, the checkout and the run
$$($(1)_VIEW_DIR)/MANIFEST: $$(addprefix $$($(1)_VIEW_DIR)/,$$($(1)_VIEW_FILES)) \
  $$(addprefix $$($(1)_VIEW_WORK)/,$$($(1)_VIEW_REPORTS)) $(VIEW_WORK)/source.txt flow/scripts/views_manifest.py
	@echo "views: manifest $(1)"
	@$$($(1)_HANDOFF_ENV) VIEW_WORK=$$($(1)_VIEW_WORK) RUN="$(RUN)" VIEW_FILES="$$($(1)_VIEW_FILES)" \
	  VIEW_REPORTS="$$($(1)_VIEW_REPORTS)" VIEW_CORNERS="$(VIEW_CORNERS)" RCX_RULES=$(RCX_RULES) \
	  TYPICAL_ONLY="$(3)" VIEW_ESTIMATES="$$(if $(3),$$($(1)_VIEW_LIBS))" $(PYTHON_EXE) flow/scripts/views_manifest.py
endef

$(eval $(call level_handoff,acq_tile,,))
$(eval $(call level_handoff,kidwelly_acq,acq_tile,fakeram7_64x256 fakeram7_128x64))

# Targets
.PHONY: views views-tile views-top
views-tile: $(acq_tile_VIEW_DIR)/MANIFEST
views-top: $(kidwelly_acq_VIEW_DIR)/MANIFEST
views: views-tile views-top
