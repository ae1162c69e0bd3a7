# Flat timing of the top and its tiles
#
# Two sessions a corner and mode. FLAT_STEP=reference links the top alone,
# with each tile by its timing view as sign-off reads it, reads the top's
# constraints and writes them out as resolved. FLAT_STEP=flat links both
# levels' netlists and times that written SDC. The port budgets then count
# from the same register pins as in the top's own timing: read flat, the
# SDC's mean clock arrival would also count the tiles' registers (r26 at
# SS: 519.4 ps against the top registers' 573.5 ps), and the flat figures
# would differ from the top's by that shift and not by the tiles' timing.

source flow/config/platform.tcl
source flow/config/kidwelly_acq.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_DIR)
set step $::env(FLAT_STEP)
set build $::env(BUILD)
set reference $out/reference_${mode}_$corner.sdc

# Load one corner
foreach lib [concat [set libs_$corner] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1

if {$step eq "reference"} {
  # The top alone, as its sign-off times it
  read_liberty $build/acq_tile/acq_tile_[string tolower $corner].lib
  read_verilog $build/kidwelly_acq/6_final.v
  link_design kidwelly_acq
  read_spef $build/kidwelly_acq/6_final.spef
  read_sdc $::env(FLAT_SDC)
  write_sdc $reference
  puts "flat timing: wrote $reference"
} elseif {$step eq "flat"} {
  if {![file exists $reference]} {
    error "flat timing: no $reference; run FLAT_STEP=reference first"
  }
  # Both levels' final netlists, the top's wires, then each tile's at its
  # instance
  read_verilog $build/acq_tile/6_final.v
  read_verilog $build/kidwelly_acq/6_final.v
  link_design kidwelly_acq
  read_spef $build/kidwelly_acq/6_final.spef
  set tiles [get_cells -filter "ref_name == acq_tile" *]
  if {[llength $tiles] != 8} {
    error "flat timing: [llength $tiles] tiles linked, not 8"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $build/acq_tile/6_final.spef
  }
  puts "flat timing: [llength $tiles] tiles, corner $corner, mode $mode"
  read_sdc $reference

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

  # Fail on negative slack, and on a check with no path timed
  set failures {}
  foreach {check delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
      lappend failures "$check has no path timed"
    } elseif {$slack < 0} {
      lappend failures [format "%s WNS %.1f ps" $check $slack]
    }
  }
  if {$failures ne {}} {
    puts "flat timing: FAIL mode $mode corner $corner, [join $failures {, }]"
    exit 1
  }
  puts "flat timing: PASS mode $mode corner $corner"
} else {
  error "flat timing: FLAT_STEP is reference or flat, not $step"
}
