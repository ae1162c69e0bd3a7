# Slew, capacitance and hold repair on the extracted ECO routes, one round a session

# The nets that the ECO routes again can detour round its new cells: in r13's
# tile a flop output went from 2.9 to 22.2 fF of wire and 410 ps of slew. And
# the ECO's hold repair times the nets that its repair_design changed without
# their new wires: in a clean run of b8e4c59's top, a long-wire buffer took a
# flop output's scan branch (27.4 to 3.4 fF) and its path into
# u_centre.feed_data[144] fell from +26.0 to -20.3 ps of hold at FF once
# routed. Each round reads the last database and its extraction, repairs
# every pin over its slew or capacitance limit and every endpoint under the
# hold margin at either corner, routes, and extracts. Extraction drops the
# wires' patches, so each round is a session of its own, and make runs
# rounds (ECO_ROUND counts them) until one finds nothing to repair or can
# change nothing (it prints "eco slew: done"), at most ECO_ROUNDS (Makefile).

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)

# The buffer that takes over a net over its limit, and the buffer sizes in
# order of strength
set slew_buffer BUFx4_ASAP7_75t_R
set slew_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
# A strong buffer with at least this many loads shares them with a copy of itself
set slew_split_loads 16
set reports $build/reports
read_db $build/6_4_eco.odb
set eco_start 6_4_eco
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
source flow/scripts/eco_procs.tcl
read_parasitics $build/6_4_eco.spef
read_constraints

set violations [eco_slew_violations]
puts "eco slew: $violations pins over their slew or capacitance limit"
set round $::env(ECO_ROUND)
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $hold_margin]]
puts [format "eco slew: round %d, %d endpoints under the hold margin of %.1f ps at either corner, hold %.1f ps (FF), %.1f ps (SS), setup %.1f ps (SS)" \
  $round $hold_misses $hold_margin [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
  [worst_slack -max -corner slow]]
if {!$eco_repair || ($violations == 0 && $hold_misses == 0)} {
  puts "eco slew: done, nothing under a limit or the hold margin"
  exit
}

# Drive each net that is over a limit from a strong buffer beside its
# driver, and route the changed nets. repair_design does not serve here: it
# times its new nets on estimates, which see the short route that the net
# had before the ECO (r13's tile: 46 pins over, one buffer inserted).
set before [eco_lock]
read_guides $build/[expr {$round == 1 ? "6_4_eco" : "6_4_eco_slew"}].guide
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
set index 0
set split_nets {}
foreach net [eco_slew_nets] {
  set driver [[sta::sta_to_db_net [get_nets $net]] getFirstOutput]
  set kept [[sta::sta_to_db_net [get_nets $net]] isDoNotTouch]
  if {$driver eq "NULL"} {
    puts "eco slew: $net is driven by a port and stays over its limit"
    continue
  }
  # A buffer at least as strong as the slew buffer with many loads shares
  # them with a copy of itself: the half of the loads farthest from it move
  # to a copy at their centre, fed from the same net. In r19's tile the
  # BUFx16f of a scan-enable branch drove 55 flops in one bit-slice column,
  # 28 ps of slew at its output and up to 327 ps at the far flops, over the
  # wire's resistance: a BUFx4 after it (r18) took them to 453 ps, and a BUFx24
  # in its place (r19) left 18 over the limit of 320 ps.
  set master [[$driver getInst] getMaster]
  set strong [expr {[regexp {^(BUFx\d+f?)_(.*)$} [$master getName] -> size flavour] &&
    [lsearch -exact $slew_sizes $size] >= [lsearch -exact $slew_sizes [lindex [split $slew_buffer _] 0]]}]
  set db_net [sta::sta_to_db_net [get_nets $net]]
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$strong && !$kept && [llength $loads] >= $slew_split_loads} {
    lassign [[$driver getInst] getLocation] dx dy
    set by_distance {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      lappend by_distance [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm]
    }
    set far [lmap entry [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 \
      [expr {[llength $loads] / 2 - 1}]] {lindex $entry 1}]
    set cx 0
    set cy 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] lx ly
      incr cx $lx
      incr cy $ly
    }
    set copy [odb::dbInst_create $block $master slew_copy_$index]
    $copy setLocation [expr {$cx / [llength $far]}] [expr {$cy / [llength $far]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block slew_copy_net_$index]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend split_nets $db_net
    puts "eco slew: [[$driver getInst] getName] on $net shares [llength $far] of its [llength $loads] loads\
      with slew_copy_$index ([$master getName])"
    incr index
    continue
  }
  # A strong buffer with few loads gets the next size up in its place: a
  # weaker buffer after it would only slow the net.
  if {$strong} {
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
  # Put no buffer on a net that the flow keeps from repair, such as the top's
  # scan feeds, whose drivers only change size, and say so
  if {$kept} {
    puts "eco slew: $net is kept from repair (dont_touch), driven by [$master getName], and stays over its limit"
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net [get_nets $net] -buffer_cell $slew_buffer \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name slew_eco_$index -net_name slew_eco_net_$index
  incr index
}
puts "eco slew: $index nets repaired, by a copy of their driver, a stronger buffer or a $slew_buffer after it"
# Hold repair on the extracted wires, then a buffer before each endpoint
# that it left under the margin, in up to three passes
if {$hold_misses > 0} {
  set cells_before [llength [$block getInsts]]
  repair_hold
  incr index [expr {[llength [$block getInsts]] - $cells_before}]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set added [eco_hold_buffers $hold_margin hold_eco_slew${round}_$pass]
    if {$added == 0} {
      break
    }
    incr index $added
  }
}
if {$index == 0} {
  # Nothing changed: routing again would only redo the whole detailed route
  # (r15's top: every net over a limit was kept from repair)
  puts "eco slew: done, nothing to change, [eco_slew_violations] pins over a limit and $hold_misses endpoints under the hold margin left"
  exit
}
eco_route $before "slew repair" $build/6_4_eco_slew.guide $split_nets

# Save the routes, then report timing on the extracted wires
eco_save
puts "eco slew: [eco_slew_violations] pins over their slew or capacitance limit after repair"
source flow/scripts/report_stage.tcl
report_stage 6_4_eco
