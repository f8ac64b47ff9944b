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
# With PICTURE_FROZEN (a file of cell names, one a line: the start of an
# ECO), cells are drawn as two kinds only: those of the start and the new ones
set frozen {}
if {[info exists ::env(PICTURE_FROZEN)] && $::env(PICTURE_FROZEN) ne ""} {
  set stream [open $::env(PICTURE_FROZEN)]
  foreach name [split [string trim [read $stream]] "\n"] { dict set frozen $name 1 }
  close $stream
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox]
    continue
  }
  if {[$master isFiller]} continue
  if {[dict size $frozen]} {
    box_line $out [expr {[dict exists $frozen [$inst getName]] ? "cell:start" : "cell:new"}] [$inst getBBox]
    continue
  }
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
