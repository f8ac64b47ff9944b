# SRAM row along the inner (south) edge

# Both banks stand side by side on the core's bottom edge, flipped (MX) so that
# their pin edge faces north to the logic, with the pin gap centred on the die.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FHLT_SRAM)} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "expected two $::env(FHLT_SRAM) instances, found [llength $srams]"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set gap $::env(FHLT_SRAM_GAP)
set centre [expr {[ord::dbu_to_microns [$die dx]] / 2.0}]
set bottom [ord::dbu_to_microns [$core yMin]]

# place_macro then moves each origin by a fraction of a micron onto the tracks
set west [expr {round(($centre - $gap / 2.0 - $sram_width) * 200) / 200.0}]
set east [expr {round(($centre + $gap / 2.0) * 200) / 200.0}]
foreach inst $srams x [list $west $east] {
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MX
}
