# Before global routing: port buffers for the scan ports, antenna diodes at the inputs

set block [ord::get_db_block]

# Clamped into the core, next to a pin
proc ::port_spot {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}

proc ::is_buffer {iterm} {
  return [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]
}

proc ::is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}

# Port buffers
# The flow buffers its ports at the floorplan, before the scan chains are
# stitched, so a chain's first flop can hang on scan_in and its last flop
# drive scan_out together with its functional loads. Such a port gets a
# buffer of its own.
set master [[ord::get_db] findMaster $::env(FHLT_PORT_BUFFER)]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pins [lmap pin [$net getITerms] { if {[::is_diode $pin]} continue; set pin }]
  if {[$bterm getIoType] eq "INPUT"} {
    set bare [lmap pin $pins { if {[::is_buffer $pin]} continue; set pin }]
    if {![llength $bare]} continue
  } else {
    if {[llength $pins] == 1 && [::is_buffer [lindex $pins 0]] && [[lindex $pins 0] isOutputSignal]} continue
  }
  set buffer [odb::dbInst_create $block $master "port_buffer_[incr buffered]"]
  set inner [odb::dbNet_create $block "[$buffer getName]_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    foreach pin $pins {
      $pin disconnect
      $pin connect $inner
    }
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $bterm connect $inner
  }
  $buffer setLocation {*}[::port_spot $bterm $master]
  $buffer setPlacementStatus PLACED
  puts "Port buffer on [$bterm getName]"
}

# Antenna diodes
# The abstract that the top reads has no antenna values, so the top can't see
# the gates behind these pins and its repair never protects them. Each signal
# input gets a diode on its net, next to the pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set inst [odb::dbInst_create $block $diode "pin_diode_[incr added]"]
  [$inst findITerm A] connect $net
  $inst setLocation {*}[::port_spot $bterm $diode]
  $inst setPlacementStatus PLACED
}
puts "Antenna diodes at input pins: $added"

# Clock port net without the tree's non-default rule
# Its double spacing can't be kept to the pins on the neighbouring Metal4
# tracks at the die edge, which left two spacing markers that detailed routing
# never cleared.
[[$block findBTerm clk] getNet] setNonDefaultRule NULL

global_connect
detailed_placement
check_placement -verbose
