# Placement

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_2_scan_stitch.odb
source flow/scripts/timing_setup.tcl

# Buffer every input that reaches logic other than flops, so that the port
# sees one known load
set block [ord::get_db_block]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$port getName]]} {
    continue
  }
  set loads [$net getITerms]
  set logic [lmap pin $loads {expr {[string match SDFH* [[[$pin getInst] getMaster] getName]] ? [continue] : $pin}}]
  if {$logic ne {}} {
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell [lindex $buffer_cell 0] \
      -buffer_name input_buffer_$buffered -net_name input_buffered_$buffered
    incr buffered
  }
}
puts "placement: $buffered input ports buffered"

# Give every load of a tie cell its own tie beside it
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout [lindex $tie 0]/[lindex $tie 1]
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner on the global placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner for setup and at the fast corner for hold
estimate_parasitics -placement
source flow/scripts/report_stage.tcl
report_stage 5_place
report_design_area

# Save the placement, and a picture without the power grid
write_db $build/5_place.odb
write_def $build/5_place.def
set hidden {}
foreach layer {M1 M2 M5 M6 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $build/5_place.png
