# Scan chain check

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).targets.tcl
set database $::env(CHECK_DB)

proc fail {message} {
  puts "check chains: FAIL $message"
  exit 1
}

foreach setting {scan_chain_ranges sync_first_stage max_chain_length} {
  if {![info exists $setting]} {
    fail "flow/config sets no $setting for $::env(LEVEL)"
  }
}
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
puts "chains: $database"

# Find the driver of a net, as an instance pin or an input port
proc driver {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list pin $pin]
    }
  }
  return {}
}

# Name the only signal input of a buffer or inverter, or nothing for other cells
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach pin [$inst getITerms] {
    set terminal [$pin getMTerm]
    if {[$terminal getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$terminal getIoType] eq "INPUT"} {
      lappend inputs $pin
    } else {
      incr outputs
    }
  }
  return [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}]
}

# Trace a clock pin back through buffers and clock gates to its port
array set clock_of_net {}
proc clock_root {pin} {
  global clock_of_net
  set net [$pin getNet]
  set path {}
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} {
      set root "unconnected"
    } elseif {[info exists clock_of_net([$net getId])]} {
      set root $clock_of_net([$net getId])
    } else {
      lappend path [$net getId]
      set found [driver $net]
      if {$found eq {}} {
        set root "undriven [$net getName]"
      } elseif {[lindex $found 0] eq "port"} {
        set root [lindex $found 1]
      } else {
        set inst [[lindex $found 1] getInst]
        set gate [$inst findITerm CLK]
        set input [expr {$gate ne "NULL" && [$inst findITerm GCLK] ne "NULL" ? $gate : [single_input $inst]}]
        if {$input eq ""} {
          set root "[$inst getName] ([[$inst getMaster] getName])"
        } else {
          set net [$input getNet]
        }
      }
    }
  }
  foreach id $path {
    set clock_of_net($id) $root
  }
  return $root
}

# Give each chain the clock that its port range names
array set chain_clock {}
foreach {first last clock} $scan_chain_ranges {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set chain_clock($chain) $clock
  }
}

# Count the chains of each block macro, from its scan outputs
set tile_chains 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set outputs [llength [lsearch -all [lmap terminal [[$inst getMaster] getMTerms] {$terminal getName}] "scan_out*"]]
    set tile_chains [expr {max($tile_chains, $outputs)}]
  }
}

# Trace every chain back from its scan output
set failures {}
set on_chain [dict create]
set lengths {}
set ports [lsort -dictionary [lmap port [$block getBTerms] {
  expr {[string match "scan_out*" [$port getName]] ? [$port getName] : [continue]}
}]]
foreach port_name $ports {
  regexp {\[(\d+)\]} $port_name -> chain
  set net [[$block findBTerm $port_name] getNet]
  set flops {}
  set tiles {}
  set start ""
  set seen {}
  while {$start eq ""} {
    if {[lsearch -exact $seen $net] >= 0} {
      set start "a loop"
      break
    }
    lappend seen $net
    set found [driver $net]
    if {$found eq {}} {
      set start "undriven net [$net getName]"
      break
    }
    if {[lindex $found 0] eq "port"} {
      set start [lindex $found 1]
      break
    }
    set pin [lindex $found 1]
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set terminal [[$pin getMTerm] getName]
    if {[string match SDFHx1_ASAP7_75t_* $master] && $terminal eq "QN"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $terminal -> inner]} {
      lappend tiles "[$inst getName]/$inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      set start "[$inst getName]/$terminal ($master)"
      break
    }
    if {$net eq "NULL"} {
      set start "an unconnected pin of [$inst getName]"
    }
  }

  # Judge the chain
  set count [llength $flops]
  lappend lengths $count
  if {$start ne "scan_in\[$chain\]"} {
    lappend failures "chain $chain starts at $start"
    continue
  }
  if {[llength $tiles] > 0} {
    # A tile's chain passes the top with no flop of the top on it
    set expected "g_tile\[[expr {$chain / $tile_chains}]\].u_tile/[expr {$chain % $tile_chains}]"
    if {[llength $tiles] != 1 || [string map {\\ {}} [lindex $tiles 0]] ne $expected || $count > 0} {
      lappend failures "chain $chain passes [join $tiles ,] with $count top flops, expected $expected alone"
    }
    continue
  }
  if {$count == 0 || $count > $max_chain_length} {
    lappend failures "chain $chain holds $count flops, limit 1 to $max_chain_length"
  }
  set clocks [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
  set expected [expr {[info exists chain_clock($chain)] ? $chain_clock($chain) : "none"}]
  if {$clocks ne [list $expected]} {
    lappend failures "chain $chain is clocked by [join $clocks {, }], expected $expected"
  }
  if {$count > 0 && [regexp $sync_first_stage [[lindex $flops end] getName]]} {
    lappend failures "chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
  }
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      lappend failures "[$flop getName] sits on chains [dict get $on_chain $flop] and $chain"
    }
    dict set on_chain $flop $chain
  }
  puts "chains: chain $chain, $count flops, clock [join $clocks {, }], last [[lindex $flops end] getName]"
}

# Check that every scan flop sits on a chain
set scan_flops 0
set first_stages 0
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    incr scan_flops
    incr first_stages [regexp $sync_first_stage [$inst getName]]
    if {![dict exists $on_chain $inst]} {
      lappend loose [$inst getName]
    }
  }
}
if {[llength $loose] > 0} {
  lappend failures "[llength $loose] of $scan_flops SDFHx1 flops sit on no chain, such as [lrange $loose 0 2]"
}

set summary "[llength $ports] chains, $scan_flops SDFHx1 flops, longest [tcl::mathfunc::max {*}$lengths],\
  $first_stages synchronizer first stages"
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "chains: $failure"
  }
  puts "check chains: FAIL [lindex $failures 0] ([llength $failures] faults in all, $summary)"
  exit 1
}
puts "check chains: PASS ($summary)"
