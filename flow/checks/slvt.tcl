# SLVT share check

set database $::env(CHECK_DB)
set limit $::env(SLVT_LIMIT)

proc fail {message} {
  puts "check slvt: FAIL $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]

# Count standard cells by threshold flavour, leaving out taps, fill and macros
array set flavours {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "cell [$inst getName] ([$master getName]) has no threshold flavour"
  }
  incr flavours($flavour)
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells in $database"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %s, %d cells: LVT %d, RVT %d, SLVT %d" $database $cells \
  [expr {[info exists flavours(L)] ? $flavours(L) : 0}] [expr {[info exists flavours(R)] ? $flavours(R) : 0}] $slvt]

if {$share > $limit} {
  fail [format "SLVT cells are %.1f%% of %d, limit %s%%" $share $cells $limit]
}
puts [format "check slvt: PASS (SLVT %.1f%% of %d cells, limit %s%%)" $share $cells $limit]
