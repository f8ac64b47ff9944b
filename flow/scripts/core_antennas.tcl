# Routing layers and antenna diodes of fhlt_core, ahead of global routing

# Routing layers
# Signals stop at Metal5, so that TopMetal1 is left to the clock nets that
# drive only buffers (the H-tree trunk, and the s_axi_aclk and clk_core trees
# above their leaves). In run clean-1 signals and those trees held the
# TopMetal1 tracks over the arm's buffer pins.
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-Metal5 -clock Metal5-$::env(MAX_ROUTING_LAYER)

# The global router counts TopMetal1 by its line-to-via pitch (3.21 um), so a
# 7.2 um column held one track after the common 30% adjustment, and a trunk net
# that shared it went down to Metal4. TopMetal1 keeps its full capacity.
set_global_routing_layer_adjustment TopMetal1 0.0

# The trunk is the only clock tree that the router keeps on TopMetal1, and
# timing repair leaves it alone
source [file join [file dirname [info script]] trunk_clocks.tcl]

# Antenna diodes at the partition edges

set diode [[ord::get_db] findMaster $::env(FHLT_DIODE)]
set dbu [$block getDbUnitsPerMicron]
set added 0

proc diode_add {block master name net x y} {
  # A diode on the net, placed near (x, y) in dbu for legalization to settle
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# The partitions' abstract LEF has no antenna values, so check_antennas can't
# see a top wire that ends on a gate inside a partition, or one that a
# partition drives. A diode goes beside each partition input and beside each
# top gate that a partition output drives.
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::env(FHLT_PORT)} continue
  set outline [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$pin getBBox]
    if {[$pin isInputSignal]} {
      # Just outside the partition edge that the pin is on
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gap [expr {6 * $dbu}]
      if {$y - [$outline yMin] < $gap} { set y [expr {[$outline yMin] - $gap}] }
      if {[$outline yMax] - $y < $gap} { set y [expr {[$outline yMax] + $gap}] }
      if {$x - [$outline xMin] < $gap} { set x [expr {[$outline xMin] - $gap}] }
      if {[$outline xMax] - $x < $gap} { set x [expr {[$outline xMax] + $gap}] }
      diode_add $block $diode partition_diode_$added $net $x $y
      incr added
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set cell [[$load getInst] getBBox]
        diode_add $block $diode partition_diode_$added $net [$cell xMax] [$cell yMin]
        incr added
      }
    }
  }
}
puts "Partition antenna diodes: $added"

# Scan port buffers
# The last flop of the aclk chain drives scan_out[9] beside its functional
# loads, so that port needs a buffer of its own.
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports scan_*

global_connect
detailed_placement
check_placement -verbose
