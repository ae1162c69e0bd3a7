# SRAM clock gates on the register tree

# The arrival, pin and tree procedures come from cts_balance.tcl, and the
# padding procedure from cts_gate_taps.tcl, sourced before

# Find the flop behind a pin, through buffers and inverters only
proc launching_flop {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

# Find how far an SRAM's clock comes after its launching flops at the fast corner
proc sram_clock_lag {sram_clock mean} {
  return [expr {[balance_arrival $sram_clock fast] - $mean}]
}

# Collect the nets of the ungated tree, from the root through buffers
set block [ord::get_db_block]
set tree_nets [list [[$block findBTerm clk_core] getNet]]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach pin [[lindex $tree_nets $index] getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend tree_nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "clock tree: [llength $tree_nets] nets in the ungated clk_core tree"

# The tiles' tree, below its inverter pair, offers early taps too
set drive [$block findInst tile_clock_root_drive]
if {$drive ne "NULL"} {
  lappend tree_nets {*}[balance_tree [[$drive findITerm Y] getNet]]
}

# Tap each gate on the latest tree net near the gate that leads the SRAM's
# launching flops by the lead plus the gate's own delay at the fast corner,
# or failing that on the earliest one, so that a lead falls short rather than
# turning negative. The clock port's own net is no tap: at no distance and
# no arrival, it would win every time and give a lead of some 250 ps.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set gate $inst
  set gate_name [$gate getName]
  set loads [[[$gate findITerm GCLK] getNet] getITerms]
  for {set index 0} {$index < [llength $loads]} {incr index} {
    set pin [lindex $loads $index]
    set load [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      lappend loads {*}[[[$load findITerm Y] getNet] getITerms]
    } elseif {[[$load getMaster] isBlock]} {
      set sram $load
    }
  }
  set arrivals {}
  foreach sram_pin [$sram getITerms] {
    if {![$sram_pin isInputSignal] || [[$sram_pin getMTerm] getName] eq "clk"} {
      continue
    }
    set flop [launching_flop $sram_pin]
    if {$flop ne ""} {
      lappend arrivals [balance_arrival [balance_pin [$flop findITerm CLK]] fast]
    }
  }
  if {$arrivals eq {}} {
    error "clock tree: no launching flop found for [$sram getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Pick the tap twice, the second time with the gate's delay as measured on the first
  lassign [$gate getLocation] gate_x gate_y
  set gate_delay 0.0
  foreach attempt {1 2} {
    set target [expr {$mean - $sram_clock_lead - $gate_delay}]
    set best ""
    set best_error 1e9
    foreach net $tree_nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [balance_is_pad [$driver getInst]]} {
        continue
      }
      set arrival [balance_arrival [balance_pin $driver] fast]
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
      if {$distance > $sram_tap_distance} {
        continue
      }
      set error [expr {$arrival <= $target ? $target - $arrival : 1000.0 + $arrival - $target}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "clock tree: no tree net within $sram_tap_distance um of $gate_name"
    }
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $best
    estimate_parasitics -placement
    set sram_clock [balance_pin [$sram findITerm clk]]
    set gate_delay [expr {[balance_arrival $sram_clock fast] - [balance_arrival [balance_pin $clock_pin] fast]}]
  }
  # Delay a gate that leads by too much by buffers before its clock pin
  lassign [balance_pad $clock_pin $gate_pad_cell clkbuf_sram_pad_[$sram getName] 0 $gate_pad_levels \
    [list sram_clock_lag $sram_clock $mean] [expr {-$sram_clock_lead - $gate_tolerance}]] level lag
  set lead [expr {-$lag}]
  puts [format "clock tree: %s on %s and %d buffers, launch mean %.1f ps, SRAM clock lead %.1f ps, gate %.1f ps (FF)" \
    $gate_name [$best getName] $level $mean $lead $gate_delay]
}
