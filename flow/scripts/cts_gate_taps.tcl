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
# The procedures are in clock_balance_procs.tcl, and the sinks come from
# cts_balance.tcl, sourced before.

# Gather the sinks: each gate with its registers, each cluster with its own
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
for {set pass 1} {$pass <= $top_balance_passes + $top_balance_settle_passes} {incr pass} {
  # The last passes only add and take off pads, which move no other sink
  set allow_moves [expr {$pass <= $top_balance_passes}]
  set next_changes [dict create]
  set fast_target [balance_fast_target]
  set lates [dict create]
  dict for {sink registers} $sink_groups {
    dict set lates $sink [balance_group_late $registers]
  }
  set taps [balance_gate_taps]
  set added [dict create]
  set moved 0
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
    $sink disconnect
    $sink connect $tap
    dict incr added $tap
    incr moved
  }
  set pad_changes $next_changes
  set removed [balance_remove_unloaded]
  estimate_parasitics -placement
  puts [format "clock top balance: pass %d, %d sinks, worst %+.1f ps before it; %d moved to earlier taps, %d buffers added, %d removed, %d late with no tap; %d unloaded tree buffers removed" \
    $pass [dict size $lates] $worst $moved $padded $unpadded $stuck $removed]
}

# Report the spread of the sinks left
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
