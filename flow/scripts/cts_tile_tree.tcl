# Tile clock tree

# The tiles' clock pins face the central channel, two to a tile row, so a
# symmetric tree serves them: a buffer in the channel at each row, rows
# paired up the channel, and a repeated trunk from the clock port. The tree
# builder cannot build it, since it leaves alone a net that a buffer already
# drives (CTS-0105). The root is a pair of inverters, so that the register
# tree's scripts, which follow buffers only, leave the tiles' tree alone.

# Place a tree cell and give it its input and output nets
proc tile_tree_buffer {name x y input {cell ""}} {
  global block units tile_tree_cell
  if {$cell eq ""} {
    set cell $tile_tree_cell
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Find each tile row's clock pins and their centre
set rows [dict create]
foreach pin $balance_blocks {
  set box [$pin getBBox]
  dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] $pin
}
set units [$block getDbUnitsPerMicron]

# Run a wire from one point to another, a buffer each span, the last one at the end
proc tile_tree_run {name from_x from_y to_x to_y input} {
  global tile_tree_span
  set steps [expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / $tile_tree_span)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set net [tile_tree_buffer ${name}_$step [expr {$from_x + $fraction * ($to_x - $from_x)}] \
      [expr {$from_y + $fraction * ($to_y - $from_y)}] $net]
  }
  return $net
}

# Run the trunk from a buffer at the port to the middle of the channel
set port_box [[$block findBTerm $balance_clock] getBBox]
set port_x [expr {[$port_box xMax] / double($units) + 1.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
set channel_x 0.0
foreach pin $balance_blocks {
  set box [$pin getBBox]
  set channel_x [expr {$channel_x + ([$box xMin] + [$box xMax]) / 2.0 / $units / [llength $balance_blocks]}]
}
set row_ys [lsort -real [lmap y [dict keys $rows] {expr {$y / double($units)}}]]
set middle_y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2.0}]
set net [tile_tree_buffer tile_clock_root $port_x $port_y [[$block findBTerm $balance_clock] getNet] [lindex $tile_tree_root 0]]
set net [tile_tree_buffer tile_clock_root_drive $port_x $port_y $net [lindex $tile_tree_root 1]]
set net [tile_tree_run tile_clock_trunk $port_x $port_y $channel_x $middle_y $net]

# Split the rows in halves down to one row a branch
proc tile_tree_split {name from_y row_ys input} {
  global channel_x rows units
  set y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2.0}]
  set net $input
  if {abs($y - $from_y) > 0.01} {
    set net [tile_tree_run $name $channel_x $from_y $channel_x $y $input]
  }
  if {[llength $row_ys] == 1} {
    foreach pin [dict get $rows [expr {round([lindex $row_ys 0] * $units)}]] {
      $pin connect $net
    }
    return
  }
  set half [expr {[llength $row_ys] / 2}]
  tile_tree_split ${name}_0 $y [lrange $row_ys 0 [expr {$half - 1}]] $net
  tile_tree_split ${name}_1 $y [lrange $row_ys $half end] $net
}
tile_tree_split tile_clock_branch $middle_y $row_ys $net
set balance_blocks_root [$block findInst tile_clock_root]
puts [format "clock tree: tile tree from the port to x %.1f um, %d rows, %d cells" $channel_x [llength $row_ys] \
  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] tile_clock_*]]]
