# Repeater chains on the tiles' scan feeds at the top
#
# Sourced by place.tcl after the ports are buffered, before repair. Each tile
# chain runs from its scan_in port on the north edge to the tile's scan_in pin
# on the tile's north edge, and from the tile's scan_out pin back to its port.
# Between them lie the tile rows to the north, where only M7 is free, and the
# 12 um row gaps. In r13 repair buffered these nets with BUFx2 cells wherever
# the legalizer found room, and the routed wires carried 95 to 229 ps of
# delay a span: scan_out[172] missed its functional budget by 371.2 ps.
#
# Here each feed gets one strong buffer just north of the tile's pin, one in
# each row gap that it crosses, and a port buffer of the same cell, so that no
# span is longer than a tile row and its gap (about 120 um). The buffers and
# their nets are kept from repair (dont_touch), which would otherwise resize or
# rebuffer them on the placement's average wire estimate.
#
# Settings (flow/config/<level>.tcl): scan_feed_cell, and the tiles' master,
# chain count and the name pattern of the top's scan ports.

set feed_block [ord::get_db_block]
set feed_dbu [$feed_block getDbUnitsPerMicron]
set feed_master [[ord::get_db] findMaster $scan_feed_cell]
if {$feed_master eq "NULL"} {
  error "scan feeds: no master $scan_feed_cell"
}

# Centre of an instance pin or of a port's pin, in DBU
proc feed_pin_centre {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tiles, and the north edges of the tile rows in each column
set feed_tiles {}
set feed_row_tops {}
foreach inst [$feed_block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile"} {
    lappend feed_tiles $inst
    set box [$inst getBBox]
    lappend feed_row_tops [list [$box xMin] [$box yMax]]
  }
}
if {[llength $feed_tiles] != 8} {
  error "scan feeds: found [llength $feed_tiles] tiles, expected 8"
}

# The columns of the M7 straps, each widened by the clearance that keeps a
# repeater's pins and its M7 column off them. In r30's routed top the
# repeaters of scan_in[2] and scan_in[21] into tile 6 and scan_out[3] from
# tile 7 stood under a VSS and VDD strap pair, 1.2 um wide with its V6 vias
# onto the tiles' M6 supply pins. Their feeds ran on M7 beside the pair and
# crossed under it to reach the next repeater's pin. Over a tile only M7 is
# free, so each crossing became an M6 jog over the tile at y 251.28 um, which
# shorted to the VSS pin there. A spot whose cell would reach into such a
# column moves sideways out of it, so that each span runs on one M7 column
# from pin to pin.
set feed_strap_clearance [expr {round(0.5 * $feed_dbu)}]
set feed_keepouts {}
foreach net [$feed_block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend feed_keepouts [list [expr {[$box xMin] - $feed_strap_clearance}] [expr {[$box xMax] + $feed_strap_clearance}]]
      }
    }
  }
}
if {$feed_keepouts eq {}} {
  error "scan feeds: no M7 straps found"
}
# Merge the columns that overlap, such as a VSS and VDD pair
set feed_merged {}
foreach column [lsort -integer -index 0 $feed_keepouts] {
  lassign $column low high
  if {$feed_merged ne {} && $low <= [lindex $feed_merged end 1]} {
    lset feed_merged end 1 [expr {max([lindex $feed_merged end 1], $high)}]
  } else {
    lappend feed_merged [list $low $high]
  }
}
set feed_keepouts $feed_merged

# The lower-left x of a cell of the feed's master, in DBU, moved to the
# nearer side of any strap column that the cell would reach into
proc feed_clear_x {x} {
  global feed_keepouts feed_master
  set width [$feed_master getWidth]
  foreach column $feed_keepouts {
    lassign $column low high
    if {$x + $width > $low && $x < $high} {
      if {($x + $width / 2) - $low < $high - ($x + $width / 2)} {
        return [expr {$low - $width}]
      }
      return $high
    }
  }
  return $x
}

