# Clock balance on the routed wires

# The tree stage balances the top's sinks on estimated wires, and routing
# moves them. In r21's top the routed tree came 49 ps earlier than the global
# route's estimate at SS and 25 ps at FF on the mean, with a spread of 12 and
# 8 ps between sinks (from -80 to -22 ps at SS), and the tiles' own tree only
# 25 and 13 ps earlier: every group of top registers came before the tiles'
# port registers, by 27 ps (the rows) to 58 ps (the centre stage) at SS. The
# capture planes then missed setup from tap_data by 22.5 ps at SS, and the
# centre stage's feeds into the rows missed hold by 29.2 ps at FF, 116 ps of
# skew between two top registers. Hold repair on those routes put in 1,181
# buffers, whose route did not close.
#
# So each sink, each clock gate with registers and each ungated cluster, is
# measured again on the extracted wires against the tiles' port registers,
# blended between SS and FF as the tree stage does, and an early sink gets
# pads before it, a late one loses pads, and only those nets are routed again.

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
if {![info exists eco_clock_balance] || !$eco_clock_balance} {
  puts "eco clock: no clock balance on the routes at $::env(LEVEL)"
  exit
}
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/6_3_route.odb
set eco_start 6_3_route
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
set block [ord::get_db_block]
read_parasitics $build/6_3_route.spef
read_constraints
foreach corner {SS TT FF} {
  source $::env(BUILD)/acq_tile/clock_latency_$corner.tcl
}
source flow/scripts/eco_procs.tcl
source flow/scripts/clock_balance_procs.tcl

# The tiles' clock pins, the register tree's root and the tiles' tree
set clock_root [[$block findBTerm $balance_clock] getNet]
set balance_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} {
    lappend balance_blocks [$inst findITerm clk_core]
  }
}
set roots [list $clock_root]
set tile_drive [$block findInst tile_clock_root_drive]
if {$tile_drive ne "NULL"} {
  lappend roots [[$tile_drive findITerm Y] getNet]
}

# Keep the registers of a list of clock pins: the tiles' and the SRAMs' clock
# pins count as sequential, and their gates and taps are set apart, the
# SRAMs' to lead their launching flops (cts_macros_attach.tcl)
proc eco_clock_registers {pins} {
  return [lmap pin $pins {
    if {[[[$pin getInst] getMaster] isBlock]} continue
    set pin
  }]
}

