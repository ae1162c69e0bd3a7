# Slew and capacitance repair on the extracted ECO routes

# The nets that the ECO routes again can detour round its new cells: in r13's
# tile a flop output went from 2.9 to 22.2 fF of wire and 410 ps of slew. This
# session reads the ECO's database and extraction, and repairs and routes
# again only if a pin is over its limit. Extraction drops the wires' patches,
# which is why this is a session of its own.

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)

# The buffer that takes over a net over its limit, and the buffer sizes in
# order of strength
set slew_buffer BUFx4_ASAP7_75t_R
set slew_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set reports $build/reports
read_db $build/6_4_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
source flow/scripts/eco_procs.tcl
read_spef -corner slow $build/6_4_eco.spef
read_spef -corner fast $build/6_4_eco.spef
read_constraints

set violations [eco_slew_violations]
puts "eco slew: $violations pins over their slew or capacitance limit"
if {!$eco_repair || $violations == 0} {
  exit
}

# Drive each net that is over a limit from a strong buffer beside its
# driver, and route the changed nets. repair_design does not serve here: it
# times its new nets on estimates, which see the short route that the net
# had before the ECO (r13's tile: 46 pins over, one buffer inserted).
set before [eco_lock]
read_guides $build/6_4_eco.guide
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
set index 0
foreach net [eco_slew_nets] {
  # Leave the nets that the flow keeps from repair, such as the top's scan
  # feed repeaters, and say so
  if {[[sta::sta_to_db_net [get_nets $net]] isDoNotTouch]} {
    puts "eco slew: $net is kept from repair (dont_touch) and stays over its limit"
    continue
  }
  set driver [[sta::sta_to_db_net [get_nets $net]] getFirstOutput]
  # A buffer at least as strong as the slew buffer gets the next size up in
  # its place: a weaker buffer after it would only slow the net. In r18's
  # tile a BUFx4 put after the BUFx16f of a scan-enable branch took its 55
  # loads from 321 to 453 ps.
  set master [[$driver getInst] getMaster]
  if {[regexp {^(BUFx\d+f?)_(.*)$} [$master getName] -> size flavour] &&
      [lsearch -exact $slew_sizes $size] >= [lsearch -exact $slew_sizes [lindex [split $slew_buffer _] 0]]} {
    set step [lsearch -exact $slew_sizes $size]
    if {$step == [llength $slew_sizes] - 1} {
      puts "eco slew: $net is driven by the strongest buffer, [$master getName], and stays over its limit"
      continue
    }
    set stronger "[lindex $slew_sizes [expr {$step + 1}]]_$flavour"
    replace_cell [[$driver getInst] getName] $stronger
    puts "eco slew: [[$driver getInst] getName] on $net, [$master getName] to $stronger"
    incr index
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net [get_nets $net] -buffer_cell $slew_buffer \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name slew_eco_$index -net_name slew_eco_net_$index
  incr index
}
puts "eco slew: $index nets repaired, by a stronger buffer or a $slew_buffer after their driver"
if {$index == 0} {
  # Nothing changed: routing again would only redo the whole detailed route
  # (r15's top: every net over a limit was kept from repair)
  exit
}
eco_route $before "slew repair" $build/6_4_eco_slew.guide

# Save the routes, then report timing on the extracted wires
eco_save
puts "eco slew: [eco_slew_violations] pins over their slew or capacitance limit after repair"
source flow/scripts/report_stage.tcl
report_stage 6_4_eco
