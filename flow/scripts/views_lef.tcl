# Abstract load check

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set view $::env(VIEW_DIR)/$top.lef

# Read the abstract into a fresh database, as the level above reads it
read_lef $tech_lef
read_lef $view
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "views: $view has no macro $top"
}
set errors {}
if {[$master getType] ne "BLOCK"} {
  lappend errors "class [$master getType], not BLOCK"
}

# Read the routed database beside it
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(BUILD_DIR)/6_final.odb
set block [[$reference getChip] getBlock]
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend errors "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy] nm"
}

# Match every pin of the database by use, direction and layers
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend errors "no pin $name"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set lef_layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set lef_layers [lsort -unique $lef_layers]
  if {$lef_layers eq {}} {
    lappend errors "pin $name has no shape"
  } elseif {$lef_layers ne $layers} {
    lappend errors "pin $name on $lef_layers, in the database on $layers"
  }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend errors "pin $name is [$mterm getSigType] [$mterm getIoType],\
      in the database [$bterm getSigType] [$bterm getIoType]"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies "$name [$bterm getSigType] on [join $lef_layers {, }]"
  }
}
set pin_count [llength [$master getMTerms]]
if {$pin_count != [llength [$block getBTerms]]} {
  lappend errors "$pin_count pins against [llength [$block getBTerms]] in the database"
}
if {[llength $supplies] < 2} {
  lappend errors "supply pins: [llength $supplies], a power and a ground pin expected"
}

# List the obstructed layers from the bottom up
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  dict set obstructed [$layer getNumber] [$layer getName]
}
if {$obstructed eq {}} {
  lappend errors "no obstruction"
}
set obstructed [lmap number [lsort -integer [dict keys $obstructed]] {dict get $obstructed $number}]

if {$errors ne {}} {
  error "views: $view\n  [join $errors "\n  "]"
}

# Write the summary
set microns [$reference getDbuPerMicron]
set summary "LEF $top.lef: OpenROAD read_lef, BLOCK [expr {[$master getWidth] / double($microns)}] x\
  [expr {[$master getHeight] / double($microns)}] um, $pin_count pins as in 6_final.odb,\
  supplies [join $supplies {; }], obstructions on [join $obstructed {, }]"
set file [open $::env(VIEW_REPORT) w]
puts $file $summary
close $file
puts "views: $summary"
