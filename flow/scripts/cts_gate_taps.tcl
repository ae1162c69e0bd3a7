# Top clock sinks tapped early and delayed to the target, in batches

# The balance script delays every ungated register by the same buffer levels,
# which moves their mean to the target but leaves the tree's own spread. At
# the top that spread is large: the tree builder moves branch points off the
# tiles and leaves some leaf clusters hundreds of um from their branch, and
# on r12's placement the ungated registers came between 346 and 639 ps at SS
# before padding. And the nets near a gate arrive either too late, since
# every leaf is delayed to the tiles' port registers, or far too early, on
# the tiles' own tree (r12: the report-row gate 185 ps late).
#
# So every sink, each clock gate and each ungated cluster (the first buffer
# of the chain that drives a group of registers), is measured against the
# target, all at once, and then:
# - a late sink is moved to the latest tap within reach whose arrival at the
#   sink, its driver's plus the wire's, comes a tolerance or more before it is
#   wanted, the tiles' tree included, and no more than the padding span before;
# - an early sink gets as many buffers before it as the pad step allows, the
#   step learnt for each sink from its buffers of the pass before;
# - a sink that its buffers made late loses as many as it came late.
# The passes repeat, since each move loads its tap and moves the sinks on it.
# The shared procedures are in clock_balance_procs.tcl, and the sinks come
# from cts_balance.tcl, sourced before.

# Put buffers before a clock pin until a measure rises to a floor: the first
# buffer gives the step, and as many as the step allows then go in at once
proc balance_pad {iterm cell name level max_levels measure floor} {
  set value [{*}$measure]
  set step 0.0
  while {$value < $floor && $level < $max_levels} {
    set count 1
    if {$step > 0.0} {
      set count [expr {max(1, min($max_levels - $level, int(($floor - $value) / $step)))}]
    }
    for {set index 0} {$index < $count} {incr index} {
      incr level
      balance_pad_pin $iterm $cell ${name}_$level
    }
    estimate_parasitics -placement
    set measured [{*}$measure]
    set step [expr {($measured - $value) / $count}]
    set value $measured
  }
  return [list $level $value]
}

# Collect the taps: the register tree without the port's own net and the
# pads' nets, and the tiles' tree below its inverter pair, each with its
# driver's arrival and place
proc balance_gate_taps {} {
  global clock_root block
  set nets [lrange [balance_tree $clock_root] 1 end]
  set drive [$block findInst tile_clock_root_drive]
  if {$drive ne "NULL"} {
    lappend nets {*}[balance_tree [[$drive findITerm Y] getNet]]
  }
  set taps {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [balance_is_pad [$driver getInst]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [balance_arrival [balance_pin $driver]] $x $y]
  }
  return $taps
}

# Count the repeaters on a clock wire of a length, one every clock_max_wire
proc balance_hops {distance} {
  global clock_max_wire
  return [expr {max(0, int(ceil($distance / $clock_max_wire)) - 1)}]
}

# Points out of the hard blocks and routes round them
source flow/scripts/clock_top_procs.tcl

# Hang a pin on a tap through repeaters spread along the way from the tap's
# driver, so that no moved sink waits on one long wire. In r21's routed top a
# gate moved to an early tap 104 by 177 um away, on a BUFx4 with three other
# such loads, came to 182.0 ps of clock slew at SS.
proc balance_hop_connect {iterm tap} {
  global clock_leaf_buffer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [[[$tap getFirstOutput] getInst] getLocation] from_x from_y
  set box [$iterm getBBox]
  set to_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set to_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set hops [balance_hops [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($units)}]]
  # The repeaters follow the route with one bend whose sideways leg crosses
  # no block, or the straight line where there is none
  set corner [balance_route_corner $from_x $from_y $to_x $to_y]
  if {$corner eq {}} {
    set corner [list [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]]
  }
  lassign $corner corner_x corner_y
  set first [expr {abs($corner_x - $from_x) + abs($corner_y - $from_y)}]
  set second [expr {abs($to_x - $corner_x) + abs($to_y - $corner_y)}]
  set length [expr {max(1, $first + $second)}]
  set net $tap
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set along [expr {double($hop) / ($hops + 1) * $length}]
    lassign [balance_route_point $from_x $from_y $corner_x $corner_y $to_x $to_y $along] hop_x hop_y
    set net [balance_clock_buffer $clock_leaf_buffer clkbuf_top_hop_$::hop_count $hop_x $hop_y $net]
    incr ::hop_count
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  return $hops
}
if {![info exists ::hop_count]} {
  set ::hop_count 0
}

