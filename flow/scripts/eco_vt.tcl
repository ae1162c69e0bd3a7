# Setup recovery by threshold on the extracted ECO routes
#
# The earlier stages put hold buffers in on estimated wires and clocks, and
# the routed clock balance (eco_clock.tcl) then moves register groups by tens
# of ps. In r23's top the tap inputs into the capture planes kept eight hold
# buffers each (tap_data[709]: +47.8 ps of hold left at FF) and missed setup
# at SS by 13.6 ps; the ECO's setup repair may not remove a buffer on the
# incremental route (eco.tcl). Here each cell on a path that misses setup at
# SS by less than the margin takes its SLVT twin, whose layout differs from
# the LVT and RVT cells only in the threshold implant, so that no wire
# changes. A swap stays only if the worst hold slack through the cell, at
# either corner, stays at the hold margin or above (or does not fall where it
# was below). Clock-tree cells are never swapped, since that would move the
# tree that eco_clock.tcl balanced.

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/6_4_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
read_parasitics $build/6_4_eco.spef
read_constraints

set vt_rounds 4
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min]
puts [format "eco vt: before, setup %.1f ps (SS), hold %.1f ps (both corners)" $setup_before $hold_before]

# The SLVT twin of a cell, or nothing
proc vt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return {}
  }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return {}
  }
  return $twin
}

# The worst hold slack at the cell's pins, over both corners, in ps
proc vt_hold {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The combinational cells of a path's data part, from its endpoint back to
# the launching register or port. Registers keep their threshold: in a trial
# on r23's top, a capture flop swapped to SDFHx1_ASAP7_75t_SL at the endpoint
# read 1,550 ps of setup miss.
proc vt_path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} {
      break
    }
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set name [$inst getName]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

set tried [dict create]
set swapped 0
set kept 0
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {$path_ends eq {}} {
    break
  }
  # Read every path before the first swap, since a swap frees the paths found
  set candidates {}
  foreach path_end $path_ends {
    foreach name [vt_path_cells $path_end] {
      if {![dict exists $tried $name]} {
        dict set tried $name 1
        lappend candidates $name
      }
    }
  }
  set endpoint_count [llength $path_ends]
  set path_ends {}
  set round_swaps 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [vt_twin $master]
    if {$twin eq {}} {
      continue
    }
    set hold [vt_hold $name]
    replace_cell $name $twin
    set after [vt_hold $name]
    if {$after < $hold_margin && $after < $hold} {
      replace_cell $name $master
      incr kept
      continue
    }
    incr swapped
    incr round_swaps
  }
  puts [format "eco vt: round %d, %d endpoints under %.1f ps, %d cells to SLVT, setup %.1f ps" $round \
    $endpoint_count $setup_margin $round_swaps [worst_slack -max -corner slow]]
  if {$round_swaps == 0} {
    break
  }
}
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min]
puts [format "eco vt: after, setup %.1f ps (SS), hold %.1f ps (both corners), %d cells to SLVT, %d kept for hold" \
  $setup_after $hold_after $swapped $kept]
if {$swapped == 0} {
  exit
}

# Save the database; the wires, and so the extraction, are unchanged
write_db $build/6_4_eco.odb
source flow/scripts/report_stage.tcl
report_stage 6_4_eco
