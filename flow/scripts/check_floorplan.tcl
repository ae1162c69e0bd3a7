# Floorplan and scan target check

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).targets.tcl
set database $::env(CHECK_DB)
set failures 0

proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match "SDFH*" [$master getName]] || [string match "DFFHQN*" [$master getName]]} {
    incr flops
  }
}

# Check outline and utilization
set ratio [expr {$die_height / $die_width}]
judge outline_ratio [expr {abs($ratio - $outline_ratio) <= $outline_ratio_tolerance}] \
  [format "height/width %.3f, target %.2f +- %.2f (%.1f x %.1f um)" $ratio $outline_ratio $outline_ratio_tolerance $die_width $die_height]
lassign $fixed_die fixed_width fixed_height
judge outline_fixed [expr {abs($die_width - $fixed_width) < 0.001 && abs($die_height - $fixed_height) < 0.001}] \
  [format "%.3f x %.3f um, fixed at %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
judge die_area [expr {$die_width * $die_height <= $max_die_area}] \
  [format "%.1f um2, at most %.1f um2" [expr {$die_width * $die_height}] $max_die_area]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
judge utilization [expr {$utilization <= $max_check_utilization}] \
  [format "%.1f%% of the free core area, at most %.1f%%" $utilization $max_check_utilization]

# Check pin sides
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[[$port getNet] isSpecial]} {
    continue
  }
  set side ""
  foreach rule $pin_sides {
    if {[string match [lindex $rule 0] $name]} {
      set side [lindex $rule 1]
      break
    }
  }
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set found [expr {$x <= [$die xMin] + $units ? "west" :
                     $x >= [$die xMax] - $units ? "east" :
                     $y <= [$die yMin] + $units ? "south" :
                     $y >= [$die yMax] - $units ? "north" : "inside"}]
    if {$found ne $side} {
      lappend misplaced "$name:$found"
    }
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] ports, misplaced: [lrange $misplaced 0 9]"

# Check macro orientation and keep-outs
set wrong {}
set close {}
array set matched {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach rule $macro_orientations {
    if {![regexp [lindex $rule 0] $name]} {
      continue
    }
    incr matched([lindex $rule 0])
    if {[$inst getOrient] ne [lindex $rule 1]} {
      lappend wrong "$name:[$inst getOrient]"
    }
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set near [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax]) / double($units)}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax]) / double($units)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $macro_keepout} {
      lappend close "$name/[$other getName]:[format %.2f $gap]"
    }
  }
}
foreach rule $macro_orientations {
  if {![info exists matched([lindex $rule 0])]} {
    lappend wrong "[lindex $rule 0]:no macro"
  }
}
judge macro_orientation [expr {[llength $wrong] == 0}] "[array size matched] rules matched, wrong: [lrange $wrong 0 9]"
judge macro_keepout [expr {[llength $close] == 0}] "gaps under $macro_keepout um: [lrange $close 0 9]"

# Check channels between tiles
if {[info exists channel_max]} {
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "acq_tile" ? $inst : [continue]}}]]
  set wide {}
  foreach one $tiles {
    foreach other $tiles {
      set a [$one getBBox]
      set b [$other getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($units)}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($units)}]
      set facing_x [expr {$gap_x > 0 && $gap_y < 0}]
      set facing_y [expr {$gap_y > 0 && $gap_x < 0}]
      set neighbour [expr {($facing_x && $gap_x < 2 * $channel_max + 1) || ($facing_y && $gap_y < [$a getDY] / double($units))}]
      if {$neighbour && max($facing_x * $gap_x, $facing_y * $gap_y) > $channel_max} {
        lappend wide "[$one getName]/[$other getName]"
      }
    }
  }
  judge channels [expr {[llength $tiles] == 8 && [llength $wide] == 0}] \
    "[llength $tiles] tiles, channels over $channel_max um: [lrange $wide 0 5]"
}

# Check routing layers of the flow
set top_layer [lindex [split $routing_layers -] end]
judge routing_layers [expr {$top_layer eq $max_signal_layer}] "signals up to $top_layer, limit $max_signal_layer"

# Check that the chains can hold every flop
set capacity [expr {$scan_chains * $max_chain_length}]
judge scan_capacity [expr {$flops <= $capacity}] "$flops flops in $scan_chains chains of at most $max_chain_length"

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