# Find the latest tap within reach of a pin that arrives a tolerance before
# it is wanted, since padding can only delay, and no more than the padding
# span before, which keeps the chain of buffers short. A tap's arrival is
# taken at its driver's output plus the repeaters that a long wire gets on
# the way (balance_hop_connect) and the delay of each span of wire, at half
# its resistance times its capacitance for the squared length: at the top a
# wire of 150 um would add some 40 ps.
proc balance_early_tap {iterm wanted taps reach added excluded} {
  global gate_tolerance gate_pad_span gate_tap_wire tap_capacity clock_max_wire clock_hop_delay
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_arrival -1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    set hops [balance_hops $distance]
    set span [expr {$distance / ($hops + 1)}]
    set arrival [expr {$arrival + $hops * $clock_hop_delay + ($hops + 1) * $gate_tap_wire * $span * $span}]
    if {$arrival > $wanted - $gate_tolerance || $arrival < $wanted - $gate_pad_span || $arrival <= $best_arrival ||
        $distance > $reach || [dict exists $excluded $net] ||
        ([dict exists $added $net] && [dict get $added $net] >= $tap_capacity)} {
      continue
    }
    # A tap that only a sideways wire across a block would reach is no tap
    if {[balance_route_corner $x $y $pin_x $pin_y] eq {}} {
      continue
    }
    set best $net
    set best_arrival $arrival
  }
  return $best
}

# Remove the tree buffers that the moves left without loads, from the leaves up
proc balance_remove_unloaded {} {
  global clock_root
  set removed 0
  while {1} {
    set found 0
    foreach net [lreverse [balance_tree $clock_root]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr found
    }
    incr removed $found
    if {$found == 0} {
      return $removed
    }
  }
}

# Gather the sinks: each gate with its registers, each cluster with its own.
# Sourced again after the SRAM attach (cts_top_after.tcl), the script keeps
# the sinks, pads and pad steps of its first run.
if {![info exists sink_groups]} {
  set sink_groups [dict create]
  foreach sink $sinks {
    dict set sink_groups $sink $sink_pins($sink)
  }
  dict for {sink registers} [balance_clusters] {
    dict set sink_groups $sink $registers
  }
  set pad_count 0
  set pad_steps [dict create]
  set pad_changes [dict create]
}

