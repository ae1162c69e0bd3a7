# Correlator tile constraints

# Select the mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "acq_tile.sdc: unknown mode $mode"
}

# clk_core
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock-path slew at every corner
# Sign-off holds clock pins to 60 ps at typical, so 80 ps at the slow corner
# keeps the tree close to that.
set_max_transition -clock_path 80 [get_clocks clk_core]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# Leave the drivers out while the flow writes the tile's timing views,
# because write_timing_model adds the clock port's driver to every arc.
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
set outside [at_mean_arrival clk_core]

# Broadcast, identity and reset from the row flops
# Outside the tile: row flop clock to output (60 ps), up to 100 um of
# buffered wire (120 ps) and margin, 300 ps in all.
set broadcast [get_ports {feed_valid feed_load feed_last feed_data[*] tile_id[*] rst_core_n}]
set broadcast_budget [expr {$mode eq "shift" ? 0.4 * $period : 300}]
set_input_delay {*}$outside -max $broadcast_budget $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Report to the row stage
# Outside the tile: up to 100 um of buffered wire (120 ps), the row stage's
# OR (40 ps), its setup (30 ps) and margin, 300 ps in all.
set report [get_ports {rep_valid rep_kind rep_data[*]}]
set report_budget [expr {$mode eq "shift" ? 0.4 * $period : 300}]
set_output_delay {*}$outside -max $report_budget $report
set_output_delay {*}$outside -min 0 $report

# Scan, 40% of the period each way
set scan_budget [expr {0.4 * $period}]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Scan enable
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {$mode eq "flow"} {
    # The flow times scan_en at the functional period. Take no setup check on
    # it there, because the functional mode holds it at 0 and shift runs at
    # 10 ns, both timed at sign-off. Its hold check stays for the chains.
    set_false_path -setup -from [get_ports scan_en]
}
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
