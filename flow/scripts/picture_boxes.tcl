# Outlines of a stage for the layout picture: die, core, macros, pins and every cell by module
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
proc box_line {out kind box} {
  corner_line $out $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc corner_line {out kind x0 y0 x1 y1} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
box_line $out die [$block getDieArea]
box_line $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox]
    continue
  }
  if {[$master isFiller]} continue
  # An escaped slash is part of a name (clock tree cells), not a level
  set path [split [string map {\\/ \x01} [$inst getName]] /]
  set module [expr {[llength $path] > 1 ? [join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] /] : "top"}]
  box_line $out cell:$module [$inst getBBox]
}
# Pins are drawn 6 um wide, so that they show at the scale of the die
set mark [expr {3 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    corner_line $out pin [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]
  }
}
close $out