# The spots of a feed's buffers, from the tile's pin northwards: just north of
# the tile, then just north of each tile of the same column that lies north
# of it. Each lies straight south of the port, whose pins_top.tcl puts beside
# the north row's pins, so that each span crosses a tile row on M7 as one
# straight wire and turns only in the gap above its own tile. The one spot
# of a scan_out feed just north of its tile stays above the tile's pin, so
# that a repeater and not the tile's port drives the turn. In r17 the spots ran
# on a diagonal from the pin to the port, and the global router took the
# spans near the column's edge down the channel between the columns on M3
# (scan_in[161] to tile 6: 164 ps in its first span, -52.9 ps at a global
# route before repair). The global route assigns layers by resistance too
# (kidwelly_acq.route.tcl).
proc feed_spots {tile pin_xy port_xy direction} {
  global feed_row_tops feed_dbu macro_halo feed_master
  lassign $pin_xy px py
  lassign $port_xy qx qy
  set column [[$tile getBBox] xMin]
  set tops {}
  foreach entry $feed_row_tops {
    lassign $entry x top
    if {$x == $column && $top >= $py} {
      lappend tops $top
    }
  }
  set tops [lsort -integer $tops]
  # Clear the tiles' halo and keep the cell's own height above it
  set clearance [expr {round(([lindex $macro_halo 1] + 0.3) * $feed_dbu)}]
  set half_width [expr {[$feed_master getWidth] / 2}]
  set spots {}
  set near [expr {round(20 * $feed_dbu)}]
  # In r19's routed top the first span of tile 6's scan_out[22] ran 87 um along
  # the gap and 120 um over the next tile row (56 fF), and the slew session
  # left 17 pins at the end of such spans over 320 ps (up to 459.7 ps) with
  # BUFx8 drivers
  set feed_turn [expr {round(30 * $feed_dbu)}]
  foreach top $tops {
    set y [expr {$top + $clearance}]
    # The port buffer serves a spot next to the port
    if {abs($qy - $y) < $near} {
      continue
    }
    # A scan_out feed whose pin lies far from its port's line gets a second
    # spot in the same gap, at the turn, so that its first span is not the
    # run along the gap and a tile row together
    if {$direction eq "out" && $spots eq {} && abs($px - $qx) > $feed_turn} {
      set x [feed_clear_x [expr {$px - $half_width}]]
      lappend spots [list [expr {$x / double($feed_dbu)}] [expr {$y / double($feed_dbu)}]]
    }
    set x [feed_clear_x [expr {($direction eq "out" && $spots eq {} ? $px : $qx) - $half_width}]]
    lappend spots [list [expr {$x / double($feed_dbu)}] [expr {$y / double($feed_dbu)}]]
  }
  return $spots
}

# Build one chain. For a scan_in feed the buffers go in from the port south
# to the tile; for a scan_out feed from the tile north to the port. Each
# insert_buffer -net puts a buffer after the net's driver, so the chain grows
# from the driver's end.
set feed_count 0
set feed_nets 0
set feed_keep {}
foreach tile $feed_tiles {
  set tile_name [string map {\\ {}} [$tile getName]]
  if {![regexp {^g_tile\[(\d+)\]\.u_tile$} $tile_name -> tile_index]} {
    error "scan feeds: unexpected tile name $tile_name"
  }
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction chain]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan feeds: $tile_name/$pin is unconnected"
    }
    # Walk from the tile's pin through the buffers that global placement
    # left on the feed to the port buffer, and take out those between
    set port_buffer {}
    set between {}
    set walk $net
    while {$port_buffer eq {}} {
      set next {}
      foreach other [$walk getITerms] {
        if {[$other getInst] ne $tile && [lsearch -exact $between [$other getInst]] < 0} {
          lappend next [$other getInst]
        }
      }
      if {[llength $next] != 1 || [llength [$walk getBTerms]] != 0 || ![is_buffer [lindex $next 0]]} {
        error "scan feeds: [$walk getName] on $tile_name/$pin does not run through buffers to a port buffer"
      }
      set buffer [lindex $next 0]
      set far {}
      foreach buffer_pin [$buffer getITerms] {
        set candidate [$buffer_pin getNet]
        if {$candidate ne "NULL" && $candidate ne $walk && [$candidate getSigType] eq "SIGNAL"} {
          set far $candidate
        }
      }
      if {$far eq {}} {
        error "scan feeds: buffer [$buffer getName] on $tile_name/$pin has one net"
      }
      if {[llength [$far getBTerms]] == 1} {
        set port_buffer $buffer
        set port_xy [feed_pin_centre [lindex [$far getBTerms] 0]]
      } else {
        lappend between $buffer
        set walk $far
      }
    }
    if {$between ne {}} {
      remove_buffers {*}[lmap buffer $between {$buffer getName}]
      set net [$iterm getNet]
    }
    replace_cell [$port_buffer getName] $scan_feed_cell
    lappend feed_keep [$port_buffer getName]
    set spots [feed_spots $tile [feed_pin_centre $iterm] $port_xy $direction]
    if {$direction eq "in"} {
      set spots [lreverse $spots]
    }
    set current [$net getName]
    set step 0
    foreach spot $spots {
      set name "scan_feed_${tile_index}_${direction}_${chain}_$step"
      # insert_buffer appends a number to the names that it is given
      set buffer [get_full_name [insert_buffer -net [get_nets $current] -buffer_cell $scan_feed_cell \
        -location $spot -buffer_name $name -net_name ${name}_net]]
      lappend feed_keep $buffer
      # Go on from the net that the new buffer drives
      set current [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
      incr step
      incr feed_count
    }
    incr feed_nets
  }
}
# Keep every net at the repeaters' pins, since insert_buffer names the new
# net on the driver's side of each buffer
set feed_keep_nets [lsort -unique [lmap pin [get_pins -of_objects [get_cells $feed_keep] -filter "direction != internal"] {
  get_full_name [get_nets -of_objects $pin]
}]]
set_dont_touch [get_cells $feed_keep]
set_dont_touch [get_nets $feed_keep_nets]
puts "scan feeds: $feed_nets tile scan feeds, $feed_count $scan_feed_cell repeaters, port buffers resized to $scan_feed_cell"
