# Placement

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_2_scan_stitch.odb
source flow/scripts/timing_setup.tcl

# Tell whether an instance is a buffer
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Find the corner that puts a cell of this size in the core nearest a port's pin
proc pin_spot {port width height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  return [list $x $y]
}

# Buffer every port at its pin, the scan and reset ports included
# A port whose net already holds one buffer and nothing else keeps that
# buffer, which is moved to the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set buffer_size [list [$buffer_master getWidth] [$buffer_master getHeight]]
set inserted 0
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
    continue
  }
  set pins [$net getITerms]
  if {$pins eq {}} {
    continue
  }
  if {[llength $pins] == 1 && [is_buffer [[lindex $pins 0] getInst]]} {
    set inst [[lindex $pins 0] getInst]
    set master [$inst getMaster]
    $inst setLocation {*}[pin_spot $port [$master getWidth] [$master getHeight]]
    $inst setPlacementStatus PLACED
    incr moved
    continue
  }
  set spot [lmap value [pin_spot $port {*}$buffer_size] {expr {double($value) / $dbu}}]
  if {[$port getIoType] eq "INPUT"} {
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell [lindex $buffer_cell 0] -location $spot \
      -buffer_name input_buffer_$inserted -net_name input_buffered_$inserted
  } else {
    insert_buffer -load_pins [get_ports $name] -buffer_cell [lindex $buffer_cell 0] -location $spot \
      -buffer_name output_buffer_$inserted -net_name output_buffered_$inserted
  }
  incr inserted
}
puts "placement: $inserted port buffers inserted, $moved moved to their pins"

# Level's own placement scripts, such as the top's scan feeds
if {[info exists place_scripts]} {
  foreach script $place_scripts {
    source $script
  }
}

# Give every load of a tie cell its own tie beside it
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout [lindex $tie 0]/[lindex $tie 1]
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design {*}$design_margins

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
