# Fill, extraction and the final views

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
source flow/config/fill.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/6_4_eco.odb

# Rename each net that has an instance's name
# write_verilog would declare both under one name, and the SPEF reader takes
# such a net's inner nodes for the instance's pins (r30's views stopped on
# 120 of them, on the top's clock_port_drive).
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  puts "final: net $name renamed $new_name, since an instance has its name"
}
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl

# Fill the empty sites and join their rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, netlist, constraints and DEF, before extraction drops the wires' patches
write_db $build/6_final.odb
write_verilog -remove_cells $fill_cells $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
write_def $build/6_final.def
set file [open $build/6_final.lefs w]
puts $file [join [concat $tech_lef $cell_lefs $macro_lefs $block_lefs] "\n"]
close $file

# Extract, write the parasitics, and report timing on them with the port
# budgets taken from the extracted tree
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_parasitics $build/6_final.spef
read_constraints
source flow/scripts/report_stage.tcl
report_stage 6_final

# Save a picture without the power grid
set hidden {}
foreach layer {M1 V1} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $build/6_final.png
