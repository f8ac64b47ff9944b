# Top grid: Metal1 rails and TopMetal1 straps between the partitions, TopMetal2 over everything

# Supply connections, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Channels between the partitions and around them
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core xMin]]
set core_high [ord::dbu_to_microns [$core xMax]]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FHLT_PORT)} continue
  set box [$inst getBBox]
  lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set edges [lsort -real -unique $edges]
set halo $::env(FHLT_MACRO_HALO)
set west [expr {([lindex $edges 0] - $halo + $core_low) / 2}]
set east [expr {([lindex $edges end] + $halo + $core_high) / 2}]
set arm [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]

# Standard cells
# A pair of TopMetal1 straps (2 um wide, 2 um apart) stands in each ring channel
# and on either side of the arm, 25 um off its centre line, which stays free
# for the clock trunk. TopMetal2 straps stay 4 um wide, below the 5 um at which
# TM2.bR asks for 5 um of space, and every pair keeps 6 um apart anyway.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 60.0 -offset 30.0
foreach centre [list $west [expr {$arm - 25}] [expr {$arm + 25}] $east] {
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 100.0 \
    -offset [expr {$centre - 3.0 - $core_low}] -number_of_straps 1
}
# At an offset of 10 um, the die of 2,145 um height left the channel above the
# north row with a lone VDD strap, which pdngen could not repair (PDN-0179).
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 40.0 -offset 14.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are the TopMetal1 straps, reached from the TopMetal2 straps above.
define_pdn_grid -name ports -macro -cells $::env(FHLT_PORT) -voltage_domains CORE
add_pdn_connect -grid ports -layers {TopMetal1 TopMetal2}
