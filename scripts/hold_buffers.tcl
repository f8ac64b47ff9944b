# Share of hold-repair cells in the standard-cell area of a database

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Run as HOLD_ODB=<database> openroad -no_init -exit scripts/hold_buffers.tcl.
# The limit is HOLD_LIMIT_PCT, 8 unless given, and the exit status is 1 above
# it or when the database can't be read.
if {![info exists ::env(HOLD_ODB)] || ![file readable $::env(HOLD_ODB)]} {
  fail "no readable database in HOLD_ODB"
}
set limit [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 8.0}]
if {![string is double -strict $limit] || $limit < 0} {
  fail "HOLD_LIMIT_PCT must be a percentage, not '$limit'"
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(HOLD_ODB) holds no block" }

# Areas
# Macros and filler cells are left out. Repair names each hold buffer hold<N>,
# in the module of the pin that it serves.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} { fail "no standard cells in $::env(HOLD_ODB)" }

set share [expr {100.0 * $hold_area / $area}]
puts [format "Standard cells: %d, %.1f um2" $cells $area]
puts [format "Hold cells: %d, %.1f um2" $hold_cells $hold_area]
puts [format "Hold share: %.2f%% (limit %.2f%%)" $share $limit]
if {$share > $limit} {
  fail [format "hold cells take %.2f%% of the standard-cell area, over %.2f%%" $share $limit]
}
puts "PASS"
