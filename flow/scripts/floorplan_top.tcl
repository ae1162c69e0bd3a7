# Top floorplan

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tiles and SRAMs by master and instance name
set tiles [dict create]
set histories [dict create]
set pattern {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "acq_tile" && [regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_history_(\d+)\.u_sram$} $name -> index]} {
    dict set histories $index $inst
  } elseif {$master eq "fakeram7_128x64" && $name eq "u_pattern.u_sram"} {
    set pattern $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $tiles] != 8 || [dict size $histories] != 6 || $pattern eq {}} {
  error "floorplan: found [dict size $tiles] tiles, [dict size $histories] history SRAMs and [llength $pattern] pattern SRAM"
}

# Read the macro sizes in um
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set history_master [[dict get $histories 0] getMaster]
set history_width [expr {[$history_master getWidth] / double($dbu)}]
set history_height [expr {[$history_master getHeight] / double($dbu)}]
puts [format "floorplan: tile %.3f x %.3f um, history SRAM %.3f x %.3f um" \
  $tile_width $tile_height $history_width $history_height]

# Read the site
set site_width 0
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}

# The fixed die holds the columns and the tile rows; the west strip and the
# spine share the spare width
set width [expr {$west_strip + $history_width + $spine + 2 * $tile_width + $channel + 2 * $core_margin}]
set height [expr {$south_band + 4 * $tile_height + 3 * $row_gap + $north_band + 2 * $core_margin}]
lassign $die_size die_width die_height
if {$width > $die_width + 1e-6 || $height > $die_height + 1e-6} {
  error [format "floorplan: columns and rows need %.3f x %.3f um, more than the fixed %.3f x %.3f um" \
    $width $height $die_width $die_height]
}
set spare [expr {$die_width - $width}]
set west_strip [expr {$west_strip + $spare / 2}]
set spine [expr {$spine + $spare / 2}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]

# Round down to a grid step, in um
proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
set track [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]

# Tell whether a macro's pins lie on the top's tracks
# One pin a layer is checked, because each layer's pins of a macro share its track grid.
proc pins_on_tracks {inst} {
  global block
  set checked {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getName] in $checked} {
      continue
    }
    lappend checked [$layer getName]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set twice_centre [expr {[$box yMin] + [$box yMax]}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set twice_centre [expr {[$box xMin] + [$box xMax]}]
    }
    if {($twice_centre - 2 * $origin) % (2 * $step) != 0} {
      return 0
    }
  }
  return 1
}

# Place a macro on the site grid with its pins on the tracks
# The next sites in the given direction are tried until the pins land on
# tracks. A mirrored tile can have both only when its width is a multiple
# of 6 nm, the common step of the site and M5 grids, and otherwise keeps
# the site grid.
proc place_on_grids {inst x y orient direction} {
  global site_width dbu
  $inst setOrient $orient
  set found 0
  for {set step 0} {$step < 8 && !$found} {incr step} {
    set candidate [expr {$x + $direction * $step * $site_width}]
    $inst setLocation [expr {round($candidate * $dbu)}] [expr {round($y * $dbu)}]
    set found [pins_on_tracks $inst]
  }
  if {!$found} {
    set candidate $x
    puts "floorplan: [$inst getName] keeps the site grid, with pins off the track grid"
  }
  place_macro -macro_name [$inst getName] -location [list $candidate $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place the tiles, column A mirrored so that the pins of both columns face the channel
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set history_x [snap [expr {$core_left + $west_strip}] $site_width]
set column_x [list \
  [snap [expr {$history_x + $history_width + $spine}] $site_width] \
  [snap [expr {$history_x + $history_width + $spine + $tile_width + $channel}] $site_width]]
set row_pitch [snap [expr {$tile_height + $row_gap}] $track]
set top_row_y [snap [expr {$core_top - $north_band - $tile_height}] $track]
dict for {index inst} $tiles {
  set row [expr {$index >> 1}]
  set column [expr {$index & 1}]
  place_on_grids $inst [lindex $column_x $column] [expr {$top_row_y - $row * $row_pitch}] \
    [lindex {MY R0} $column] [lindex {1 -1} $column]
}

# Stack the history SRAMs from u_history_0 at the north, centred on the tile array
set array_bottom [expr {$top_row_y - 3 * $row_pitch}]
set array_middle [expr {($array_bottom + $top_row_y + $tile_height) / 2}]
set history_pitch [expr {ceil(($history_height + $history_gap) / $track - 1e-9) * $track}]
set stack_top [expr {$array_middle + (6 * $history_pitch - $history_gap) / 2}]
dict for {index inst} $histories {
  set y [snap [expr {$stack_top - $index * $history_pitch - $history_height}] $track]
  place_on_grids $inst $history_x $y R0 1
}

# Place the pattern SRAM in the south band, mirrored so that its pins face the band's logic
place_on_grids $pattern $history_x [expr {ceil([$core yMin] / double($dbu) / $track) * $track}] MY 1

# Report the columns
set column_a_x [expr {[[[dict get $tiles 0] getBBox] xMin] / double($dbu)}]
set column_b_x [expr {[[[dict get $tiles 1] getBBox] xMin] / double($dbu)}]
puts [format "floorplan: die %.3f x %.3f um, core margin %.3f um" $die_width $die_height $core_margin]
puts [format "floorplan: west strip %.3f, history %.3f, spine %.3f, column A %.3f, channel %.3f, column B %.3f um" \
  [expr {$history_x - $core_left}] $history_width [expr {$column_a_x - $history_x - $history_width}] \
  $tile_width [expr {$column_b_x - $column_a_x - $tile_width}] $tile_width]
puts [format "floorplan: tile rows %.3f um apart, north band %.3f um, south band %.3f um" \
  [expr {$row_pitch - $tile_height}] [expr {$core_top - $top_row_y - $tile_height}] \
  [expr {$array_bottom - [$core yMin] / double($dbu)}]]
foreach inst [concat [dict values $tiles] [dict values $histories] $pattern] {
  set box [$inst getBBox]
  puts [format "floorplan: %-22s %-3s at %8.3f %8.3f" [string map {\\ {}} [$inst getName]] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Remove rows under the macros and their halos, and insert taps
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins
source $pin_script

# Save the floorplan and a picture
report_design_area
write_db $build/3_floorplan.odb
save_image -width 1200 $build/3_floorplan.png
