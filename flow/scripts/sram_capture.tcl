# SRAM read capture flops on their A_DOUT pins
#
# The macro's clock-to-output takes about 6.6 ns of the 8.138 ns cycle at the
# slow corner, so each flop that captures an A_DOUT bit is moved from its
# global placement to the first free row above the pin. Legalization then
# shifts it by a site or two at most.
set block [ord::get_db_block]
set halo [expr {round($::env(FHLT_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(FHLT_SRAM)} continue
  set top [[$sram getBBox] yMax]
  foreach pin [$sram getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set loads [lmap load [[$pin getNet] getITerms] { if {$load eq $pin} continue; set load }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set flop [[lindex $loads 0] getInst]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
    $flop setLocation $x [expr {$top + $halo}]
    $flop setPlacementStatus PLACED
    incr moved
  }
}
puts "SRAM capture flops placed at their pins: $moved"