# Collect the clusters inside a gate's subtree: for each net below the gate
# that drives registers through a buffer, the first buffer of the chain of
# single-load pads above it, with the registers below. A gate with 192
# registers spreads them over its subtree's leaves, and in r23's sign-off one
# gather register came 97.3 ps before the mean at SS while its gate, measured
# by the mean of all 192, sat on the target.
proc eco_clock_gate_clusters {root} {
  set clusters [dict create]
  foreach net [balance_tree $root] {
    set registers [eco_clock_registers [lmap pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {![$pin isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
      set pin
    }]]
    set driver [$net getFirstOutput]
    if {$registers eq {} || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    while {1} {
      set above [[$inst findITerm A] getNet]
      set up [$above getFirstOutput]
      if {$above eq $root || $up eq "NULL" || [llength [$above getITerms]] != 2 ||
          ![regexp {^clkbuf_(pad|top_pad)_} [[$up getInst] getName]]} {
        break
      }
      set inst [$up getInst]
    }
    dict lappend clusters [$inst findITerm A] {*}$registers
  }
  return $clusters
}

# Gather the sinks: each gate with registers behind it, and each ungated
# cluster on either tree, since the tree stage taps sinks on both
proc eco_clock_sinks {} {
  global roots block
  set groups [dict create]
  set tree_nets [dict create]
  foreach root $roots {
    foreach net [balance_tree $root] {
      dict set tree_nets $net 1
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] ||
        ![dict exists $tree_nets [[$inst findITerm CLK] getNet]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers [eco_clock_registers [lindex [balance_sinks $output] 0]]
    if {$registers ne {}} {
      set gate [$inst findITerm CLK]
      dict set groups $gate $registers
      dict for {sink cluster} [eco_clock_gate_clusters $output] {
        dict set groups $sink $cluster
        dict set ::sink_gate $sink $gate
      }
    }
  }
  set root_kept $::clock_root
  foreach root $roots {
    set ::clock_root $root
    dict for {sink registers} [balance_clusters] {
      set registers [eco_clock_registers $registers]
      if {$registers ne {}} {
        dict set groups $sink $registers
      }
    }
  }
  set ::clock_root $root_kept
  return $groups
}

# Where the tiles' port registers come, at SS and FF
proc eco_clock_targets {} {
  global balance_blocks clock_latency target fast_target
  set sum 0.0
  foreach pin $balance_blocks {
    set sum [expr {$sum + [balance_arrival [balance_pin $pin]] + [dict get $clock_latency [[[$pin getInst] getMaster] getName] SS]}]
  }
  set target [expr {$sum / [llength $balance_blocks]}]
  set fast_target [balance_fast_target]
}

# Report how far the sinks come from the targets
proc eco_clock_report {groups when} {
  global target fast_target gate_tolerance
  set worst 0.0
  set off 0
  set early 0
  dict for {sink registers} $groups {
    set late [balance_group_late $registers]
    if {abs($late) > $gate_tolerance} {
      incr off
    }
    if {$late < -$gate_tolerance} {
      incr early
    }
    if {abs($late) > abs($worst)} {
      set worst $late
      set worst_sink "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
  }
  if {$off > 0} {
    puts "eco clock: $when, worst sink $worst_sink"
  }
  puts [format "eco clock: %s, %d sinks, %d more than %.0f ps from the target %.1f ps (SS) and %.1f ps (FF), %d of them early, blended, worst %+.1f ps" \
    $when [dict size $groups] $off $gate_tolerance $target $fast_target $early $worst]
  puts [format "eco clock: %s, setup %.1f ps (SS), hold %.1f ps (FF)" $when \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

set sink_gate [dict create]
set groups [eco_clock_sinks]
eco_clock_targets
eco_clock_report $groups before

# Leave alone a cluster with other sinks, a tile or a clock gate below its
# first buffer, since its pads would move them too, and say how many
set sink_nets [dict create]
dict for {sink registers} $groups {
  dict lappend sink_nets [$sink getNet] $sink
}
foreach pin $balance_blocks {
  dict lappend sink_nets [$pin getNet] $pin
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict lappend sink_nets [[$inst findITerm CLK] getNet] [$inst findITerm CLK]
  }
}
# The registers on such a cluster's first net are padded one by one instead:
# in r24's sign-off u_gather.feed_data[158], alone with another cluster's
# buffer on its net, came 99.1 ps before the port registers' mean at SS.
set nested 0
set single 0
dict for {sink registers} $groups {
  if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
    continue
  }
  set output [[[$sink getInst] findITerm Y] getNet]
  foreach net [balance_tree $output] {
    if {[dict exists $sink_nets $net]} {
      dict unset groups $sink
      incr nested
      foreach pin $registers {
        if {[$pin getNet] eq $output} {
          dict set groups $pin [list $pin]
          if {[dict exists $sink_gate $sink]} {
            dict set sink_gate $pin [dict get $sink_gate $sink]
          }
          incr single
        }
      }
      break
    }
  }
}
puts "eco clock: $nested clusters with other sinks below them, $single of their registers taken one by one"

# Measure every sink first, then change the pads, since a change takes the
# extracted wires off the nets that it touches
# A cluster inside a gate's subtree is measured from its gate's registers,
# since the gate's own pads move it too
set lates [dict create]
dict for {sink registers} $groups {
  dict set lates $sink [balance_group_late $registers]
}
# The clusters of a gate are measured against its latest cluster, as far as
# the gate can then come earlier: by the pads before it, and by its own lead
# on the target. Measured against the gate's mean, as in r24's first routed
# balance, the late half of the clusters had no pad to lose: 72 sinks stayed
# late, most of them leaf buffers of the gather and centre gates, 40 to 71 ps
# after their gate's mean at SS, blended.
proc eco_clock_pads_before {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_top_pad_* [[$driver getInst] getName]] ||
        [llength [$net getITerms]] != 2} {
      break
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}
set gate_reference [dict create]
dict for {sink registers} $groups {
  if {![dict exists $sink_gate $sink] || ![dict exists $lates [dict get $sink_gate $sink]]} {
    continue
  }
  set gate [dict get $sink_gate $sink]
  set relative [expr {[dict get $lates $sink] - [dict get $lates $gate]}]
  if {![dict exists $gate_reference $gate] || $relative > [dict get $gate_reference $gate]} {
    dict set gate_reference $gate $relative
  }
}
dict for {gate latest} $gate_reference {
  set budget [expr {[eco_clock_pads_before $gate] * $eco_clock_pad_step + max(0.0, -[dict get $lates $gate])}]
  dict set gate_reference $gate [expr {max(0.0, min($latest, $budget))}]
}

# The gate then comes later by its clusters' planned pads, weighted by their
# registers, so its own pads count them
set gate_shift [dict create]
dict for {sink registers} $groups {
  if {![dict exists $sink_gate $sink] || ![dict exists $lates [dict get $sink_gate $sink]]} {
    continue
  }
  set gate [dict get $sink_gate $sink]
  set late [expr {[dict get $lates $sink] - [dict get $lates $gate] - [dict get $gate_reference $gate]}]
  dict set lates $sink $late
  if {$late < -$gate_tolerance} {
    set shift [expr {max(1, int(round(-$late / $eco_clock_pad_step))) * $eco_clock_pad_step}]
    dict set gate_shift $gate [expr {([dict exists $gate_shift $gate] ? [dict get $gate_shift $gate] : 0.0) +
      $shift * [llength $registers] / [llength [dict get $groups $gate]]}]
  }
}
dict for {gate shift} $gate_shift {
  dict set lates $gate [expr {[dict get $lates $gate] + $shift}]
}
set inside [llength [lmap sink [dict keys $groups] {if {![dict exists $sink_gate $sink]} continue; set sink}]]
puts "eco clock: $inside of the sinks are clusters inside a gate's subtree, measured from their gate"
if {[info exists ::env(ECO_CLOCK_DRY_RUN)]} {
  set planned 0
  set early 0
  set late 0
  dict for {sink late_ps} $lates {
    if {$late_ps < -$gate_tolerance} {
      incr early
      incr planned [expr {max(1, int(round(-$late_ps / $eco_clock_pad_step)))}]
    } elseif {$late_ps > $gate_tolerance} {
      incr late
    }
  }
  puts "eco clock: dry run, $early early sinks to get $planned pads, $late late sinks"
  set ranked [lsort -real -decreasing -index 1 [lmap {sink late_ps} $lates {
    list "[[$sink getInst] getName]/[[$sink getMTerm] getName]" [expr {abs($late_ps)}] $late_ps
  }]]
  foreach item [lrange $ranked 0 9] {
    puts [format "eco clock: dry run, %s %+.1f ps" [lindex $item 0] [lindex $item 2]]
  }
  exit
}
# Take off the pad after a cluster's first buffer only while that pad serves
# one load. The pad below the last one is the cluster's own buffer, and with
# it gone the registers hang on a BUFx2 pad: r26's routed balance left 22
# pads so, with 459 registers, and sign-off read 74.2 ps of clock-pin slew
# at TT on them (384 of 5,730 pins over 60 ps).
proc eco_clock_unpad_chain {iterm} {
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] != 2} {
    return 0
  }
  set below NULL
  foreach pin [[$output getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set below [[$pin getInst] findITerm Y]
    }
  }
  if {$below eq "NULL" || [$below getNet] eq "NULL" || [llength [[$below getNet] getITerms]] != 2} {
    return 0
  }
  return [balance_unpad_chain $iterm]
}

# Take off a cluster's first buffer itself, if it is a pad with one load,
# and hang that load on the pad's input net
proc eco_clock_unpad_first {iterm} {
  set pad [$iterm getInst]
  set output [$pad findITerm Y]
  if {![regexp {^clkbuf_(pad|top_pad)_} [$pad getName]] || $output eq "NULL" ||
      [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] != 2} {
    return 0
  }
  set net [$output getNet]
  set load NULL
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set load $pin
    }
  }
  if {$load eq "NULL"} {
    return 0
  }
  set input [$iterm getNet]
  $load disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $load connect $input
  return 1
}

