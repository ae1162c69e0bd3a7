# Procedures of the clock balance, at the tree stage and on the routed database

# They read the globals that the scripts set: clock_root, block, target,
# fast_target, balance_blocks, clock_latency and the level's tree settings.

# Find the arrival of a rising clock edge at a pin, at one corner
proc balance_arrival {pin {corner slow}} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "clock balance: no clock arrival at [get_full_name $pin]"
}

proc balance_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival [balance_pin $pin]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_mean_fast {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival [balance_pin $pin] fast]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Collect the nets of a tree from its root through buffers
proc balance_tree {root} {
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

# Collect the register clock pins below a tree root, and the gates hung on it
proc balance_sinks {root} {
  set registers {}
  set gates {}
  foreach net [balance_tree $root] {
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {![$pin isInputSignal] || [string match BUF* [$master getName]]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        lappend gates [$pin getInst]
      } elseif {[$master isSequential]} {
        lappend registers $pin
      }
    }
  }
  return [list $registers $gates]
}

# Put a buffer before a clock pin, beside its cell
# The cell and nets are made in the database, as the tiles' tree is, since
# insert_buffer in a batch of moves stopped the estimate (EST-0104).
proc balance_pad_pin {iterm cell name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set input [$iterm getNet]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $iterm connect $output
}

# Remove the buffer that drives a clock pin, if it is one of this script's
# pads with no other load, and hang the pin on the buffer's input net
proc balance_unpad_pin {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_top_pad_* [[$driver getInst] getName]] ||
      [llength [$net getITerms]] != 2} {
    return 0
  }
  set pad [$driver getInst]
  set input [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $input
  return 1
}

# Remove the pad after a cluster's first buffer, if the chain of single-load
# pads goes on below it, and hang that pad's loads on the first buffer
proc balance_unpad_chain {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^clkbuf_(pad|top_pad)_} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return 0
  }
  set next ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set next [$pin getInst]
    }
  }
  if {$next eq "" || ![regexp {^clkbuf_(pad|top_pad)_} [$next getName]]} {
    return 0
  }
  set output [[$next findITerm Y] getNet]
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach pin $loads {
    $pin disconnect
  }
  odb::dbInst_destroy $next
  odb::dbNet_destroy $output
  foreach pin $loads {
    $pin connect $net
  }
  return 1
}

# Collect the ungated clusters: for each net that drives registers, the first
# buffer of the chain of single-load pads above it, with the registers below
proc balance_clusters {} {
  global clock_root
  set clusters [dict create]
  foreach net [balance_tree $clock_root] {
    set registers {}
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$pin isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $pin
      }
    }
    set driver [$net getFirstOutput]
    if {$registers eq {} || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    while {1} {
      set above [[$inst findITerm A] getNet]
      set up [$above getFirstOutput]
      if {$up eq "NULL" || [llength [$above getITerms]] != 2 || ![string match BUF* [[[$up getInst] getMaster] getName]] ||
          ![regexp {^clkbuf_(pad|top_pad)_} [[$up getInst] getName]] || $above eq $clock_root} {
        break
      }
      set inst [$up getInst]
    }
    set sink [$inst findITerm A]
    dict lappend clusters $sink {*}$registers
  }
  return $clusters
}

# Tell whether a cell is a pad of this script or of the SRAM attach, whose
# small buffers serve one load only
proc balance_is_pad {inst} {
  return [regexp {^clkbuf_(top|sram)_pad_} [$inst getName]]
}

# Find how far a group of registers comes from the target: at SS, blended
# with its distance at FF from the tiles' port registers, scaled to SS. The
# tree's wires do not shrink with the cells at FF, so a sink balanced at SS
# alone can come 50 ps late at FF, where hold is judged.
proc balance_group_late {pins} {
  global target fast_target top_balance_fast_weight
  set slow [expr {[balance_mean $pins] - $target}]
  set fast [expr {([balance_mean_fast $pins] - $fast_target) * $target / $fast_target}]
  return [expr {(1.0 - $top_balance_fast_weight) * $slow + $top_balance_fast_weight * $fast}]
}

# Find where the tiles' port registers come at FF
proc balance_fast_target {} {
  global balance_blocks clock_latency
  set sum 0.0
  foreach pin $balance_blocks {
    set sum [expr {$sum + [balance_arrival [balance_pin $pin] fast] + [dict get $clock_latency [[[$pin getInst] getMaster] getName] FF]}]
  }
  return [expr {$sum / [llength $balance_blocks]}]
}