# The slow corner's target follows the tiles' latest port registers, as the
# fast one does: in r26's tree stage it stayed where cts_balance.tcl had put
# it, while five top sinks hung on the tiles' trunk moved the tiles' port
# registers 11 ps later.
proc balance_slow_target {} {
  global balance_blocks
  return [tcl::mathfunc::max {*}[lmap pin $balance_blocks {balance_sink_arrival $pin}]]
}
for {set pass 1} {$pass <= $top_balance_passes + $top_balance_settle_passes} {incr pass} {
  # The last passes only add and take off pads, which move no other sink
  set allow_moves [expr {$pass <= $top_balance_passes}]
  set next_changes [dict create]
  set target [balance_slow_target]
  set fast_target [balance_fast_target]
  set lates [dict create]
  dict for {sink registers} $sink_groups {
    dict set lates $sink [balance_group_late $registers]
  }
  set taps [balance_gate_taps]
  set added [dict create]
  set moved 0
  set hops_added 0
  set padded 0
  set unpadded 0
  set stuck 0
  set worst 0.0
  dict for {sink late} $lates {
    if {abs($late) > abs($worst)} {
      set worst $late
    }

    # Learn the sink's own pad step from the buffers of the pass before
    if {[dict exists $pad_changes $sink]} {
      lassign [dict get $pad_changes $sink] count before
      set step [expr {($late - $before) / $count}]
      if {$step > 2.0} {
        dict set pad_steps $sink $step
      }
    }
    set step $gate_pad_step
    if {[dict exists $pad_steps $sink]} {
      set step [dict get $pad_steps $sink]
    }
    if {abs($late) <= $gate_tolerance} {
      continue
    }
    if {$late < 0} {
      # Early: buffers before the sink, one pad step each
      set count [expr {max(1, int(round(-$late / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        balance_pad_pin $sink $gate_pad_cell clkbuf_top_pad_${pad_count}
        incr pad_count
      }
      dict set next_changes $sink [list $count $late]
      incr padded $count
      continue
    }
    # Late: take off pads of this script's if there are some, then the
    # padding below a cluster's first buffer, else tap earlier. Taking off a
    # sink's own pads moves no other sink. In r19's top, clusters left late
    # with only the padding of the balance below them found no earlier tap in
    # the last passes, and 39 sinks ended more than 10 ps off (worst +115.3 ps).
    set count 0
    while {$count < max(1, int(round($late / $step))) && [balance_unpad_pin $sink]} {
      incr count
    }
    while {$count < max(1, int(round($late / $step))) && [balance_unpad_chain $sink]} {
      incr count
    }
    if {$count > 0} {
      dict set next_changes $sink [list [expr {-$count}] $late]
      incr unpadded $count
      continue
    }
    if {!$allow_moves} {
      incr stuck
      continue
    }
    set excluded [dict create]
    if {[string match BUF* [[[$sink getInst] getMaster] getName]]} {
      foreach net [balance_tree [[[$sink getInst] findITerm Y] getNet]] {
        dict set excluded $net 1
      }
    }
    set wanted [expr {[balance_arrival [balance_pin $sink]] - $late}]
    set tap [balance_early_tap $sink $wanted $taps $gate_early_tap_distance $added $excluded]
    if {$tap eq "" || $tap eq [$sink getNet]} {
      incr stuck
      continue
    }
    incr hops_added [balance_hop_connect $sink $tap]
    dict incr added $tap
    incr moved
  }
  set pad_changes $next_changes
  set removed [balance_remove_unloaded]
  # Legalize the new pads and repeaters before the next pass measures them.
  # In r26's tree stage the first legalization after the balance moved 73
  # clock cells by more than 5 um (long-wire repeaters set on the tiles, up
  # to 47.9 um), and the sinks more than 10 ps off the target went from 5
  # to 64.
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock top balance: pass %d, %d sinks, worst %+.1f ps before it; %d moved to earlier taps through %d repeaters, %d buffers added, %d removed, %d late with no tap; %d unloaded tree buffers removed" \
    $pass [dict size $lates] $worst $moved $hops_added $padded $unpadded $stuck $removed]
}

# Report the spread of the sinks left
set target [balance_slow_target]
set fast_target [balance_fast_target]
set worst 0.0
set off 0
dict for {sink registers} $sink_groups {
  set late [balance_group_late $registers]
  if {abs($late) > $gate_tolerance} {
    incr off
    puts [format "clock top balance: sink %s %+.1f ps from the target, blended, %d registers" \
      "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $late [llength $registers]]
  }
  if {abs($late) > abs($worst)} {
    set worst $late
  }
}
puts [format "clock top balance: %d sinks, %d more than %.0f ps from the target %.1f ps (SS) and %.1f ps (FF), blended, worst %+.1f ps" \
  [dict size $sink_groups] $off $gate_tolerance $target $fast_target $worst]
foreach corner {slow fast} {
  set arrivals [lmap pin $ungated {balance_arrival [balance_pin $pin] $corner}]
  puts [format "clock top balance: ungated registers at %s from %.1f to %.1f ps, mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
