# Kidwelly-ACQ top constraints

# Select the mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "kidwelly_acq.sdc: unknown mode $mode"
}

# clk_core
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
set cfg_period [expr {$mode eq "shift" ? 10000 : 4000}]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Clock-path slew at every corner
# Sign-off holds clock pins to 60 ps at typical, so 80 ps at the slow corner
# keeps the tree close to that.
set_max_transition -clock_path 80 [all_clocks]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% each way, because the kit gives them a typical
# view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Derate the tiles' clock to output beyond the rest. Their timing views give
# it from the tiles' latest path alone: against the tiles' own timing with
# its derates, the earliest path of an output came down to 0.870 of the
# view's value at SS and 0.878 at FF, and the latest up to 1.0525 (r26's
# tile, views at their slew budgets). In flat timing no cell of that name is
# read, and the tiles' cells take the derates above.
set_timing_derate -early 0.87 -cell_delay [get_lib_cells */acq_tile]
set_timing_derate -late 1.06 -cell_delay [get_lib_cells */acq_tile]

# Drivers and loads
# Leave the drivers out while the flow writes timing views, because
# write_timing_model adds the clock port's driver to every arc.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW) eq "1"}]
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Scan enable in the functional mode
if {$mode eq "func"} {
    # Hold scan_en low in the functional mode only. The flow leaves it free,
    # because an ICG whose test enable is held high passes no clock edge in
    # OpenSTA, and the flow would then repair no hold on the chains behind it.
    set_case_analysis 0 [get_ports scan_en]
}

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Equalizer tap
set tap [get_ports {tap_valid tap_data[*]}]
set tap_budget [expr {$mode eq "shift" ? 0.4 * $core_period : 650}]
set_input_delay {*}$core_outside -max $tap_budget $tap
set_input_delay {*}$core_outside -min 0 $tap

# Result to carrier recovery
set result [get_ports {res_valid res_data[*]}]
set result_budget [expr {$mode eq "shift" ? 0.4 * $core_period : 650}]
set_output_delay {*}$core_outside -max $result_budget $result
set_output_delay {*}$core_outside -min 0 $result

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_budget [expr {$mode eq "shift" ? 0.4 * $cfg_period : 1800}]
set_input_delay {*}$cfg_outside -max $register_budget $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max $register_budget $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Scan enable
# Time scan_en against clk_core alone. In shift mode both clocks run at 10 ns
# from the tester, so the clk_cfg flops see it as a 10 ns path from clk_core,
# and a second input delay on clk_cfg would only add false crossings.
set scan_enable_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
if {$mode eq "flow"} {
    # The flow times scan_en at the functional period. Take no setup check on
    # it there, because the functional mode holds it at 0 and shift runs at
    # 10 ns, both timed at sign-off. Its hold check stays for the chains.
    set_false_path -setup -from [get_ports scan_en]
}

# Scan chains, 40% of their clock's period each way
# Time the last chain on clk_cfg, because the stitching puts the register
# port's clk_cfg flops there and every other flop on a clk_core chain.
set cfg_chain 215
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set cfg_scan_budget [expr {0.4 * $cfg_period}]
set_input_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay {*}$cfg_outside -min 0 [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -min 0 [get_ports "scan_out\[$cfg_chain\]"]

# Asynchronous resets
# Bound each reset input to its synchronizers' first stages instead of
# timing it to a clock, because it is asserted and released at any time.
# Each reset gets an arrival at its own clock's edge, so that the bound has
# a start point and the synchronizers' first stages are timed. The arrival
# is at the clock's source and not at the mean arrival, because the bound
# ignores clock latency.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Register port crossing, clk_cfg to clk_core
# The held request is loaded before the request level rises, and the level
# passes a two-flop synchronizer before the core reads the request. Bound
# these paths to 1 ns and take no hold check, because the clocks are
# asynchronous.
set cfg_registers [all_registers -clock clk_cfg]
set core_registers [all_registers -clock clk_core]
set_max_delay 1000 -ignore_clock_latency -from $cfg_registers -to $core_registers
set_false_path -hold -from $cfg_registers -to $core_registers

# Register port crossing, clk_core to clk_cfg
# The read data is written as the acknowledge level rises and then held, and
# the register port takes it only after the level has passed its
# synchronizer. Bound these paths to 1 ns and take no hold check, because the
# clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $cfg_registers
set_false_path -hold -from $core_registers -to $cfg_registers
