# Global routing of fhlt_core with the H-tree trunk as the only clock tree
#
# The global router keeps every clock net that drives buffers on the clock
# layer range (Metal5 and TopMetal1), the clk_core and s_axi_aclk trees as
# well as the trunk. In run clean-2 a clk_core tree net took the TopMetal1
# track beside the arm near htree_arm3 and htree_centre, and TopMetal1 spacing
# (1.64 um on 2.28 um tracks) left no room there for the arm net, which went
# down to Metal4 for 94 um.
#
# The router marks as clock nets whatever the timing graph's clocks reach, at
# every call, and keeps the clock type that the tree builder stored. So while
# it runs, the timing arcs into the other two trees are disabled (htree_core,
# and the buffers that s_axi_aclk drives) and every clock net off the trunk is
# typed as a signal: those trees are then routed on Metal2 to Metal5, and
# TopMetal1 is left to the trunk. Both are undone as soon as the router
# returns, so timing repair and the written constraints never see them.

proc trunk_clocks_nets {block} {
  set trunk {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match htree_* $name] || $name eq "htree_core"} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend trunk [$net getName] }
    }
  }
  return [lsort -unique $trunk]
}

proc trunk_clocks_roots {block} {
  set roots [list htree_core]
  foreach pin [[[$block findBTerm s_axi_aclk] getNet] getITerms] {
    if {[$pin isInputSignal] && ![[[$pin getInst] getMaster] isSequential]} {
      lappend roots [[$pin getInst] getName]
    }
  }
  return [get_cells $roots]
}

# The clock network is kept between calls and redone only when a clock
# changes, so a virtual clock is made and deleted to renew it.
proc trunk_clocks_refresh {} {
  create_clock -name trunk_clocks_probe -period 10.0
  delete_clock [get_clocks trunk_clocks_probe]
}

# Signals up to Metal5
# The detailed router takes its top layer from the signal range, so the
# detailed routing session opens it to TopMetal1 (core_second_repair.tcl), and
# the database keeps that. A global route there (the antenna repair after
# detailed routing, the ECO round) would then give signals, and the other
# trees as signals, TopMetal1 again, so each call gets Metal5 as the top.
proc trunk_clocks_signal_range {block} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} { dict set names [$layer getRoutingLevel] [$layer getName] }
  }
  return [list [dict get $names [$block getMinRoutingLayer]] [dict get $names [$block getMaxRoutingLayer]]]
}

proc trunk_clocks_only {command args} {
  set block [ord::get_db_block]
  set trunk [trunk_clocks_nets $block]
  if {[llength $trunk] < 8} { error "trunk_clocks: found [llength $trunk] trunk nets" }
  set range [trunk_clocks_signal_range $block]
  set_routing_layers -signal [lindex $range 0]-Metal5
  set roots [trunk_clocks_roots $block]
  set_disable_timing $roots
  trunk_clocks_refresh
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk} continue
    $net setSigType SIGNAL
    lappend others $net
  }

  catch {uplevel 1 [list $command {*}$args]} result options

  foreach net $others { $net setSigType CLOCK }
  unset_disable_timing $roots
  trunk_clocks_refresh
  set_routing_layers -signal [join $range -]
  return -options $options $result
}

# Trunk kept from timing repair
# With the other trees off TopMetal1, the repair at global routing put a
# rebuffer cell on clk_spine ahead of each middle buffer (trial t5), which
# delayed every partition's clock against the top's registers. The trunk's
# nets and buffers are marked dont_touch while a repair runs, and only then,
# since the antenna repair must still be able to put a diode on them.
proc trunk_clocks_kept {command args} {
  set block [ord::get_db_block]
  set held {}
  foreach name [trunk_clocks_nets $block] {
    set net [$block findNet $name]
    if {![$net isDoNotTouch]} { lappend held $net }
  }
  foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]] && ![$inst isDoNotTouch]} { lappend held $inst }
  }
  foreach object $held { $object setDoNotTouch 1 }

  catch {uplevel 1 [list $command {*}$args]} result options

  foreach object $held { $object setDoNotTouch 0 }
  return -options $options $result
}

# Every call of the global router in this session and the antenna repair's
# own reroute go through the first wrapper, every repair through the second.
foreach {command wrapper} {global_route trunk_clocks_only repair_antennas trunk_clocks_only
  repair_timing trunk_clocks_kept repair_design trunk_clocks_kept} {
  if {[info commands ::trunk_clocks_$command] eq ""} {
    rename ::$command ::trunk_clocks_$command
    proc ::$command {args} "$wrapper ::trunk_clocks_$command {*}\$args"
  }
}
