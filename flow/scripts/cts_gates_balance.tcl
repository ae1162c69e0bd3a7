# Clock gates moved up the tree

# The tree builder hangs each clock gate at a leaf of the tree above it and
# does not count the gate's own subtree, so the flops behind a gate come late.
# Tap each gate's clock input earlier in the same tree by the amount that its
# flops lag the ungated flops, at the slow corner, parent gates first.

# Find the arrival of a clock edge at a pin, midway between early and late
proc gate_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return ""
}

proc gate_timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Walk from a clock net up through buffers to its root net, the port's or a gate's output
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Collect the nets of a tree, from its root through buffers
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [[lindex $nets $index] getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Find each register's gate, the first one above its clock pin, or none
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_flops [dict create]
set ungated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [tree_root [[$inst findITerm CLK] getNet]]
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} {
    lappend ungated $inst
  } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict lappend gate_flops [[$driver getInst] getName] $inst
  }
}
set reference [expr {[tcl::mathop::+ {*}[lmap flop $ungated {gate_arrival [gate_timing_pin [$flop findITerm CLK]]}]] / [llength $ungated]}]
puts [format "clock gates: %d ungated flops at %.1f ps (SS), %d gates with flops" [llength $ungated] $reference [dict size $gate_flops]]

# Order the gates by depth, parents first
set gates {}
foreach name [dict keys $gate_flops] {
  set depth 0
  set net [[[$block findInst $name] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [[tree_root $net] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    incr depth
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  lappend gates [list $depth $name]
}

# Move each gate that is late by more than the tolerance
set moved 0
foreach entry [lsort -integer -index 0 $gates] {
  set gate [$block findInst [lindex $entry 1]]
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  set flops [dict get $gate_flops [$gate getName]]
  set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops {gate_arrival [gate_timing_pin [$flop findITerm CLK]]}]] / [llength $flops]}]
  set late [expr {$mean - $reference}]
  if {$late < $gate_tolerance} {
    continue
  }
  set target [expr {[gate_arrival [gate_timing_pin $clock_pin]] - $late}]

  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_error 1e9
  foreach net [tree_nets [tree_root [$clock_pin getNet]]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units) > $gate_tap_distance} {
      continue
    }
    set arrival [gate_arrival [gate_timing_pin $driver]]
    if {$arrival ne "" && abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  if {$best eq "" || $best eq [$clock_pin getNet]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  set after [expr {[tcl::mathop::+ {*}[lmap flop $flops {gate_arrival [gate_timing_pin [$flop findITerm CLK]]}]] / [llength $flops] - $reference}]
  puts [format "clock gates: %s late by %.1f ps, now %.1f ps (SS)" [$gate getName] $late $after]
  incr moved
}
puts "clock gates: $moved gates moved up the tree"
