# Top pins

set pin_block [ord::get_db_block]
set pin_tech [[ord::get_db] getTech]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_die [$pin_block getDieArea]

# Place pins in order along one edge, from a first position in um, alternating between layers
# Each pin lands on the nearest track of its layer, with the layer's
# minimum width and a length that meets its minimum area.
proc place_pin_group {names edge first pitch layers} {
  global pin_block pin_tech pin_dbu pin_die
  set index 0
  foreach name $names {
    set layer [$pin_tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$pin_block findTrackGrid $layer]
    set width [$layer getWidth]
    set length [expr {2 * int(ceil([$layer getArea] * $pin_dbu * $pin_dbu / $width / 2.0))}]
    set position [expr {round(($first + $index * $pitch) * $pin_dbu)}]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count step
      set size [list [expr {$length / double($pin_dbu)}] [expr {$width / double($pin_dbu)}]]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set size [list [expr {$width / double($pin_dbu)}] [expr {$length / double($pin_dbu)}]]
    }
    set position [expr {($origin + round(($position - $origin) / double($step)) * $step) / double($pin_dbu)}]
    set inset [expr {$length / 2.0 / $pin_dbu}]
    switch $edge {
      west { set location [list $inset $position] }
      east { set location [list [expr {[$pin_die xMax] / double($pin_dbu) - $inset}] $position] }
      south { set location [list $position $inset] }
      north { set location [list $position [expr {[$pin_die yMax] / double($pin_dbu) - $inset}]] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Read a macro's outline in um
proc macro_box {pattern} {
  global pin_block pin_dbu
  foreach inst [$pin_block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($pin_dbu)}] [expr {[$box yMin] / double($pin_dbu)}] \
        [expr {[$box xMax] / double($pin_dbu)}] [expr {[$box yMax] / double($pin_dbu)}]]
    }
  }
  error "pins: no macro matches $pattern"
}

# Place each bit plane's tap pins beside its history SRAM, south to north
# Pin m of plane b carries tap_data[6m + b], which its capture flop writes
# to the SRAM's wd_in[m].
set tap_pitch [expr {4 * [[$pin_tech findLayer M4] getPitch] / double($pin_dbu)}]
for {set plane 0} {$plane < 6} {incr plane} {
  lassign [macro_box u_history_$plane.u_sram] left bottom right upper
  set names {}
  for {set field 0} {$field < 256} {incr field} {
    lappend names "tap_data\[[expr {6 * $field + $plane}]\]"
  }
  set first [expr {($bottom + $upper) / 2 - 255 * $tap_pitch / 2}]
  place_pin_group $names west $first $tap_pitch {M4 M6}
}

# Place the tap valid, clock and reset pins in the gap between the middle SRAMs
lassign [macro_box u_history_2.u_sram] left gap_top
lassign [macro_box u_history_3.u_sram] left bottom right gap_bottom
place_pin_group {rst_core_n clk_core tap_valid} west [expr {($gap_bottom + $gap_top) / 2 - $tap_pitch}] \
  $tap_pitch {M4}

# Spread the result pins along the south band
lassign [macro_box {g_tile\[6\].u_tile}] left band_top
set names {res_valid}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend names "res_data\[$bit\]"
}
set band_pitch [expr {($band_top - 2.0) / [llength $names]}]
place_pin_group $names west 1.0 $band_pitch {M4 M6}

# Place the register port in the middle third of the south edge, clock and reset at its centre
set names {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "reg_wdata\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names "reg_addr\[$bit\]"
}
lappend names reg_write reg_req clk_cfg rst_cfg_n reg_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "reg_rdata\[$bit\]"
}
set edge_width [expr {[$pin_die xMax] / double($pin_dbu)}]
set south_pitch [expr {$edge_width / 3 / [llength $names]}]
place_pin_group $names south [expr {$edge_width / 3}] $south_pitch {M5 M7}

# Count the scan ports of the top and of each tile
set scan_ports 0
while {[$pin_block findBTerm "scan_in\[$scan_ports\]"] ne "NULL"} {
  incr scan_ports
}
set tile_chains 0
foreach mterm [[[ord::get_db] findMaster acq_tile] getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} {
    incr tile_chains
  }
}

# Place the north row's scan pins right above the tile's own pins
# The tile's pins lie on its north edge, so these nets need no jog in the
# narrow band above the tile row.
foreach tile {0 1} {
  set inst [$pin_block findInst "g_tile\\\[$tile\\\].u_tile"]
  set window {}
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    foreach direction {in out} {
      set iterm [$inst findITerm "scan_$direction\[$chain\]"]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $pin_dbu}]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      place_pin_group [list "scan_$direction\[[expr {$tile * $tile_chains + $chain}]\]"] north $x 0 \
        [list [$layer getName]]
      lappend window $x
    }
  }
  dict set windows $tile [list [tcl::mathfunc::min {*}$window] [tcl::mathfunc::max {*}$window]]
}

# Spread the other rows' scan pins over their column, beside the north row's pins, on M7
# These nets cross the tiles above on M7 and turn in the gap above their own tile.
foreach column {0 1} {
  lassign [macro_box "g_tile\\\[$column\\\].u_tile"] left bottom right
  lassign [dict get $windows $column] window_left window_right
  if {$window_left - $left > $right - $window_right} {
    set span [list [expr {$left + 1.0}] [expr {$window_left - 1.0}]]
  } else {
    set span [list [expr {$window_right + 1.0}] [expr {$right - 1.0}]]
  }
  set names {}
  for {set tile [expr {$column + 2}]} {$tile < 8} {incr tile 2} {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set port [expr {$tile * $tile_chains + $chain}]
      lappend names "scan_in\[$port\]" "scan_out\[$port\]"
    }
  }
  lassign $span first last
  place_pin_group $names north $first [expr {($last - $first) / ([llength $names] - 1)}] {M7}
}

# Place the top's own chains above the history column
lassign [macro_box u_history_0.u_sram] left bottom right
set names {}
for {set port [expr {8 * $tile_chains}]} {$port < $scan_ports} {incr port} {
  lappend names "scan_in\[$port\]" "scan_out\[$port\]"
}
set pitch [expr {($right - $left - 2.0) / [llength $names]}]
place_pin_group $names north [expr {$left + 1.0}] $pitch {M5 M7}

# Place the scan enable above the spine
lassign [macro_box {g_tile\[0\].u_tile}] spine_right
place_pin_group {scan_en} north [expr {($right + $spine_right) / 2}] 0 {M5}
