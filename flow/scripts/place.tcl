# Placement

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_1_global_place.odb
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
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/5_place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.txt
report_design_area

# Count cells by threshold flavour, and the area of all cells and taps
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && [$master getType] ne "CORE_WELLTAP"} {
    dict incr counts $flavour
    incr cells
  }
}
set core [$block getCoreArea]

# Write the summary
set file [open $reports/5_place_summary.txt w]
puts $file [format "setup WNS (SS)    %8.1f ps" [worst_slack -max -corner slow]]
puts $file [format "setup TNS (SS)    %8.1f ps" [total_negative_slack -max -corner slow]]
puts $file [format "hold WNS (FF)     %8.1f ps" [worst_slack -min -corner fast]]
puts $file [format "hold WNS (SS)     %8.1f ps" [worst_slack -min -corner slow]]
puts $file [format "utilization       %8.1f %%" [expr {100.0 * $area / [$core area]}]]
puts $file [format "cells             %8d" $cells]
dict for {flavour count} $counts {
  puts $file [format "%-4s cells        %8d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file
puts [exec cat $reports/5_place_summary.txt]

# Save the placement, and a picture without the power grid
write_db $build/5_place.odb
write_def $build/5_place.def
set hidden {}
foreach layer {M1 M2 M5 M6 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $build/5_place.png
