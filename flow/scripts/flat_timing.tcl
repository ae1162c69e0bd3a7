# Flat timing of the top and its tiles

source flow/config/platform.tcl
source flow/config/kidwelly_acq.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_DIR)

# Load one corner, and both levels' final netlists
foreach lib [concat [set libs_$corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(BUILD)/acq_tile/6_final.v
read_verilog $::env(BUILD)/kidwelly_acq/6_final.v
link_design kidwelly_acq

# Read the top's wires, then each tile's at its instance
read_spef $::env(BUILD)/kidwelly_acq/6_final.spef
set tiles [get_cells -filter "ref_name == acq_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(BUILD)/acq_tile/6_final.spef
}
puts "flat timing: [llength $tiles] tiles, corner $corner, mode $mode"

# Time the top's constraints on the propagated tree
set ::clock_tree_built 1
read_sdc constraints/kidwelly_acq.sdc

# Report the worst paths
set prefix $out/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.txt
set file [open $prefix.summary.txt w]
puts $file [format "setup WNS %8.1f ps" [worst_slack -max]]
puts $file [format "setup TNS %8.1f ps" [total_negative_slack -max]]
puts $file [format "hold WNS  %8.1f ps" [worst_slack -min]]
puts $file [format "hold TNS  %8.1f ps" [total_negative_slack -min]]
close $file
puts [exec cat $prefix.summary.txt]
