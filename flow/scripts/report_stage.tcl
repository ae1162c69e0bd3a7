# Stage report

proc report_stage {stage} {
  global reports
  report_checks -path_delay max -corner slow -group_path_count 5 \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 5 \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt

  # Count cells by threshold flavour, and the area of all cells and taps
  set block [ord::get_db_block]
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $cell_area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && [$master getType] ne "CORE_WELLTAP"} {
      dict incr counts $flavour
      incr cells
    }
  }
  set core [$block getCoreArea]

  set file [open $reports/${stage}_summary.txt w]
  puts $file [format "setup WNS (SS)    %8.1f ps" [worst_slack -max -corner slow]]
  puts $file [format "setup TNS (SS)    %8.1f ps" [total_negative_slack -max -corner slow]]
  puts $file [format "hold WNS (FF)     %8.1f ps" [worst_slack -min -corner fast]]
  puts $file [format "hold TNS (FF)     %8.1f ps" [total_negative_slack -min -corner fast]]
  puts $file [format "hold WNS (SS)     %8.1f ps" [worst_slack -min -corner slow]]
  puts $file [format "utilization       %8.1f %%" [expr {100.0 * $area / ([$core area] - $macro_area)}]]
  puts $file [format "cells             %8d" $cells]
  dict for {flavour count} $counts {
    puts $file [format "%-4s cells        %8d  %5.1f %%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $file
  puts [exec cat $reports/${stage}_summary.txt]
}