set before [eco_lock]
read_guides $build/6_2_route.guide
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set pad_count 0
set padded 0
set unpadded 0
set stuck 0
set unpadded_nets {}
dict for {sink late} $lates {
  if {abs($late) <= $gate_tolerance} {
    continue
  }
  set count [expr {max(1, int(round(abs($late) / $eco_clock_pad_step)))}]
  if {$late < 0} {
    for {set index 0} {$index < $count} {incr index} {
      balance_pad_pin $sink $gate_pad_cell clkbuf_top_pad_eco_$pad_count
      incr pad_count
    }
    incr padded $count
    continue
  }
  # A late sink loses its own pads, then the padding below a cluster's first buffer
  set removed 0
  while {$removed < $count && [balance_unpad_pin $sink]} {
    incr removed
  }
  while {$removed < $count && [eco_clock_unpad_chain $sink]} {
    incr removed
  }
  set input [$sink getNet]
  if {$removed < $count && [eco_clock_unpad_first $sink]} {
    incr unpadded [incr removed]
    lappend unpadded_nets $input
    continue
  }
  if {$removed == 0} {
    incr stuck
    continue
  }
  incr unpadded $removed
  lappend unpadded_nets [$sink getNet]
  set output [[$sink getInst] findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend unpadded_nets [$output getNet]
  }
}
puts "eco clock: $padded pads added, $unpadded taken off, $stuck late sinks with no pad to take off"
eco_route $before "clock balance" $build/6_4_clock.guide $unpadded_nets

# Save the routes, then measure the sinks and time the extracted wires
eco_save 6_4_clock
set groups [eco_clock_sinks]
eco_clock_targets
eco_clock_report $groups after

