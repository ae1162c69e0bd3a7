# Procedures of the routed ECO rounds

# Lock every cell, so that legalizing moves only new ones, and note its master
proc eco_lock {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $before
}

# Signal nets named in a detailed route's violation report
# The session's database was saved after the route that wrote the report:
# 6_3_route_drc.rpt for a session that reads 6_3_route.odb, the ECO's
# 6_4_eco_drc.rpt for one that reads a database of the ECO's.
proc eco_drc_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name of $report in the database"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# Legalize the new and resized cells, unlock the rest, and check the placement
# A resized cell moves whatever its placement status, since one that grew in
# place overlaps its neighbour: r13's top (place6038, a locked BUFx2 to BUFx4)
# and a clean run of b8e4c59 (clkbuf_4_15__f_u_centre.data_clock, a fixed
# clock buffer, BUFx4 to BUFx6f, over hold17722) stopped the fill with
# DPL-0033. A fixed cell that moved is fixed again where it lands.
proc eco_legalize {before} {
  set block [ord::get_db_block]
  set refixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "FIRM"} {
      lappend refixed $inst
    }
    if {$status in {LOCKED FIRM}} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $refixed {
    $inst setPlacementStatus FIRM
  }
  if {$refixed ne {}} {
    puts "eco: [llength $refixed] resized fixed cells legalized: [join [lmap inst [lrange $refixed 0 9] {$inst getName}] { }]"
  }
  check_placement -verbose
}

# Legalize, remove the wires of every net whose pins changed, unlock the
# cells, and route the changed nets, with any others given
# The incremental global route counts the detailed wires against capacity
# and reports congestion around the new cells, so it is allowed here, and the
# detailed route settles it.
proc eco_route {before step guide {extra_nets {}}} {
  global build reports
  set block [ord::get_db_block]

  # Route again the nets that the last detailed route left in a violation:
  # r25's top ended its route on a short of a tile 7 scan feed jogging on M6
  # inside tile 5's north edge, and the ECO's routes leave such a net alone
  set report $reports/[expr {[string match 6_3_* $::eco_start] ? "6_3_route" : "6_4_eco"}]_drc.rpt
  set marked [eco_drc_nets $report]
  if {$marked ne {}} {
    puts "eco: $step, [llength $marked] nets in violations of [file tail $report] to route again: [join [lmap net [lrange $marked 0 9] {$net getName}] { }]"
  }
  set extra_nets [concat $extra_nets $marked]

  eco_legalize $before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed $net
      }
    }
  }
  # Nets that lost pins to a new cell's net, whose old wires still reach them
  set changed [lsort -unique [concat $changed $extra_nets]]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $step, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $changed] nets to route again"
  # with the level's arguments, as in global_route.tcl
  set arguments [expr {[info exists ::global_route_arguments] ? $::global_route_arguments : {}}]
  global_route -end_incremental -allow_congestion -guide_file $guide {*}$arguments

  # Route again after removing the wires of a net whose pin the router finds
  # no access to (DRT-1231), since that pin can sit on a net that the repair
  # did not touch, between wires that leave it no room
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/6_4_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$pins eq {} || $attempt == 3} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $pin in the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: no access to $pin, wires of [$net getName] removed"
    }
  }
}

# Put a buffer before each endpoint under a hold slack at either corner, and
# return how many
# Hold repair puts no buffer on a kept net, and insert_buffer refuses one
# too (RSZ-3017), so a kept scan feed is freed for its buffer and kept
# again with the buffer's net: r22's ECO stopped there on
# g_tile[0].u_tile/scan_in[4], 9.3 ps under its hold at FF.
proc eco_hold_buffers {slack prefix} {
  global buffer_cell
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $slack]
  set pins [lmap path_end $path_ends {$path_end pin}]
  set index 0
  set kept_endpoints 0
  foreach pin $pins {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set kept [$net isDoNotTouch]
    if {$kept} {
      $net setDoNotTouch 0
      incr kept_endpoints
    }
    insert_buffer -load_pins [list $pin] -buffer_cell [lindex $buffer_cell 0] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    if {$kept} {
      $net setDoNotTouch 1
      [sta::sta_to_db_net [get_nets -of_objects $pin]] setDoNotTouch 1
    }
    incr index
  }
  puts "eco: $prefix, $index endpoints under $slack ps buffered, $kept_endpoints of them on kept nets"
  return $index
}

# Count the pins over their slew or capacitance limit at either corner
proc eco_slew_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set output [utl::teeStringEnd]
  return [llength [regexp -all -inline -line {\(VIOLATED\)$} $output]]
}

# Find the nets of the pins over their slew or capacitance limit
proc eco_slew_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set output [utl::teeStringEnd]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $output] {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
      error "eco: no pin $pin in the netlist"
    }
    lappend nets [get_full_name [get_nets -of_objects $found]]
  }
  return [lsort -unique $nets]
}

# Save an ECO's database, extract it, and time the extracted wires at both corners
proc eco_save {{stage 6_4_eco}} {
  global build platform_dir
  write_db $build/$stage.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_parasitics $build/$stage.spef
  read_constraints
}
