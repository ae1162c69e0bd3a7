# Top clock gates tapped early and delayed to the target

# At the top, the register tree's nets near a gate arrive either too late
# for it, since every leaf is padded to the tiles' port registers, or far too
# early, on the tiles' own tree. r12 left the report-row gate 185 ps late.
# So each gate that the balance left off the target by more than the
# tolerance is moved to the latest tap within reach that arrives no later
# than it needs, the tiles' tree included, and buffers are then put before
# its clock pin, one at a time, until its registers meet the target.
# The procedures and the sinks come from cts_balance.tcl, sourced before.

# Put a buffer before a clock pin, beside its cell
proc balance_pad_pin {iterm cell name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -load_pins [list [balance_pin $iterm]] -buffer_cell $cell \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name $name -net_name ${name}_clock
}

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

# Find how late a gate's registers come against the target
proc balance_gate_late {sink} {
  global target
  return [expr {[balance_sink_arrival $sink] - $target}]
}

# Collect the taps: the register tree without the port's own net, and the
# tiles' tree below its inverter pair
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
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [balance_arrival [balance_pin $driver]] $x $y]
  }
  return $taps
}

# Find the latest tap within reach of a pin that arrives a tolerance before
# it is wanted, since padding can only delay, and no more than the padding
# span before, which keeps the chain of buffers short. A tap's arrival is
# taken at its driver's output plus the delay of the wire to the pin, at half
# its resistance times its capacitance for the squared distance: at the top a
# wire of 150 um adds some 40 ps, which r12's trials missed.
proc balance_early_tap {iterm wanted taps reach added} {
  global gate_tolerance gate_pad_span gate_tap_wire tap_capacity
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_arrival -1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    set arrival [expr {$arrival + $gate_tap_wire * $distance * $distance}]
    if {$arrival > $wanted - $gate_tolerance || $arrival < $wanted - $gate_pad_span || $arrival <= $best_arrival ||
        $distance > $reach ||
        ([dict exists $added $net] && [dict get $added $net] >= $tap_capacity)} {
      continue
    }
    set best $net
    set best_arrival $arrival
  }
  return $best
}

# Two passes, since each move loads its tap and can move the gates already on it
set taps [balance_gate_taps]
set added [dict create]
set padded 0
set pads [dict create]
set pad_names [dict create]
foreach pass {1 2} {
  foreach sink $sinks {
    set late [expr {[balance_sink_arrival $sink] - $target}]
    if {abs($late) <= $gate_tolerance} {
      continue
    }
    set gate [[$sink getInst] getName]
    set before $late

    # A gate with buffers before it only takes more, if it is still early
    if {[dict exists $pads $sink]} {
      lassign [balance_pad $sink $gate_pad_cell clkbuf_gate_pad_[dict get $pad_names $sink] [dict get $pads $sink] \
        $gate_pad_levels [list balance_gate_late $sink] -$gate_tolerance] level late
      dict set pads $sink $level
      puts [format "clock gate taps: pass %d, %s from %+.1f to %+.1f ps of the target, %d buffers" \
        $pass $gate $before $late $level]
      continue
    }
    set wanted [expr {[balance_arrival [balance_pin $sink]] - $late}]
    set tap [balance_early_tap $sink $wanted $taps $gate_early_tap_distance $added]
    if {$tap eq ""} {
      puts [format "clock gate taps: pass %d, %s %+.1f ps from the target, no tap within %d um and %d ps before it is wanted" \
        $pass $gate $late $gate_early_tap_distance $gate_pad_span]
      continue
    }
    set original [$sink getNet]
    if {$tap ne $original} {
      $sink disconnect
      $sink connect $tap
      estimate_parasitics -placement
    }

    # Go back to the first tap if the new one leaves the gate late and no
    # nearer the target
    set late [expr {[balance_sink_arrival $sink] - $target}]
    if {$late > $gate_tolerance && $late >= abs($before)} {
      $sink disconnect
      $sink connect $original
      estimate_parasitics -placement
      puts [format "clock gate taps: pass %d, %s %+.1f ps from the target, %+.1f ps on %s, left on %s" \
        $pass $gate $before $late [$tap getName] [$original getName]]
      continue
    }
    dict incr added $tap
    lassign [balance_pad $sink $gate_pad_cell clkbuf_gate_pad_$padded 0 $gate_pad_levels \
      [list balance_gate_late $sink] -$gate_tolerance] level late
    if {$level > 0} {
      dict set pads $sink $level
      dict set pad_names $sink $padded
    }
    incr padded
    puts [format "clock gate taps: pass %d, %s from %+.1f to %+.1f ps of the target, on %s and %d buffers" \
      $pass $gate $before $late [$tap getName] $level]
  }
}
