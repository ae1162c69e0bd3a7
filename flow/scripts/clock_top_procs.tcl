# Top clock placement procedures: points out of the hard blocks, and routes
# with one bend round them. Sourced by cts_gate_taps.tcl in the tree stage
# and by eco_clock.tcl on the routes.

# Move a point out of every hard block (the tiles and the SRAMs), to the
# nearest of the block's edges and a micron beyond, since a repeater placed
# inside a tile lies farther from a legal site than legalizing reaches
proc balance_outside_blocks {x y} {
  set block [ord::get_db_block]
  set margin [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top [expr {[$box yMax] + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# The hard blocks' outlines, in DBU, read once
set ::balance_block_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::balance_block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Whether a horizontal wire at y from x1 to x2 crosses a hard block. Over a
# tile the top routes only on M7, which runs north to south, so a clock wire
# can cross a tile upright but must go round it sideways: in r24's routed top
# the tap of g_row[2]'s gate lay 95 um west of it across tile 4, and the wire
# went round through a row gap on M4, 130.6 ps from the tap to the first
# repeater at SS, which left the gate 69 ps late with no pad to take off.
proc balance_leg_blocked {x1 x2 y} {
  set low [expr {min($x1, $x2)}]
  set high [expr {max($x1, $x2)}]
  foreach box $::balance_block_boxes {
    lassign $box left bottom right top
    if {$y > $bottom && $y < $top && $high > $left && $low < $right} {
      return 1
    }
  }
  return 0
}

# The corner of a route with one bend from a point to another whose sideways
# leg crosses no hard block, the sideways leg first if it can, or nothing
proc balance_route_corner {from_x from_y to_x to_y} {
  if {![balance_leg_blocked $from_x $to_x $from_y]} {
    return [list $to_x $from_y]
  }
  if {![balance_leg_blocked $from_x $to_x $to_y]} {
    return [list $from_x $to_y]
  }
  return {}
}

# The point a distance along a route from a point through a corner to another
proc balance_route_point {from_x from_y corner_x corner_y to_x to_y along} {
  set first [expr {abs($corner_x - $from_x) + abs($corner_y - $from_y)}]
  if {$along <= $first} {
    set fraction [expr {$first > 0 ? $along / double($first) : 0.0}]
    return [list [expr {round($from_x + $fraction * ($corner_x - $from_x))}] \
      [expr {round($from_y + $fraction * ($corner_y - $from_y))}]]
  }
  set second [expr {abs($to_x - $corner_x) + abs($to_y - $corner_y)}]
  set fraction [expr {$second > 0 ? ($along - $first) / double($second) : 0.0}]
  return [list [expr {round($corner_x + $fraction * ($to_x - $corner_x))}] \
    [expr {round($corner_y + $fraction * ($to_y - $corner_y))}]]
}

# Place a clock buffer out of the blocks, fed from a net, and return its
# output net
proc balance_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[balance_outside_blocks $x $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}
