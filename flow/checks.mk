# Project checks beside sign-off

# The checks read what the flow has built and never start a flow stage, so a
# missing or stale input makes them fail instead of starting hours of work.
CHECK_THREADS := 2
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_DIR := $(BUILD)/checks
CHECK_LIBERTY := $(LIB_DIR)/asap7sc7p5t_*_TT_*.lib
CHECK_CORNERS ?= ss tt ff
CHECK_MODES ?= func shift
SLVT_LIMIT := 28

# Inputs of each level
CHECK_LEVELS := acq_tile kidwelly_acq
$(foreach level,$(CHECK_LEVELS), \
  $(eval CHECK_SYNTH_$(level) ?= $(BUILD)/$(level)/1_synth.v) \
  $(eval CHECK_FLOORPLAN_$(level) ?= $(BUILD)/$(level)/3_floorplan.odb) \
  $(eval CHECK_NETLIST_$(level) ?= $(BUILD)/$(level)/6_final.v) \
  $(eval CHECK_DB_$(level) ?= $(BUILD)/$(level)/6_final.odb) \
  $(eval CHECK_SPEF_$(level) ?= $(BUILD)/$(level)/6_final.spef) \
  $(eval CHECK_SDC_$(level) ?= $(SDC_$(level))))

# Netlists and models of each level's simulations, the top with the tile inside
CHECK_MODELS_acq_tile := flow/checks/clock_gate_model.v
CHECK_MODELS_kidwelly_acq := flow/checks/clock_gate_model.v tb/fakeram7_64x256.sv tb/fakeram7_128x64.sv
CHECK_SYNTHS_acq_tile = $(CHECK_SYNTH_acq_tile)
CHECK_SYNTHS_kidwelly_acq = $(CHECK_SYNTH_kidwelly_acq) $(CHECK_SYNTH_acq_tile)
CHECK_NETLISTS_acq_tile = $(CHECK_NETLIST_acq_tile)
CHECK_NETLISTS_kidwelly_acq = $(CHECK_NETLIST_kidwelly_acq) $(CHECK_NETLIST_acq_tile)

# Clocks, resets at the minimum lengths of the interface specification, the outputs
# whose value after reset is specified, and 600 ns of simulation after the resets
# The tile gets the top's core reset length, because its reset is the top's, staged.
FOUR_STATE_acq_tile := --clock clk_core=1.0 --reset rst_core_n=clk_core --cycles 600 \
  --output rep_valid=clk_core --output rep_kind=clk_core --output rep_data=clk_core
FOUR_STATE_kidwelly_acq := --clock clk_core=1.0 --clock clk_cfg=4.0 \
  --reset rst_core_n=clk_core --reset rst_cfg_n=clk_cfg --cycles 150 \
  --output res_valid=clk_core --output res_data=clk_core --output reg_ack=clk_cfg --output reg_rdata=clk_cfg
SCAN_CLOCKS_acq_tile := clk_core
SCAN_CLOCKS_kidwelly_acq := clk_core clk_cfg

# The floorplan targets: the tile's utilization before placement, the top's channels and outline when final
FLOORPLAN_CHECK_DB_acq_tile = $(CHECK_FLOORPLAN_acq_tile)
FLOORPLAN_CHECK_DB_kidwelly_acq = $(CHECK_DB_kidwelly_acq)

CHECKS_acq_tile := four_state scan_shift chains bit_slice slvt clock_slew floorplan
CHECKS_kidwelly_acq := four_state scan_shift chains slvt clock_slew floorplan

# Checks of one level
define level_checks
.PHONY: checks-$(1) $(foreach check,$(CHECKS_$(1)),check-$(check)-$(1))

check-four_state-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	$(CHECK_PYTHON) flow/checks/four_state.py --level $(1) $$(addprefix --netlist ,$$(CHECK_SYNTHS_$(1))) \
	  --liberty '$(CHECK_LIBERTY)' $(addprefix --model ,$(CHECK_MODELS_$(1))) $(FOUR_STATE_$(1)) \
	  --specification doc/interface.rst --work $(CHECKS_DIR)/$(1)/four_state 2>&1 | tee $(CHECKS_DIR)/$(1)/four_state.log

