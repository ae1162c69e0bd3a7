# Clock-path slew check

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set netlist $::env(NETLIST)
set parasitics $::env(SPEF)
set constraints $::env(SDC_FILE)
set label "$::env(LEVEL) $corner $mode"

proc fail {message} {
  global label
  puts "check clock_slew: FAIL $label: $message"
  exit 1
}

foreach path [list $netlist $parasitics $constraints] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
set corner_libs "libs_[string toupper $corner]"
if {![info exists $corner_libs]} {
  fail "no Liberty set for corner $corner"
}

# Load one corner, the final netlist and its parasitics
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs]
set libs [concat [set $corner_libs] $macro_libs]
foreach path [concat $lefs $libs] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
suppress_message STA 1212
suppress_message STA 1111
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $parasitics
puts "clock_slew: $label, $netlist with $parasitics"

# Read the constraints with the tree built, so that clocks propagate
set ::clock_tree_built 1
read_sdc $constraints

# Read the clock-path limits back from the constraints as the tool holds them
file mkdir $::env(WORK_DIR)
set written $::env(WORK_DIR)/clock_slew_$corner\_$mode.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set limits [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_max_transition\s+(.*)$} $line -> arguments] && [string match "*-clock_path*" $arguments]} {
    if {![regexp {(-?[\d.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $arguments -> value clocks]} {
      fail "cannot read the limit in: $line"
    }
    foreach clock $clocks {
      set previous [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : $value}]
      dict set limits $clock [expr {min($previous, $value)}]
    }
  }
}
close $handle
file delete $written
if {[dict size $limits] == 0} {
  fail "$constraints sets no set_max_transition -clock_path"
}
dict for {clock value} $limits {
  puts "clock_slew: limit $value on $clock"
}

# Measure the slew at every pin of every clock tree
set pins 0
set over {}
set worst_margin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
      fail "clock $name at [get_full_name $pin] has no clock-path limit"
    }
    set value [dict get $limits $name]
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }
  set margin [expr {$limit - $slew}]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst_pin [format "%s %.1f of %s" [get_full_name $pin] $slew $limit]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.1f > %s" [get_full_name $pin] $slew $limit]
  }
}
if {$pins == 0} {
  fail "no clock pins found"
}
puts "clock_slew: $pins clock pins, worst $worst_pin"

if {[llength $over] > 0} {
  foreach item [lrange $over 0 9] {
    puts "clock_slew: $item"
  }
  fail "[llength $over] of $pins clock pins over the limit"
}
puts [format "check clock_slew: PASS %s (%d pins, worst margin %.1f)" $label $pins $worst_margin]
