# Global route

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/6_1_cts.odb
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Route with the layers' capacity reduced, and fail on any overflow
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
if {![info exists global_route_arguments]} {
  set global_route_arguments {}
}
global_route -guide_file $build/6_2_route.guide -congestion_iterations 100 \
  -congestion_report_file $reports/6_2_congestion.rpt -verbose {*}$global_route_arguments

# Repair what the routes change, at both corners, with the port budgets
# The incremental route takes the level's arguments too, since each call of
# global_route sets resistance-aware layer assignment afresh from its own
# flags. r24's route after repair, with the flag on its first call only, had
# the tile 6 scan feeds down the spine on M3 and M5, 114 to 137 ps a span at
# SS once extracted (-126 ps of setup).
# taken from the routed tree, then reroute what moved
# Repair runs before the incremental route starts. A buffer removed by
# repair_timing while the route is incremental can take an edge's usage
# below zero, and the router then stops with GRT-0229 (a usage of 65535).
estimate_parasitics -global_routing
read_constraints
if {$routed_repair} {
  repair_design {*}$design_margins
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
  repair_design {*}$design_margins
  repair_hold
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -guide_file $build/6_2_route.guide \
    -congestion_report_file $reports/6_2_congestion_repair.rpt {*}$global_route_arguments
}

# Report timing on the routes
estimate_parasitics -global_routing
read_constraints
source flow/scripts/report_stage.tcl
report_stage 6_2_global_route

write_db $build/6_2_global_route.odb
