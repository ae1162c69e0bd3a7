# Block timing view

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).views.tcl
set build $::env(BUILD_DIR)
set corner [string toupper $::env(CORNER)]
read_db $build/$::env(ABSTRACT_SOURCE).odb

# Silence the kit's Liberty faults: arcs from output pins, and arcs
# that the fast RVT view lacks
suppress_message STA 1212
suppress_message STA 1111

# Load this corner alone
# With several corners in one session, every view gets the slow corner's
# clock to output, which hides hold misses at the level above.
foreach lib [concat [set libs_$corner] $macro_libs] {
  read_liberty $lib
}

# Read the constraints without port drivers, because write_timing_model
# would add the clock port's driver to every arc
if {![info exists ::env(TIMING_VIEW)] || $::env(TIMING_VIEW) ne "1"} {
  error "timing view: run with TIMING_VIEW=1"
}
set routed [expr {$::env(ABSTRACT_SOURCE) eq "6_final"}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)

# Read the extracted wires of the routed tile, or estimate them from the placement
if {$routed} {
  read_spef $build/6_final.spef
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  estimate_parasitics -placement
}

# Set the inputs' slews to the budgets of this corner
# write_timing_model takes every input at zero slew otherwise: r26's tile
# view then read scan_in[12]'s setup at SS 19 ps better than the tile's own
# timing at the top's slews.
foreach key {view_slew_budgets view_clock_slews} {
  if {![dict exists [set $key] $corner]} {
    error "timing view: $key has no corner $corner"
  }
}
set clock_ports {}
dict for {name slews} [dict get $view_clock_slews $corner] {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "timing view: no clock port $name"
  }
  lassign $slews clock_min clock_max
  set_input_transition -min $clock_min $port
  set_input_transition -max $clock_max $port
  lappend clock_ports $name
}
set budgets [dict create]
set data_ports {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {VDD VSS}} {
    continue
  }
  set limit ""
  foreach {pattern value} [dict get $view_slew_budgets $corner] {
    if {[string match $pattern $name]} {
      set limit $value
      break
    }
  }
  if {$limit eq ""} {
    error "timing view: input $name has no slew budget at $corner"
  }
  set_input_transition -min 0 $port
  set_input_transition -max $limit $port
  dict set budgets $name $limit
  lappend data_ports $port
}
puts "timing view: [llength $data_ports] inputs at their budgets, clocks [join $clock_ports {, }]"

# Write the view
set tag [string tolower $corner]
set view $build/${top}_$tag.lib
set raw $build/${top}_${tag}_model.lib
write_timing_model -library_name ${top}_$tag -cell_name $top $raw

# Measure each input's setup and hold again on the block's own timing, with
# the derates that write_timing_model leaves out (14 to 22 ps on a check at
# SS in r26's tile): setup with the data at its budget and the capture clock
# at its least slew, hold with the data at zero slew and the clock at its
# largest. The port's own arrival is taken off, as write_timing_model does,
# and the clock's uncertainty is left to the level above.
# Each capture clock is measured on its own, since the model writes one arc a
# clock: the top's rst_core_n is captured by clk_core and by clk_cfg. An end
# bounded by set_max_delay (the top's resets) counts when it ends on a
# register's check; its value is the register's, as in the model, and not the
# bound's.
set view_clocks [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "timing view: clock [get_full_name $clock] has [llength $sources] sources, where one port was expected"
  }
  dict set view_clocks [get_full_name [lindex $sources 0]] $clock
}
proc is_register_check {path_end} {
  if {[$path_end is_check]} {
    return 1
  }
  return [expr {[$path_end is_path_delay] && [$path_end check_role] in {setup hold}}]
}
proc worst_check {port edge side clock} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1] {
    if {![is_register_check $path_end]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}
set constraints [dict create]
foreach port $data_ports {
  set name [get_full_name $port]
  dict for {related clock} $view_clocks {
    foreach edge {rise fall} {
      foreach side {max min} {
        set path_end [worst_check $port $edge $side $clock]
        if {$path_end eq ""} {
          continue
        }
        set start [[[$path_end path] start_path] arrival]
        set data [expr {[$path_end data_arrival_time] - $start}]
        set clock_delay [$path_end target_clk_delay]
        set margin [$path_end margin]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set value [expr {$side eq "max" ? $data - $clock_delay + $margin : $clock_delay - $data + $margin}]
        dict set constraints $name $related $check $edge [expr {1e12 * $value}]
      }
    }
  }
}

# Write the measured checks over the model's, and each data budget as its
# pin's max_transition
set source [open $raw]
set lines [split [read -nonewline $source] \n]
close $source
if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] \n]]} {
  error "timing view: $raw is not in ps"
}
set target [open $view w]
set pin ""
set related ""
set check ""
set edge ""
set replaced 0
set written 0
set largest 0.0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set check ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set check ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [expr {[regexp {^(setup|hold)_rising$} $type -> kind] ? $kind : ""}]
  } elseif {[regexp {(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    if {$check ne "" && $template ne "scalar"} {
      error "timing view: $pin has a $check table ($template), where a single value was expected"
    }
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.e]+)("\);)$} $line -> before value after]} {
    if {![dict exists $view_clocks $related]} {
      error "timing view: $pin has a $check arc related to $related, which is no clock's port"
    }
    if {![dict exists $constraints $pin $related $check $edge]} {
      error "timing view: no $check path measured from $pin ($edge) to $related"
    }
    set measured [dict get $constraints $pin $related $check $edge]
    set largest [expr {max($largest, abs($measured - $value))}]
    set line [format "%s%.5f%s" $before $measured $after]
    incr replaced
  }
  puts $target $line
  if {[dict exists $budgets $pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
    puts $target "${indent}max_transition : [dict get $budgets $pin];"
    incr written
  }
}
close $target
file delete $raw
if {$written != [dict size $budgets]} {
  error "timing view: $written of [dict size $budgets] inputs got their slew budget"
}
puts [format "timing view: %d checks measured again, largest change %.2f, %d slew budgets written" \
  $replaced $largest $written]
puts "timing view: $view"
