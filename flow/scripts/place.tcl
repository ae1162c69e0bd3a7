# Placement

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_2_scan_stitch.odb
source flow/scripts/timing_setup.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner on the global placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner for setup and at the fast corner for hold
estimate_parasitics -placement
source flow/scripts/report_stage.tcl
report_stage 5_place
report_design_area

# Save the placement, and a picture without the power grid
write_db $build/5_place.odb
write_def $build/5_place.def
set hidden {}
foreach layer {M1 M2 M5 M6 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $build/5_place.png
