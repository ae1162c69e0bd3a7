# Scan chain stitching

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).targets.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops by clock
set flops_by_clock [dict create]
set tie_net [$block findNet scan_tie_low]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $root $inst
}
dict for {root flops} $flops_by_clock {
  puts "scan stitch: $root has [llength $flops] flops"
}

# Give each clock its chains, in port order
set chains_by_clock [dict create]
foreach {first last root} $scan_chain_ranges {
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict lappend chains_by_clock $root $chain
  }
}
dict for {root flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $root]} {
    error "scan stitch: no chains for clock $root"
  }
}

# Find the centre of a port's pins
proc port_x {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Order a strip of flops as a U: down its west half and up its east half
proc u_order {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  set down [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $west]
  set up [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $east]
  return [concat $down $up]
}

# Cut each clock's flops into strips by x, one strip a chain, matched to the chains' ports by x
set chain_flops [dict create]
dict for {root flops} $flops_by_clock {
  set chains [dict get $chains_by_clock $root]
  set chains [lsort -command {apply {{a b} {
    expr {[port_x "scan_in\[$a\]"] + [port_x "scan_out\[$a\]"] - [port_x "scan_in\[$b\]"] - [port_x "scan_out\[$b\]"]}
  }}} $chains]
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set count [llength $chains]
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $total / $count}]
    set to [expr {($index + 1) * $total / $count - 1}]
    dict set chain_flops [lindex $chains $index] [u_order [lrange $sorted $from $to]]
  }
}

# Find the centre of a port's first pin
proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the flop of a list nearest a point, leaving out those that match a pattern
proc nearest_flop {flops x y {excluded {}}} {
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {($excluded eq {} || ![regexp $excluded [$flop getName]]) && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Begin each chain at the flop nearest its scan_in port and end it at the
# flop nearest its scan_out port, since both port paths are timed in the
# functional mode too, at 40% of the period. The U's ends can lie far from the
# ports: in r21's top, chain 214's strip ran down the spine and its last flop,
# the centre stage's, reached scan_out[214] above the history column through
# 16 repeaters, 32.7 ps late at SS. A synchronizer's first stage ends no chain.
dict for {chain flops} $chain_flops {
  set first [nearest_flop $flops {*}[port_centre "scan_in\[$chain\]"]]
  set flops [concat [list [lindex $flops $first]] [lreplace $flops $first $first]]
  set rest [lrange $flops 1 end]
  set last [nearest_flop $rest {*}[port_centre "scan_out\[$chain\]"] $sync_first_stage]
  if {$last < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  set rest [concat [lreplace $rest $last $last] [list [lindex $rest $last]]]
  dict set chain_flops $chain [concat [list [lindex $flops 0]] $rest]
}

# Connect scan enable to every flop
$tie_net setDoNotTouch 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    $pin disconnect
    $pin connect $scan_enable
  }
}

# Stitch each chain from its input port, QN to SI, into a buffer that drives its output port
set buffer_master [$db findMaster [lindex $buffer_cell 0]]
set file [open $build/reports/scan_chains.txt w]
dict for {chain flops} $chain_flops {
  if {[llength $flops] > $max_chain_length} {
    error "scan stitch: chain $chain has [llength $flops] flops, more than $max_chain_length"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_$chain\_[$flop getId]"]
      [$flop findITerm QN] connect $net
    }
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master getName] eq [lindex $buffer_cell 0]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm [lindex $buffer_cell 1]]
    set tie_net_out [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength [$tie_net_out getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net_out getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net_out
    }
  } elseif {[$driver_master getName] eq [lindex $tie_low 0] && [llength [$port_net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm [lindex $buffer_cell 1]] connect $net
    [$buffer findITerm [lindex $buffer_cell 2]] connect $port_net
  } else {
    error "scan stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], neither a tie nor its buffer"
  }
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  puts $file "chain $chain clock [clock_root [[lindex $flops 0] findITerm CLK]] flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $file
puts "scan stitch: [dict size $chain_flops] chains, see reports/scan_chains.txt"

# Remove the scan tie, now that no pin needs it
foreach pin [$tie_net getITerms] {
  if {[[$pin getInst] getName] ne "scan_tie_low"} {
    error "scan stitch: [[$pin getInst] getName]/[[$pin getMTerm] getName] is still tied low"
  }
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

write_db $build/5_2_scan_stitch.odb
write_verilog $build/5_2_scan_stitch.v