check-scan_shift-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	$(CHECK_PYTHON) flow/checks/scan_shift.py --level $(1) $$(addprefix --netlist ,$$(CHECK_NETLISTS_$(1))) \
	  --liberty '$(CHECK_LIBERTY)' $(addprefix --model ,$(CHECK_MODELS_$(1))) $(addprefix --clock ,$(SCAN_CLOCKS_$(1))) \
	  --work $(CHECKS_DIR)/$(1)/scan_shift 2>&1 | tee $(CHECKS_DIR)/$(1)/scan_shift.log

check-chains-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	LEVEL=$(1) CHECK_DB=$$(CHECK_DB_$(1)) $(CHECK_OPENROAD) flow/checks/chains.tcl 2>&1 | tee $(CHECKS_DIR)/$(1)/chains.log

check-bit_slice-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	CHECK_DB=$$(CHECK_DB_$(1)) FLOORPLAN_DB=$$(CHECK_FLOORPLAN_$(1)) $(CHECK_OPENROAD) flow/checks/bit_slice.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/$(1)/bit_slice.log

check-slvt-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	CHECK_DB=$$(CHECK_DB_$(1)) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) flow/checks/slvt.tcl 2>&1 | tee $(CHECKS_DIR)/$(1)/slvt.log

# One session a corner and mode, all of them run before the verdict
check-clock_slew-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)/clock_slew
	@failed=0; runs=0; \
	for corner in $$(CHECK_CORNERS); do \
	  for mode in $$(CHECK_MODES); do \
	    runs=$$$$((runs + 1)); \
	    log=$(CHECKS_DIR)/$(1)/clock_slew/$$$${corner}_$$$${mode}.log; \
	    LEVEL=$(1) CORNER=$$$$corner SIGNOFF_MODE=$$$$mode NETLIST=$$(CHECK_NETLIST_$(1)) SPEF=$$(CHECK_SPEF_$(1)) \
	      SDC_FILE=$$(CHECK_SDC_$(1)) WORK_DIR=$(CHECKS_DIR)/$(1)/clock_slew \
	      $(CHECK_OPENROAD) flow/checks/clock_slew.tcl > $$$$log 2>&1 || failed=$$$$((failed + 1)); \
	    grep -E '^(check )?clock_slew:' $$$$log || tail -n 5 $$$$log; \
	  done; \
	done; \
	if [ $$$$failed -gt 0 ]; then echo "check clock_slew: FAIL $(1), $$$$failed of $$$$runs corners and modes"; exit 1; fi; \
	echo "check clock_slew: PASS $(1), $$$$runs corners and modes"

check-floorplan-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	LEVEL=$(1) CHECK_DB=$$(FLOORPLAN_CHECK_DB_$(1)) $(CHECK_OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/$(1)/floorplan.log

# Run every check of the level, and fail at the end if any failed
checks-$(1):
	@passed=0; failed=""; \
	for check in $(CHECKS_$(1)); do \
	  if $$(MAKE) --no-print-directory check-$$$$check-$(1); then passed=$$$$((passed + 1)); else failed="$$$$failed $$$$check"; fi; \
	done; \
	echo "checks: $$$$passed passed, $$$$(echo $$$$failed | wc -w) failed"; \
	if [ -n "$$$$failed" ]; then echo "checks $(1): failed:$$$$failed"; exit 1; fi
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call level_checks,$(level))))

# Self-test: each check must fail on one doctored input
SELFTEST_DIR := $(CHECKS_DIR)/selftest
DOCTOR = LEVEL=$(1) FAULT=$(2) SOURCE_DB=$(3) TARGET_DB=$(4) $(CHECK_OPENROAD) flow/checks/doctor_db.tcl \
  > $(4).log 2>&1 || { tail -n 5 $(4).log; exit 1; }

# Run one check on its bad input; $(1) is the target, $(2) the text that names the fault, $(3) the overrides
expect_failure = \
  if $(MAKE) --no-print-directory $(1) $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
    echo "selftest: $(1) passed a bad input"; failed=$$((failed + 1)); \
  elif grep -q "$(2)" $(SELFTEST_DIR)/$(1).log; then \
    echo "selftest: $(1) failed as it should: $$(grep -m 1 "$(2)" $(SELFTEST_DIR)/$(1).log)"; passed=$$((passed + 1)); \
  else \
    echo "selftest: $(1) failed without printing '$(2)'"; tail -n 5 $(SELFTEST_DIR)/$(1).log; failed=$$((failed + 1)); \
  fi

