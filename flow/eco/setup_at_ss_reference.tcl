# ECO on a routed top: setup at SS against sign-off's SS reference register
#
# Not part of the flow or CI. Run by hand on r32's build (see README) with
#   LEVEL=kidwelly_acq BUILD_DIR=build/kidwelly_acq SDC_FILE=constraints/kidwelly_acq.sdc \
#   openroad -no_init -no_splash -exit -threads 12 flow/eco/setup_at_ss_reference.tcl
# It reads 6_4_eco.odb and its extraction with only the slow corner loaded, so
# that the SDC's at_mean_arrival picks the port budgets' reference register as
# sign-off does at SS (r32: u_capture.g_plane[0].plane_q[60], where the flow,
# with both corners loaded, picked u_feeder.g_plane[5].select_q[0]). On each
# path under the setup margin at SS it swaps combinational cells, from the
# endpoint back, to their SLVT twins, whose layout differs only in the
# threshold implant, until the endpoint meets the margin. A swap stays only
# if hold at SS at the cell's outputs stays at the hold margin or does not
# fall. Hold at FF cannot be timed here; the final stage and sign-off time it.
# The database is saved in place, the old one kept as 6_4_eco.before_ss.odb.

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)
read_db $build/6_4_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# With ECO_CHECK=fast it changes nothing and times hold at FF alone, against
# sign-off's FF reference register, after the swaps.
set check [expr {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) eq "fast"}]
set corner [expr {$check ? "fast" : "slow"}]
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach lib [concat [expr {$check ? $libs_FF : $libs_SS}] $macro_libs] {
  read_liberty -corner $corner $lib
}
utl::teeStringBegin
read_spef -corner $corner $build/6_4_eco.spef
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
if {$warnings ne {}} {
  error "ss eco: [llength $warnings] warnings reading the parasitics and constraints, the first: [lindex $warnings 0]"
}
set_dont_use $dont_use

if {$check} {
  puts [format "ss eco: check, hold %.1f ps, setup %.1f ps (FF, sign-off's FF reference)" \
    [worst_slack -min] [worst_slack -max]]
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
  exit
}

proc ss_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return {}
  }
  set twin ${base}_ASAP7_75t_SL
  return [expr {[[ord::get_db] findMaster $twin] eq "NULL" ? {} : $twin}]
}

proc ss_hold {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts [format "ss eco: before, setup %.1f ps, hold %.1f ps (SS, sign-off's SS reference)" \
  [worst_slack -max] [worst_slack -min]]
# Read every path before the first swap, since a swap frees the paths found
set work {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      break
    }
    if {[lsearch -exact $cells [$inst getName]] < 0} {
      lappend cells [$inst getName]
    }
  }
  lappend work [$path_end pin] $cells
}
set swapped {}
foreach {endpoint cells} $work {
  foreach name $cells {
    if {[get_property $endpoint slack_max] >= $setup_margin} {
      break
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set twin [ss_twin $master]
    if {$twin eq {} || [$inst isDoNotTouch]} {
      continue
    }
    set hold [ss_hold $name]
    replace_cell $name $twin
    if {[ss_hold $name] < $hold_margin && [ss_hold $name] < $hold} {
      replace_cell $name $master
      continue
    }
    lappend swapped "$name $master $twin"
  }
  puts [format "ss eco: %s, setup %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_max]]
}
puts [format "ss eco: after, setup %.1f ps, hold %.1f ps (SS), %d cells to SLVT: %s" \
  [worst_slack -max] [worst_slack -min] [llength $swapped] [join $swapped {, }]]
if {$swapped ne {}} {
  file copy -force $build/6_4_eco.odb $build/6_4_eco.before_ss.odb
  write_db $build/6_4_eco.odb
}
