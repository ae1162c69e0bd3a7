# Clock gates balanced against the ungated registers

# The tree builder runs without insertion delays, so it hangs each clock gate
# at a leaf and the registers behind the gate come late by the gate and its
# own subtree. Pick one target arrival at the slow corner that the deepest
# gate can reach from the tree's earliest tap, and that the port registers of
# hardened blocks reach on their own tree, delay the ungated registers to it
# by buffer levels above their clock pins, and tap each gate where its
# registers reach the target.

source flow/scripts/clock_balance_procs.tcl

# Find a tap's arrival at its loads, and where it drives from
proc balance_tap {net} {
  set arrival ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set arrival [balance_arrival [balance_pin $pin]]
      break
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list $arrival $x $y]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_root [[$block findBTerm $balance_clock] getNet]
estimate_parasitics -placement

# Find where a sink's registers come: behind a gate, measured, or inside a
# hardened block, from its port registers' latency
proc balance_sink_arrival {sink} {
  global sink_kind sink_pins sink_depth
  if {$sink_kind($sink) eq "gate"} {
    return [balance_mean $sink_pins($sink)]
  }
  return [expr {[balance_arrival [balance_pin $sink]] + $sink_depth($sink)}]
}

# Drive a gate's load from a buffer beside the gate, because the gate's
# small output stage loads slowly over a long wire
proc balance_buffer_gate {gate cell} {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [balance_pin $pin]
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$gate getLocation] x y
  insert_buffer -net [sta::find_net [$net getName]] -load_pins $loads -buffer_cell $cell \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name [$gate getName]_drive -net_name [$net getName]_drive
}

# Drive each gate's subtree from a stronger gate where legalizing puts the
# subtree's root buffer far from the gate. The tree builder puts the root on
# the gate's own site, and legalizing moved it 15 to 22 um away in the dense
# slot rows of r14's tile, where the ICGx1 then drove that wire with up to
# 155.9 ps of slew at SS once routed. A stronger gate adds no stage.
if {[info exists gate_root_distance]} {
  detailed_placement
  set resized_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set far 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] load_x load_y
        if {(abs($load_x - $gate_x) + abs($load_y - $gate_y)) / double($units) > $gate_root_distance} {
          set far 1
        }
      }
    }
    if {$far} {
      replace_cell [$inst getName] [string map {ICGx1_ ICGx3_} [[$inst getMaster] getName]]
      incr resized_gates
    }
  }
  estimate_parasitics -placement
  puts "clock balance: $resized_gates gates resized to drive a subtree root farther than $gate_root_distance um"
}

# Measure the ungated registers, each gate's subtree and each block's latency
lassign [balance_sinks $clock_root] ungated gates
set reference [balance_mean $ungated]
set sinks {}
foreach gate $gates {
  set pins [lindex [balance_sinks [[$gate findITerm GCLK] getNet]] 0]
  if {$pins eq {}} {
    continue
  }
  set sink [$gate findITerm CLK]
  set sink_kind($sink) gate
  set sink_pins($sink) $pins
  set sink_depth($sink) [expr {[balance_mean $pins] - [balance_arrival [balance_pin $sink]]}]
  lappend sinks $sink
}
set deepest 0.0
foreach sink $sinks {
  set deepest [expr {max($deepest, $sink_depth($sink))}]
}

# Find where the hardened blocks' port registers come, on their own tree
set blocks_latest 0.0
if {[info exists balance_blocks]} {
  foreach pin $balance_blocks {
    set sink_kind($pin) block
    set sink_depth($pin) [dict get $clock_latency [[[$pin getInst] getMaster] getName] SS]
    set blocks_latest [expr {max($blocks_latest, [balance_sink_arrival $pin])}]
  }
}

# Keep gates off the root net, unless allowed, and off the blocks' own tree
set kept_off [dict create]
if {!$gate_tap_port} {
  dict set kept_off $clock_root 1
}
if {[info exists balance_blocks_root]} {
  foreach net [balance_tree [[$balance_blocks_root findITerm Y] getNet]] {
    dict set kept_off $net 1
  }
}

# Pick the target from the earliest tap and the deepest sink
set earliest 1e9
foreach net [balance_tree $clock_root] {
  if {[dict exists $kept_off $net]} {
    continue
  }
  set earliest [expr {min($earliest, [lindex [balance_tap $net] 0])}]
}
set target [expr {max($reference, $earliest + $deepest, $blocks_latest)}]
puts [format "clock balance: %d ungated registers at %.1f ps, %d gates, deepest %.1f ps, earliest tap %.1f ps, blocks' port registers by %.1f ps, target %.1f ps (slow corner)" \
  [llength $ungated] $reference [llength $sinks] $deepest $earliest $blocks_latest $target]