.PHONY: checks-selftest
checks-selftest:
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)

	@# Tile netlists that ignore the reset and hold one scan enable low
	@sed "s/\.D(rst_core_n)/.D(1'b1)/" $(CHECK_SYNTH_acq_tile) > $(SELFTEST_DIR)/no_reset.v
	@! cmp -s $(CHECK_SYNTH_acq_tile) $(SELFTEST_DIR)/no_reset.v || { echo "selftest: no reset input found to cut"; exit 1; }
	@sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(CHECK_NETLIST_acq_tile) > $(SELFTEST_DIR)/scan_enable_low.v
	@! cmp -s $(CHECK_NETLIST_acq_tile) $(SELFTEST_DIR)/scan_enable_low.v || { echo "selftest: no scan enable found to tie"; exit 1; }

	@# Tile constraints with a clock-path limit that no tree meets
	@cp $(CHECK_SDC_acq_tile) $(SELFTEST_DIR)/tight_clock_slew.sdc
	@echo "set_max_transition -clock_path 1 [all_clocks]" >> $(SELFTEST_DIR)/tight_clock_slew.sdc

	@# Top constraints with a core clock period that no path meets
	@sed "s/-period \$$core_period \[get_ports clk_core\]/-period 100 [get_ports clk_core]/" $(SDC_kidwelly_acq) \
	  > $(SELFTEST_DIR)/short_period.sdc
	@! cmp -s $(SDC_kidwelly_acq) $(SELFTEST_DIR)/short_period.sdc || { echo "selftest: no clk_core period found to shorten"; exit 1; }

	@# Databases with one fault each
	@$(call DOCTOR,acq_tile,chain_skip,$(CHECK_DB_acq_tile),$(SELFTEST_DIR)/chain_skip.odb)
	@$(call DOCTOR,acq_tile,slice_move,$(CHECK_DB_acq_tile),$(SELFTEST_DIR)/slice_move.odb)
	@$(call DOCTOR,acq_tile,slvt_swap,$(CHECK_DB_acq_tile),$(SELFTEST_DIR)/slvt_swap.odb)
	@$(call DOCTOR,acq_tile,crowd,$(CHECK_FLOORPLAN_acq_tile),$(SELFTEST_DIR)/crowd.odb)
	@# The tiles are placed in the floorplan, so the top's floorplan serves for the channels
	@$(call DOCTOR,kidwelly_acq,channel_widen,$(CHECK_FLOORPLAN_kidwelly_acq),$(SELFTEST_DIR)/channel_widen.odb)
	@echo "selftest: doctored inputs in $(SELFTEST_DIR)"

	@passed=0; failed=0; \
	$(call expect_failure,check-four_state-acq_tile,hold x or z,CHECK_SYNTH_acq_tile=$(SELFTEST_DIR)/no_reset.v); \
	$(call expect_failure,check-scan_shift-acq_tile,lose or invert bits,CHECK_NETLIST_acq_tile=$(SELFTEST_DIR)/scan_enable_low.v); \
	$(call expect_failure,check-chains-acq_tile,sit on no chain,CHECK_DB_acq_tile=$(SELFTEST_DIR)/chain_skip.odb); \
	$(call expect_failure,check-bit_slice-acq_tile,from their sites,CHECK_DB_acq_tile=$(SELFTEST_DIR)/slice_move.odb); \
	$(call expect_failure,check-slvt-acq_tile,check slvt: FAIL SLVT cells are,CHECK_DB_acq_tile=$(SELFTEST_DIR)/slvt_swap.odb); \
	$(call expect_failure,check-clock_slew-acq_tile,clock pins over the limit,CHECK_SDC_acq_tile=$(SELFTEST_DIR)/tight_clock_slew.sdc CHECK_CORNERS=tt CHECK_MODES=func); \
	$(call expect_failure,check-floorplan-acq_tile,check_floorplan: FAIL utilization,CHECK_FLOORPLAN_acq_tile=$(SELFTEST_DIR)/crowd.odb); \
	$(call expect_failure,check-floorplan-kidwelly_acq,check_floorplan: FAIL channels,CHECK_DB_kidwelly_acq=$(SELFTEST_DIR)/channel_widen.odb); \
	$(call expect_failure,check-flat_timing,flat timing: FAIL mode,FLAT_SDC=$(SELFTEST_DIR)/short_period.sdc FLAT_MODES=func FLAT_CORNERS=TT FLAT_DIR=$(SELFTEST_DIR)/flat); \
	echo "selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
