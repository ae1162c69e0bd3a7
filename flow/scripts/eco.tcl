# Slew, capacitance and hold repair on the routed database

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/6_3_route.odb
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
set block [ord::get_db_block]

# Time the routed wires as extracted after routing, since extraction in
# this session would drop the wires' patches, and read the constraints
# again so that the port budgets follow the extracted tree
read_spef -corner slow $build/6_3_route.spef
read_spef -corner fast $build/6_3_route.spef
read_constraints
puts [format "eco: before, setup %.1f ps (SS), hold %.1f ps (FF)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

if {$eco_repair} {
  # Note every cell and its master, and lock them, so that legalizing moves only new cells
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # Repair hold with margin at the fast corner, keeping setup
  read_guides $build/6_2_route.guide
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # Repair slew and capacitance on the extracted wires, then hold
  repair_design {*}$design_margins
  repair_hold

  # Put a buffer before each endpoint that repair left under the margin at either corner
  for {set round 1} {$round <= 3} {incr round} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    if {$path_ends eq {}} {
      break
    }
    set index 0
    foreach path_end $path_ends {
      set pin [$path_end pin]
      insert_buffer -load_pins [list $pin] -buffer_cell [lindex $buffer_cell 0] \
        -buffer_name hold_eco_${round}_$index -net_name hold_eco_net_${round}_$index
      incr index
    }
    puts "eco: round $round, $index endpoints under the hold margin buffered"
  }
  detailed_placement

  # Remove the wires of every net whose pins changed, and unlock the cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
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
  set changed [lsort -unique $changed]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $changed] nets to route again"

  # Route the changed nets
  # The incremental global route counts the detailed wires against capacity
  # and reports congestion around the new cells, so it is allowed here, and the
  # detailed route settles it.
  global_route -end_incremental -allow_congestion -guide_file $build/6_4_eco.guide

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

# Save the routes, then report timing on the extracted wires
write_db $build/6_4_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_4_eco.spef
read_spef -corner slow $build/6_4_eco.spef
read_spef -corner fast $build/6_4_eco.spef
read_constraints
source flow/scripts/report_stage.tcl
report_stage 6_4_eco
