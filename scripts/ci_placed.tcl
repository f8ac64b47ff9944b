# Stops CI when the placed partition has an illegal macro or an unconnected supply
#
#   openroad -no_init -exit scripts/ci_placed.tcl
#
# CHECK_ODB names another database than the placed partition.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
  "build/fhlt_port/results/ihp-sg13g2/fhlt_port/base/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set failures 0

# Macros: fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name leaves the core"
    incr failures
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
puts "macros checked: [llength $macros]"

# Supplies: every power and ground pin of every instance is on a net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} { puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open_pins} {
  puts "FAIL $open_pins supply pins are unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid of $net: $message"
    incr failures
  }
}

if {$failures} {
  puts "CI PLACED FAIL: $failures problems"
  exit 1
}
puts "CI PLACED PASS"
