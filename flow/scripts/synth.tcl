# Synthesis

yosys -import
source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set reports $build/reports

# Read kit cells and macros as black boxes
read_liberty -lib -overwrite {*}$libs_SS {*}$macro_libs

# Elaborate the RTL
set slang_args [list --top $top --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES) {*}$macro_stubs
hierarchy -check -top $top

# Drop the local parameters that the elaborator leaves on black box
# instances, because OpenROAD's netlist reader takes none on a cell
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Run generic synthesis flat, without ABC
synth -top $top -flatten -run :fine
synth -top $top -flatten -noabc -run fine:
chformal -remove

# Name each register after the signal it drives
yosys rename -wire
opt -purge

# Map flops, then logic for delay at the slow corner
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer_cell 0]"
puts $file "set_load 3.9"
close $file

set liberty_args {}
foreach lib $libs_SS {
  lappend liberty_args -liberty $lib
}
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Clean up the netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Report cells, and the share of each threshold flavour among the standard cells
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $reports/1_synth_stat.txt stat {*}$liberty_args
set counts {}
foreach flavour {L R SL} {
  dict set counts $flavour [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$flavour]]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set file [open $reports/1_synth_vt.txt w]
puts $file "cells $cells"
dict for {flavour count} $counts {
  puts $file [format "%-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $file
puts [exec cat $reports/1_synth_vt.txt]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
