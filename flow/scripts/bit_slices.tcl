# Bit-slice placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find every slot register bit by name, without the escapes of the database
set slices [dict create]
set slots 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $slice_instance $name -> slot register bit]} {
    dict lappend slices "$register $bit" $slot $inst
    set slots [expr {max($slots, $slot + 1)}]
  }
}
set slice_rows {}
foreach {register width} $slice_registers {
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $slices "$register $bit"]} {
      error "bit slices: no register $register\[$bit\] found"
    }
    set found [expr {[llength [dict get $slices "$register $bit"]] / 2}]
    if {$found != $slots} {
      error "bit slices: $register\[$bit\] has $found slots, expected $slots"
    }
    lappend slice_rows "$register $bit"
  }
}
puts "bit slices: [llength $slice_rows] rows of $slots registers"

# Sort the core rows from the top
set core_rows [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} [$block getRows]]
set first_row [expr {round([llength $core_rows] * (1.0 - $slice_centre_y) - [llength $slice_rows] / 2.0)}]
set array_rows [lrange $core_rows $first_row [expr {$first_row + [llength $slice_rows] - 1}]]

# Keep the columns clear of the taps in any of the array's rows
set row_low [[lindex $array_rows end] getBBox]
set row_high [[lindex $array_rows 0] getBBox]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$row_low yMin] && [$box yMax] <= [$row_high yMax]} {
    lappend taps [list [$box xMin] [$box xMax]]
  }
}
set taps [lsort -integer -index 0 $taps]

# Choose the column positions, centred in the core
set site_width [[[lindex $array_rows 0] getSite] getWidth]
set row_origin [[lindex $array_rows 0] getBBox]
set flop_master [[lindex [dict get $slices [lindex $slice_rows 0]] 1] getMaster]
set flop_width [$flop_master getWidth]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax] - $slots * $flop_width) / 2}]
set x [expr {[$row_origin xMin] + (($x - [$row_origin xMin]) / $site_width) * $site_width}]
set columns {}
for {set slot 0} {$slot < $slots} {incr slot} {
  foreach tap $taps {
    lassign $tap tap_low tap_high
    if {$x < $tap_high && $x + $flop_width > $tap_low} {
      set x $tap_high
    }
  }
  lappend columns $x
  set x [expr {$x + $flop_width}]
}

# Place bit i of every slot in its own row, slot s in column s
foreach slice $slice_rows row $array_rows {
  set y [[$row getBBox] yMin]
  foreach {slot inst} [dict get $slices $slice] {
    $inst setOrient [$row getOrient]
    $inst setLocation [lindex $columns $slot] $y
    $inst setPlacementStatus FIRM
  }
}
puts [format "bit slices: array at x %.3f to %.3f, y %.3f to %.3f um" \
  [expr {[lindex $columns 0] / double($dbu)}] \
  [expr {([lindex $columns end] + $flop_width) / double($dbu)}] \
  [expr {[$row_low yMin] / double($dbu)}] \
  [expr {[$row_high yMax] / double($dbu)}]]
