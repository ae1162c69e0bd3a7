# Top placement report

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

# Sum the rows, which cover the top's own area outside the macros and their halos
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] area] / $square}]
}

# Sum the macros, and the standard cells by threshold flavour
set macro_area 0.0
set cell_area 0.0
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Write the report
set file [open $reports/5_place_top.txt w]
puts $file [format "die               %8.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $file [format "core area         %10.1f um2" [expr {[$core area] / $square}]]
puts $file [format "macro area        %10.1f um2" $macro_area]
puts $file [format "row area          %10.1f um2" $row_area]
puts $file [format "cell area         %10.1f um2 (taps included)" $cell_area]
puts $file [format "own utilization   %10.1f %%" [expr {100.0 * $cell_area / $row_area}]]
puts $file [format "cells             %8d" $cells]
dict for {flavour count} $counts {
  puts $file [format "%-4s cells        %8d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file
puts [exec cat $reports/5_place_top.txt]

# Save a picture of the cells and macros, without the power grid
# It is drawn at 0.12 um a pixel, because cells smaller than a pixel are
# left out of the picture.
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.12 {*}$hidden $build/5_place_top.png