# Clock-pin slew on the extracted wires
# The tree stage repairs its long wires on estimates, and the balance moves
# sinks after that: r27's routed top had 20 clock pins over the SDC's 80 ps
# at SS, on long spans round the tiles (wire10003 to wire10002, 123 um,
# 154.3 ps) and on a repeater that the balance gave two far gates
# (wire9982 to u_gather's and u_centre's gates, 85 um, 150.5 ps). A net with
# a pin over the target gets a repeater half way along its route with one
# bend round the blocks, driving its far loads, if those lie farther than
# the span; else its driver gets the next size up. Measured at the slow
# corner, where the limits bind.
source flow/scripts/clock_top_procs.tcl
set clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# The clock pins over the target, by net: {net {pin slew ...}}
proc eco_clock_slew_nets {} {
  global clock_slew_target
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_target} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict lappend nets $net [get_full_name $pin] $slew
    }
  }
  return $nets
}

# The weakest size in a list with half as much drive again as a cell's, or
# nothing: one step of the list (BUFx4 to BUFx4f) barely moves the slew
proc eco_clock_next_size {master sizes} {
  if {![regexp {^([A-Za-z]+)x([0-9]+)[a-z0-9]*_(.*)$} $master -> family strength flavour]} {
    return ""
  }
  foreach size $sizes {
    regexp {x([0-9]+)} $size -> drive
    if {$drive >= 1.5 * $strength} {
      return "${size}_$flavour"
    }
  }
  return ""
}

set units [$block getDbUnitsPerMicron]
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  set over [eco_clock_slew_nets]
  set count [tcl::mathop::+ 0 {*}[lmap {net pins} $over {expr {[llength $pins] / 2}}]]
  puts "eco clock slew: round $round, $count clock pins over $clock_slew_target ps on [dict size $over] nets"
  if {[dict size $over] == 0} {
    break
  }
  set before [eco_lock]
  read_guides $build/6_4_clock.guide
  global_route -start_incremental
  set changes 0
  set changed_nets {}
  dict for {net pins} $over {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco clock slew: [$net getName] is driven by a port and stays over"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] from_x from_y
    # The loads over the target, or every load if only the driver's own pin is
    set names [dict keys $pins]
    set far {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $names} {
        lappend far $iterm
      }
    }
    if {$far eq {}} {
      set far $loads
    }
    set sum_x 0
    set sum_y 0
    set reach 0.0
    foreach iterm $far {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sum_x $x
      incr sum_y $y
      set reach [expr {max($reach, (abs($x - $from_x) + abs($y - $from_y)) / double($units))}]
    }
    set to_x [expr {$sum_x / [llength $far]}]
    set to_y [expr {$sum_y / [llength $far]}]
    set worst [tcl::mathfunc::max {*}[dict values $pins]]
    if {$reach > $clock_slew_span && [regexp {^(BUF|INV|ICG)} $master]} {
      # A repeater half way along the route round the blocks
      set corner [balance_route_corner $from_x $from_y $to_x $to_y]
      if {$corner eq {}} {
        set corner [list $to_x $from_y]
      }
      lassign $corner corner_x corner_y
      set length [expr {abs($corner_x - $from_x) + abs($corner_y - $from_y) + abs($to_x - $corner_x) + abs($to_y - $corner_y)}]
      lassign [balance_route_point $from_x $from_y $corner_x $corner_y $to_x $to_y [expr {$length / 2.0}]] x y
      set name clkbuf_top_slew_$round\_$changes
      set output [balance_clock_buffer $clock_slew_repeater $name $x $y $net]
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      lappend changed_nets $net
      puts [format "eco clock slew: %s, %.1f ps, %d of %d loads up to %.0f um away, on %s" \
        [$net getName] $worst [llength $far] [llength $loads] $reach $name]
      incr changes
      continue
    }
    set sizes [expr {[string match ICG* $master] ? $clock_gate_sizes : $clock_buffer_sizes}]
    set stronger [eco_clock_next_size $master $sizes]
    if {$stronger eq "" || [[ord::get_db] findMaster $stronger] eq "NULL"} {
      puts [format "eco clock slew: %s, %.1f ps, driven by %s, has no stronger size and stays over" \
        [$net getName] $worst $master]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts [format "eco clock slew: %s, %.1f ps, %s from %s to %s" [$net getName] $worst [$inst getName] $master $stronger]
    incr changes
  }
  if {$changes == 0} {
    global_route -end_incremental -allow_congestion -guide_file $build/6_4_clock.guide
    break
  }
  eco_route $before "clock slew round $round" $build/6_4_clock.guide $changed_nets
  eco_save 6_4_clock
}
set over [eco_clock_slew_nets]
puts "eco clock slew: [tcl::mathop::+ 0 {*}[lmap {net pins} $over {expr {[llength $pins] / 2}}]] clock pins over $clock_slew_target ps after the repair"
eco_clock_report [eco_clock_sinks] "after the slew repair"
