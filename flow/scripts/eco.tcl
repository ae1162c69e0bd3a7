# Slew, capacitance and hold repair on the routed database

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
# Start from the clock balance on the routes where the level has one (eco_clock.tcl)
set start 6_3_route
set start_guide 6_2_route
if {[info exists eco_clock_balance] && $eco_clock_balance} {
  set start 6_4_clock
  set start_guide 6_4_clock
}
read_db $build/$start.odb
set eco_start $start
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
set block [ord::get_db_block]

# Time the routed wires as extracted after routing, since extraction in
# this session would drop the wires' patches, and read the constraints
# again so that the port budgets follow the extracted tree
read_parasitics $build/$start.spef
read_constraints
puts [format "eco: before, setup %.1f ps (SS), hold %.1f ps (FF)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

source flow/scripts/eco_procs.tcl

if {$eco_repair} {
  # Slew, capacitance, setup, and hold with margin at the fast corner, keeping
  # setup, on the wires as routed. eco_slew.tcl follows, in rounds of their own.
  # Setup repair comes first, since the earlier stages put hold buffers in on
  # estimated wires: in r16's top, capture-plane inputs carried seven, with
  # +48 ps of hold left at FF and -32.1 ps of setup at SS after the global
  # route. On that database setup repair went to +0.6 ps (8 buffers inserted,
  # 4 cells swapped to a faster threshold), and hold repair after it left
  # +5.0 ps at FF. It removes no buffer, since a buffer removed while the route
  # is incremental can stop the router (GRT-0229, see global_route.tcl).
  # The scan feeds' repeaters and port buffers may change size on the
  # extracted wires; their nets stay kept (dont_touch), so that repair puts no
  # buffer on them. In a trial detailed route from r18's global route,
  # scan_out[166] missed setup by 77.2 ps at SS: the BUFx6f above tile 6 drove
  # its first span, 87 um on M6 and 120 um on M7 (56 fF), at 160 ps of slew.
  set kept_cells 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr kept_cells
    }
  }
  puts "eco: $kept_cells kept cells freed for sizing"
  set before [eco_lock]
  read_guides $build/$start_guide.guide
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_design {*}$design_margins
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
    -skip_buffer_removal
  repair_hold

  # Put a buffer before each endpoint that repair left under the margin at either corner
  for {set round 1} {$round <= 3} {incr round} {
    if {[eco_hold_buffers $hold_margin hold_eco_$round] == 0} {
      break
    }
  }
  eco_route $before "hold repair" $build/6_4_eco.guide
}

# Save the routes, then report timing on the extracted wires
eco_save
source flow/scripts/report_stage.tcl
report_stage 6_4_eco
