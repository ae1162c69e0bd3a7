# Top clock leaves split by place

# The tree builder clusters the sinks of a large net only. Below the top's
# smaller gates (the gather, centre and row gates, 192 registers each) it
# drives the registers straight from the H-tree's last level, some 12 to a
# branch over 18 by 50 um, and the long-wire repair then hangs up to 23
# registers on one buffer along the spine. Routed, r19's gather registers
# came at up to 98.7 ps of clock slew at TT (net9910: 19 registers over
# 13 by 50 um, 12.5 fF on 3.4 kOhm of wire and vias). So each net's
# registers are cut by place, at the median of the longer side, into groups
# no larger than one of the builder's clusters, and each group gets its own
# buffer at its centre.

# Collect the top's clock nets, through buffers, inverters and gates
proc leaf_clock_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [[lindex $nets $index] getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "" && $output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

proc leaf_pin_place {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a group of register pins in two until each fits one cluster
proc leaf_groups {pins max_loads max_span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [leaf_pin_place $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $max_loads && max($width, $height) <= $max_span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [leaf_pin_place $pin] $axis] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [leaf_groups [lrange $sorted $half end] $max_loads $max_span]]
}

# Farthest register pin from the net's driver, in DBU
# The long-wire repair above buffers a leaf net every 60 um from its driver,
# and so leaves its last buffer up to 60 um from the registers that it
# drives. In r23's routed top 20 such nets, each a cluster of up to 21
# gather or centre registers within 20 um, hung 47 to 68 um from their
# BUFx12f driver (net10021: 20 registers, 106.3 ps of clock slew at TT on
# u_gather.feed_data[7]). A cluster that lies farther than a cluster's span
# from its driver therefore gets its own buffer at its centre, as a cut group does.
proc leaf_reach {net registers} {
  set driver {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq {}} {
    return 0
  }
  lassign [leaf_pin_place $driver] dx dy
  set reach 0
  foreach pin $registers {
    lassign [leaf_pin_place $pin] x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  return $reach
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaf_span [expr {round($cts_cluster_diameter * $units)}]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set split_nets 0
set leaf_buffers 0
foreach net [leaf_clock_nets [[$block findBTerm $balance_clock] getNet]] {
  # Find the net's register clock pins
  set registers {}
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] < 2} {
    continue
  }
  set groups [leaf_groups $registers $cts_cluster_size $leaf_span]
  if {[llength $groups] < 2 && [leaf_reach $net $registers] <= $leaf_span} {
    continue
  }

  # Drive each group from a buffer at its centre
  incr split_nets
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [leaf_pin_place $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name clkbuf_top_leaf_$leaf_buffers
    set inst [odb::dbInst_create $block $leaf_master $name]
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach pin $group {
      $pin disconnect
      $pin connect $output
    }
    incr leaf_buffers
  }
}
estimate_parasitics -placement
puts "clock leaves: $split_nets nets split or far from their driver, $leaf_buffers leaf buffers of $clock_leaf_buffer"
