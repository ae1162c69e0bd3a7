# Bit-slice placement check

source flow/config/platform.tcl
source flow/config/acq_tile.tcl
set database $::env(CHECK_DB)
set floorplan $::env(FLOORPLAN_DB)
set tolerance 1.0

proc fail {message} {
  puts "check bit_slice: FAIL $message"
  exit 1
}

foreach path [list $database $floorplan] {
  if {![file exists $path]} {
    fail "no database $path"
  }
}

# Read the sites from the floorplan, where the bit-slice script placed the registers
set sites [odb::dbDatabase_create]
odb::read_db $sites $floorplan
set site_block [[$sites getChip] getBlock]
set dbu [$site_block getDbUnitsPerMicron]
set scripted {}
foreach inst [$site_block getInsts] {
  if {[regexp $slice_instance [string map {\\ {}} [$inst getName]]]} {
    lappend scripted [list [$inst getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
set expected 0
foreach {register width} $slice_registers {
  incr expected $width
}
if {[llength $scripted] == 0 || [llength $scripted] % $expected != 0} {
  fail "[llength $scripted] registers match the slice pattern in $floorplan, not a multiple of $expected bits a slot"
}
puts "bit_slice: [llength $scripted] registers, [expr {[llength $scripted] / $expected}] slots of $expected bits, from $floorplan"

# Measure each register's distance from its site in the routed tile
read_db $database
set block [ord::get_db_block]
set far {}
set worst 0.0
foreach entry $scripted {
  lassign $entry name x y status
  if {$status ne "FIRM"} {
    lappend far "$name:not placed by script ($status)"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend far "$name:missing"
    continue
  }
  lassign [$inst getLocation] final_x final_y
  set distance [expr {hypot($final_x - $x, $final_y - $y) / $dbu}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $tolerance} {
    lappend far [format "%s:%.3f um" $name $distance]
  }
}
puts [format "bit_slice: largest move %.3f um in %s" $worst $database]

if {[llength $far] > 0} {
  foreach item [lrange $far 0 9] {
    puts "bit_slice: $item"
  }
  fail "[llength $far] of [llength $scripted] registers lie more than $tolerance um from their sites"
}
puts [format "check bit_slice: PASS (%d registers within %.1f um, largest move %.3f um)" [llength $scripted] $tolerance $worst]
