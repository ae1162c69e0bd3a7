# Clock tree

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_place.odb
source flow/scripts/timing_setup.tcl

# Estimate clock wires on M5, whose resistance is well under the platform's default
set_wire_rc -clock -layer $clock_wire_layer

# Detach the clock pins that the tree must not balance
if {[info exists cts_before_script]} {
  source $cts_before_script
}

# Build the tree without dummy loads, because the tree builder finds no
# layout for its dummy inverter here (CTS-0118), and without non-default
# rules, which stop the incremental global route (GRT-0183)
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -dont_use_dummy_load -apply_ndr none {*}$cts_arguments
set_propagated_clock [all_clocks]
write_db $build/6_1_cts_tree.odb

# Move clock gates and hang detached pins on the tree
if {[info exists cts_after_script]} {
  source $cts_after_script
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Repair setup, then hold with margin at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing, skew and the tree
estimate_parasitics -placement
source flow/scripts/report_stage.tcl
report_stage 6_1_cts
report_clock_skew -digits 1 > $reports/6_1_cts_skew.txt
report_clock_min_period >> $reports/6_1_cts_skew.txt

write_db $build/6_1_cts.odb
