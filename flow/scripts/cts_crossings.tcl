# Top clock loads that their driver reaches only sideways across a tile

# The long-wire repair at the end of the tree stage (repair_clock_nets, at
# the end of cts_top_after.tcl and again in cts.tcl) buffers each clock net
# along its Steiner tree, which does not see the tiles. Over a tile the top
# routes only on M7, north to south, so a wire that crosses a tile sideways
# goes round it. In r25's top one tap net in the west
# column fed the history and feeder gates there and the report row's leaves on
# the spine; the repair ran its trunk through a row gap to the spine and hung
# u_feeder.g_plane[1]'s gate on a buffer in the spine, 100 um east of the gate
# across tile 2. Routed round the tile, that wire drove the gate's clock pin
# at 120.3 ps at TT, the only clock pin of the routed top over 60 ps.
#
# So each clock load whose driver reaches it by no route with one bend whose
# sideways leg stays off the tiles moves up its chain of buffers to the first
# driver that does, through repeaters along that route (balance_hop_connect),
# and gets pads before it back to its arrival before the move, on estimated
# wires. A load under a gate or an inverter stays where it is, and is listed.
# The procedures are those of cts_gate_taps.tcl, sourced before.

# The places where the top closes both its sideways clock layers, M4 and M6:
# the obstructions on M6 that the grid script puts over the tiles (the
# abstract closes M1 to M5), not the SRAMs, which leave M5 and above open
proc crossing_boxes {} {
  set boxes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether a route with one bend from a point to another keeps its sideways leg off the boxes
proc crossing_clear {boxes from_x from_y to_x to_y} {
  return [expr {![balance_leg_blocked $from_x $to_x $from_y $boxes] || ![balance_leg_blocked $from_x $to_x $to_y $boxes]}]
}

proc crossing_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set crossing_boxes [crossing_boxes]
if {[llength $crossing_boxes] == 0} {
  error "clock crossings: no M6 obstruction found over the tiles"
}
estimate_parasitics -placement

# Find the loads first, then move them, since a move adds nets
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [crossing_centre $iterm] x y
    if {![crossing_clear $crossing_boxes $driver_x $driver_y $x $y]} {
      lappend crossings $iterm
    }
  }
}

set moved 0
set kept {}
foreach iterm $crossings {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [crossing_centre $iterm] x y
  set before [balance_arrival [balance_pin $iterm]]
  # Walk up through non-inverting buffers to the first driver in reach
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  set tap ""
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set upper [[$inst findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL"} {
      break
    }
    set inst [$upper_driver getInst]
    lassign [$inst getLocation] tap_x tap_y
    if {[crossing_clear $crossing_boxes $tap_x $tap_y $x $y]} {
      set tap $upper
      break
    }
  }
  if {$tap eq ""} {
    lappend kept $name
    continue
  }
  set hops [balance_hop_connect $iterm $tap]
  estimate_parasitics -placement
  lassign [balance_pad $iterm $gate_pad_cell clkbuf_top_pad_cross_$moved 0 $balance_max_levels \
    [list balance_arrival [balance_pin $iterm]] $before] pads after
  puts [format "clock crossings: %s moved to %s's net through %d repeaters and %d pads, %.1f ps before, %.1f ps after (slow corner)" \
    $name [[[$tap getFirstOutput] getInst] getName] $hops $pads $before $after]
  incr moved
}
puts "clock crossings: [llength $crossings] clock loads reached only across a tile, $moved moved, [llength $kept] kept"
foreach name $kept {
  puts "clock crossings: kept $name, no driver in reach above it through buffers"
}
