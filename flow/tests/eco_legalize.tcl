# ECO legalization test
# A fixed (FIRM) clock buffer, BUFx4, stands two sites from a placed hold
# buffer in one row, as clkbuf_4_15__f_u_centre.data_clock and hold17722 stood
# in a clean run of b8e4c59's top. The routed clock stage's slew repair swaps
# it to BUFx6f where it stands, which covers one site of the hold buffer. The
# ECO's legalization (eco_legalize in eco_procs.tcl) must leave a legal
# placement, with the buffer fixed again, and move no unchanged cell.
# Run from the repository's root with LIB_DIR set; ends with "PASS" or an error.

source flow/config/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog flow/tests/eco_legalize/cells.v
link_design cells
initialize_floorplan -die_area {0 0 10 10} -core_area {1.08 1.08 8.64 8.64} -site $site

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 2]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set clock_buffer [$block findInst clock_buffer]
set hold_buffer [$block findInst hold_buffer]
set clock_x [expr {$row_x + 20 * $site_width}]
set hold_x [expr {$clock_x + [[$clock_buffer getMaster] getWidth] + 2 * $site_width}]
$clock_buffer setOrient [$row getOrient]
$hold_buffer setOrient [$row getOrient]
$clock_buffer setLocation $clock_x $row_y
$hold_buffer setLocation $hold_x $row_y
$clock_buffer setPlacementStatus FIRM
$hold_buffer setPlacementStatus PLACED
check_placement -verbose

source flow/scripts/eco_procs.tcl
set before [eco_lock]
$clock_buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set overlap [expr {$clock_x + [[$clock_buffer getMaster] getWidth] - $hold_x}]
if {$overlap <= 0} {
  error "eco legalize test: the swap leaves no overlap, so the case tests nothing"
}
puts [format "eco legalize test: the BUFx6f overlaps the hold buffer by %.3f um before legalizing" [expr {$overlap / double($units)}]]

eco_legalize $before

if {[$clock_buffer getPlacementStatus] ne "FIRM"} {
  error "eco legalize test: the clock buffer is [$clock_buffer getPlacementStatus], not FIRM again"
}
if {[lindex [$hold_buffer getLocation] 0] != $hold_x || [$hold_buffer getPlacementStatus] ne "PLACED"} {
  error "eco legalize test: the unchanged hold buffer moved or stays locked"
}
puts "eco legalize test: clock buffer at [expr {[lindex [$clock_buffer getLocation] 0] / double($units)}] um,\
  hold buffer at [expr {$hold_x / double($units)}] um"
puts "eco legalize test: PASS"