# Drive each net inside a gate's subtree whose loads see more than the slew
# limit at the slow corner from the next stronger buffer, once the target is
# set, and measure the subtrees again. The tree builder sizes its buffers
# without the SDC's clock-path limit: in r16's tile one BUFx4 under the
# lane-best gate drove 16 leaf buffers over 27 by 19 um at 80.6 to 82.9 ps once
# routed. A shallower subtree then only needs a later tap. Taken before the
# target, the stronger buffers made the deepest subtree shallower and the target
# earlier than some gates can tap (trial on r16's placement: a sink 121.4 ps
# late). The main tree is left as built, since its nets are the taps.
if {[info exists subtree_slew_limit]} {
  set stronger [dict create]
  foreach {weak strong} $subtree_drive_steps {
    dict set stronger $weak $strong
  }
  set resized 0
  foreach gate [lindex [balance_sinks $clock_root] 1] {
    set root [[$gate findITerm GCLK] getNet]
    if {$root eq "NULL"} {
      continue
    }
    foreach net [lrange [balance_tree $root] 1 end] {
      set slew 0.0
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          set slew [expr {max($slew, [get_property [balance_pin $pin] slew_max])}]
        }
      }
      set inst [[$net getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      if {$slew > $subtree_slew_limit && [dict exists $stronger $master]} {
        replace_cell [$inst getName] [dict get $stronger $master]
        puts [format "clock balance: %s, %.1f ps at its loads, now %s" [$inst getName] $slew [dict get $stronger $master]]
        incr resized
      }
    }
  }
  if {$resized > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  foreach sink $sinks {
    if {$sink_kind($sink) eq "gate"} {
      set sink_depth($sink) [expr {[balance_mean $sink_pins($sink)] - [balance_arrival [balance_pin $sink]]}]
    }
  }
  puts "clock balance: $resized subtree buffers made stronger for slew"
}

# Delay the ungated registers by a buffer level at a time, each buffer beside its registers
set level 0
while {$target - $reference > $gate_tolerance && $level < $balance_max_levels} {
  incr level
  set loads [dict create]
  foreach pin $ungated {
    dict lappend loads [$pin getNet] $pin
  }
  set count 0
  dict for {net pins} $loads {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set location [list [expr {$x / [llength $pins] / double($units)}] [expr {$y / [llength $pins] / double($units)}]]
    set driver [[$net getFirstOutput] getInst]
    insert_buffer -net [sta::find_net [$net getName]] -load_pins [lmap pin $pins {balance_pin $pin}] \
      -buffer_cell [[$driver getMaster] getName] -location $location \
      -buffer_name clkbuf_pad_${level}_$count -net_name clk_pad_${level}_$count
    incr count
  }
  estimate_parasitics -placement
  set reference [balance_mean $ungated]
  puts [format "clock balance: padding level %d, %d buffers, ungated registers at %.1f ps" $level $count $reference]
}

# Tap each sink where its registers reach the target, then correct twice
# A tap takes a few new sinks only, and a gate only a tap nearby, since each
# sink's load and wire slow the tap for the others
foreach pass {1 2 3} {
  set taps {}
  foreach net [balance_tree $clock_root] {
    if {[dict exists $kept_off $net]} {
      continue
    }
    set tap [balance_tap $net]
    if {[lindex $tap 0] ne ""} {
      lappend taps [concat [list $net] $tap]
    }
  }
  set wanted [dict create]
  foreach sink $sinks {
    if {$pass == 1} {
      dict set wanted $sink [expr {$target - $sink_depth($sink)}]
      continue
    }
    set late [expr {[balance_sink_arrival $sink] - $target}]
    if {abs($late) > $gate_tolerance} {
      dict set wanted $sink [expr {[balance_arrival [balance_pin $sink]] - $late}]
    }
  }
  set moved 0
  set added [dict create]
  dict for {sink arrival_wanted} $wanted {
    if {[$sink getNet] ne "NULL" && abs([balance_arrival [balance_pin $sink]] - $arrival_wanted) <= $gate_tolerance} {
      continue
    }
    set reach $gate_tap_distance
    set box [$sink getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      if {(abs($x - $sink_x) + abs($y - $sink_y)) / double($units) > $reach ||
          ([dict exists $added $net] && [dict get $added $net] >= $tap_capacity)} {
        continue
      }
      if {abs($arrival - $arrival_wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($arrival - $arrival_wanted)}]
      }
    }
    if {$best eq "" && [$sink getNet] eq "NULL"} {
      error "clock balance: no tap within $reach um of [[$sink getInst] getName]"
    }
    if {$best eq ""} {
      continue
    }
    if {$best ne [$sink getNet]} {
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $best
      dict incr added $best
      incr moved
    }
  }
  estimate_parasitics -placement
  puts "clock balance: pass $pass moved $moved sinks"
}

# Remove the tree buffers that the moves left without loads
set removed 0
foreach net [lreverse [balance_tree $clock_root]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
    continue
  }
  set inst [$driver getInst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
if {$removed > 0} {
  estimate_parasitics -placement
}
puts "clock balance: removed $removed unloaded tree buffers"

# Report each sink's lag behind the target
set worst 0.0
if {[info exists balance_blocks]} {
  foreach pin $balance_blocks {
    set fast_lag [expr {[balance_arrival [balance_pin $pin] fast] + [dict get $clock_latency [[[$pin getInst] getMaster] getName] FF] \
      - [balance_mean_fast $ungated]}]
    puts [format "clock balance: %s port registers %+.1f ps from the target (slow corner), %+.1f ps from the registers' mean (fast corner)" \
      [[$pin getInst] getName] [expr {[balance_sink_arrival $pin] - $target}] $fast_lag]
  }
}
foreach sink $sinks {
  set late [expr {[balance_sink_arrival $sink] - $target}]
  if {abs($late) > abs($worst)} {
    set worst $late
  }
}
puts [format "clock balance: ungated registers at %.1f ps, worst sink %+.1f ps from the target %.1f ps (slow corner)" \
  [balance_mean $ungated] $worst $target]
