# Functional patch on a routed level, written as 6_1_fill of FLOW_VARIANT=patch
#
# The edits come from scripts/eco_patch.py. New registers become scan flops in
# the nearest chain and take their clock from the nearest leaf of the existing
# tree; a new clock gate is cloned so that none drives more than a leaf's
# share of registers. Only new cells are placed, and only the nets whose pins
# changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl

set base $::env(PATCH_BASE)
set ::report_lines {}
proc note {line} {
  lappend ::report_lines $line
  puts $line
}

set relative [file join .. [file tail $base]]
load_design $relative/6_final.odb $relative/6_final.sdc
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block
set ::leaf_limit $::env(PATCH_LEAF_FANOUT)

# Each object once, in the order first seen
# Sorting database handles orders them by address, which changes from run to
# run. The nets' free slots and the isolation buffers' groups then changed
# with it, and a replay of run clean-6's patch on the same start gave another
# layout.
proc first_of_each {objects} {
  set seen {}
  set result {}
  foreach object $objects {
    if {[dict exists $seen $object]} continue
    dict set seen $object 1
    lappend result $object
  }
  return $result
}

# Instances as they stand, to find what the edits touch
proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $state
}

# At the top, the trunk stays the only clock tree on TopMetal1
if {[get_pins -quiet htree_core/X] ne ""} {
  source [file join [file dirname [info script]] trunk_clocks.tcl]
}
remove_fillers
global_route -start_incremental
set before [instance_state $block]

# Edits
set ::patch_cells {}
set ::patch_registers {}
set ::patch_gates {}
set ::patch_removed {}

# Verilog names lose the escapes that the database keeps on the brackets of
# its own names (u_regs/irq_status\[3\]); bits of ports have none.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  if {$net eq "NULL"} { error "patch: no net $name" }
  return $net
}

proc patch_make {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "patch: no cell $master_name" }
  set name [db_name $name]
  if {[$::block findInst $name] ne "NULL"} { error "patch: instance $name exists" }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $master_name has no pin $pin" }
    $iterm connect [patch_find_net $net]
  }
  return $inst
}

proc patch_net {name} {
  set name [db_name $name]
  if {[$::block findNet $name] ne "NULL"} { error "patch: net $name exists" }
  odb::dbNet_create $::block $name
}

proc patch_cell {name master pins} {
  lappend ::patch_cells [patch_make $name $master $pins]
}

set ::moved_pins {}
proc patch_connect {inst_name pin net} {
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} { error "patch: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_find_net $net]
  lappend ::moved_pins $iterm
}

# The scan twin of a plain flop, as scan_replace chose it in the flow
proc patch_register {name master pins clock} {
  regsub {^sg13g2_df} $master sg13g2_sdf scan_master
  set inst [patch_make $name $scan_master $pins]
  lappend ::patch_registers [list $inst $clock]
}

proc patch_gate {name master pins} {
  set inst [patch_make $name $master $pins]
  dict set ::patch_gates $name $inst
}

set ::equivalents {}
proc patch_equivalent {net others} {
  set names {}
  foreach other $others { lappend names [db_name $other] }
  dict set ::equivalents [db_name $net] $names
}

proc patch_remove {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "patch: no instance $name to remove" }
  lappend ::patch_removed $inst
}

source $::env(PATCH_EDITS)

# Sweep
# Every removed gate must drive only other removed gates or diodes.
set removing {}
foreach inst $::patch_removed { dict set removing [$inst getName] 1 }
set emptied {}
foreach inst $::patch_removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend emptied $net
    if {![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm || [dict exists $removing [[$load getInst] getName]]} continue
      if {[[[$load getInst] getMaster] getName] eq $::env(PATCH_DIODE)} continue
      error "patch: [$inst getName] still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    if {[llength [$net getBTerms]]} { error "patch: [$inst getName] drives a port" }
  }
}
foreach inst $::patch_removed { odb::dbInst_destroy $inst }
set dropped_nets 0
foreach net [first_of_each $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
note "removed [llength $::patch_removed] cells without load and $dropped_nets nets"

# First places
# Each new cell goes to the mean of the placed cells on its nets, a few times
# over so that chains of new cells spread between their ends. Nets of more
# than 16 pins (reset, scan enable) don't pull.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(PATCH_DIODE)} { incr count }
  }
  return $count
}

set new_insts $::patch_cells
foreach entry $::patch_registers { lappend new_insts [lindex $entry 0] }
lappend new_insts {*}[dict values $::patch_gates]
set placed {}
foreach inst $new_insts { dict set placed [$inst getName] 0 }
set core [$block getCoreArea]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $placed [$neighbour getName]] && ![dict get $placed [$neighbour getName]]} continue
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - 10000))}] \
      [expr {max([$core yMin], min($y, [$core yMax] - 10000))}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
dict for {name done} $placed {
  if {!$done} { error "patch: no place found for $name, which has no placed neighbour" }
}

# Spreading
# The new cells would crowd into the few free sites beside the logic that
# they replace, and the router then took 13 minutes and 6,000 violations in
# its first pass there. Each cell goes instead to the nearest bin of 20 um
# whose utilization stays below PATCH_BIN_UTIL with it.
set bin [expr {20 * [$block getDbUnitsPerMicron]}]
set bin_area [expr {double($bin) * $bin}]
set limit $::env(PATCH_BIN_UTIL)
set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
set rows [expr {([$core yMax] - [$core yMin]) / $bin}]
set use {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set c0 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set c1 [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
  set r0 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set r1 [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
  for {set c $c0} {$c <= $c1} {incr c} {
    for {set r $r0} {$r <= $r1} {incr r} {
      set x0 [expr {max([$box xMin], [$core xMin] + $c * $bin)}]
      set x1 [expr {min([$box xMax], [$core xMin] + ($c + 1) * $bin)}]
      set y0 [expr {max([$box yMin], [$core yMin] + $r * $bin)}]
      set y1 [expr {min([$box yMax], [$core yMin] + ($r + 1) * $bin)}]
      dict set use $c,$r [expr {[expr {[dict exists $use $c,$r] ? [dict get $use $c,$r] : 0.0}] + double($x1 - $x0) * ($y1 - $y0) / $bin_area}]
    }
  }
}
set spread 0
foreach inst $new_insts {
  set master [$inst getMaster]
  set share [expr {double([$master getWidth]) * [$master getHeight] / $bin_area}]
  lassign [centre $inst] x y
  set c [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}]
  set r [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
  set found ""
  for {set radius 0} {$radius < 40 && $found eq ""} {incr radius} {
    set best_distance 1e30
    for {set dc -$radius} {$dc <= $radius} {incr dc} {
      foreach dr [lsort -unique [list [expr {$radius - abs($dc)}] [expr {abs($dc) - $radius}]]] {
        set cc [expr {$c + $dc}]
        set rr [expr {$r + $dr}]
        if {$cc < 0 || $rr < 0 || $cc >= $columns || $rr >= $rows} continue
        set used [expr {[dict exists $use $cc,$rr] ? [dict get $use $cc,$rr] : 0.0}]
        if {$used + $share > $limit} continue
        set found [list $cc $rr]
        break
      }
      if {$found ne ""} break
    }
  }
  if {$found eq ""} { error "patch: no bin below $limit within 800 um of [$inst getName]" }
  lassign $found cc rr
  if {$cc != $c || $rr != $r} { incr spread }
  set used [expr {[dict exists $use $cc,$rr] ? [dict get $use $cc,$rr] : 0.0}]
  dict set use $cc,$rr [expr {$used + $share}]
  if {$cc != $c || $rr != $r} {
    $inst setLocation [expr {[$core xMin] + $cc * $bin + $bin / 4}] [expr {[$core yMin] + $rr * $bin + $bin / 4}]
  }
}
note "spreading: [llength $new_insts] new cells, $spread moved to a bin below $limit utilization"

# Nearest equal net
# A pin that the patch connects to an existing net takes, of the nets equal
# to it (a buffered reset, say), the one whose driver is nearest and still
# drives fewer than PATCH_LEAF_FANOUT loads.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set pins $::moved_pins
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
}
set taken 0
foreach iterm $pins {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::equivalents [$net getName]]} continue
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance 1e30
  foreach name [dict get $::equivalents [$net getName]] {
    set other [$block findNet $name]
    if {$other eq "NULL"} { error "patch: no net $name" }
    if {$other ne $net && [net_loads $other] >= $::leaf_limit} continue
    set driver [driver_of $other]
    if {$driver eq ""} continue
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best ne "" && $best ne $net} {
    $iterm disconnect
    $iterm connect $best
    incr taken
  }
}
note "equal nets: $taken pins moved to a nearer net of the same function"

# Clock leaves
# A leaf net drives registers; it belongs to the gate or the clock port that
# the buffers above it lead to.
proc clock_source {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} { return [$inst getName] }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

set ::leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] isBlock] || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set name [$net getName]
  if {[dict exists $::leaves $name]} continue
  dict set ::leaves $name [list [clock_source $net] $net]
}

proc nearest_leaf {source x y} {
  set best ""
  set best_distance 1e30
  dict for {name entry} $::leaves {
    lassign $entry leaf_source net
    if {$leaf_source ne $source || [net_loads $net] >= $::leaf_limit} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "patch: no leaf of $source with fewer than $::leaf_limit loads" }
  return $best
}

# A new gate takes the place of a branch of the tree: its clock comes from
# the net LEVELS above the nearest leaf, so that its registers, behind the
# gate and its buffers, get their clock about when their neighbours do. On a
# leaf, with 8 registers a gate, trial e9's registers had their clock 0.755 ns
# after the mean and a clock slew of 482 ps. Behind the gate, a trunk and a
# branch buffer took 0.85 ns at the slow corner (trial e13), against about
# 0.11 ns for each level of the tree. Four levels up, the registers came
# 0.400 ns after the mean, and the partition's skew (latest less earliest
# register) was 0.555 ns against the 0.5 ns of the specification (trial e15,
# make tap-report); the enable kept 1.26 ns of setup at the gate.
proc nearest_branch {source x y levels} {
  set best ""
  set best_distance 1e30
  dict for {name entry} $::leaves {
    lassign $entry leaf_source net
    if {$leaf_source ne $source} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lassign [centre $driver] dx dy
    set branch ""
    for {set level 0} {$level < $levels} {incr level} {
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { set branch ""; break }
      set branch [[$driver findITerm A] getNet]
      if {$branch eq "NULL" || [llength [$branch getBTerms]]} { set branch ""; break }
      set driver ""
      foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
    }
    if {$branch eq "" || [net_loads $branch] >= $::leaf_limit} continue
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  if {$best eq ""} { return [nearest_leaf $source $x $y] }
  return $best
}

# Registers on the clock port or an existing gate
set gated {}
foreach entry $::patch_registers {
  lassign $entry inst clock
  if {[dict exists $::patch_gates $clock]} {
    dict lappend gated $clock $inst
    continue
  }
  set source [expr {$clock eq "root" ? $::env(PATCH_CLOCK) : [db_name $clock]}]
  lassign [centre $inst] x y
  set leaf [nearest_leaf $source $x $y]
  [$inst findITerm CLK] connect $leaf
  note "register [$inst getName] on leaf [$leaf getName] of $source"
}

# New gates, cloned to one a leaf's share of registers
proc split_group {insts limit} {
  if {[llength $insts] <= $limit} { return [list $insts] }
  set groups [expr {([llength $insts] + $limit - 1) / $limit}]
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach inst $insts { lappend keyed [list [lindex [centre $inst] $axis] $inst] }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {([llength $sorted] * ($groups / 2) + $groups / 2) / $groups}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_group [lrange $sorted $half end] $limit]]
}

# Each new gate stays one cell, at its registers' centre, so that its enable
# drives one pin. Trial e12 cloned it once for every 4 registers, and the
# enable then reached the 17 clones through a fanout tree of 1.1 ns, which
# missed setup at the clones by 0.268 ns. Below the gate a tree of the kit's
# buffers, as the tree builder puts below the existing gates: trunk buffers
# beside the gate, each driving up to 8 branch buffers, and a branch buffer
# at the centre of each group of registers (a size-1 gate alone drove groups
# spread over up to 230 um with 306 ps of clock slew in trial e11).
proc clock_buffer_on {master name input x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
  set output [odb::dbNet_create [ord::get_db_block] [db_name ${name}_net]]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}
proc mean_centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set branch_master [$::db findMaster $::env(PATCH_CLOCK_BUFFER)]
set trunk_master [$::db findMaster $::env(PATCH_TRUNK_BUFFER)]
if {$branch_master eq "NULL" || $trunk_master eq "NULL"} { error "patch: no cell $::env(PATCH_CLOCK_BUFFER) or $::env(PATCH_TRUNK_BUFFER)" }
dict for {name gate} $::patch_gates {
  if {![dict exists $gated $name]} { error "patch: new gate $name clocks no new register" }
  set registers [dict get $gated $name]
  set gclk [[$gate findITerm GCLK] getNet]
  foreach pin [$gclk getITerms] {
    if {[$pin getInst] ne $gate} { error "patch: gated clock [$gclk getName] already has loads" }
  }
  lassign [mean_centre $registers] gx gy
  $gate setLocation $gx $gy
  $gate setPlacementStatus PLACED
  set groups [split_group $registers $::env(PATCH_GATE_GROUP)]
  # Branch buffers first, placed at their groups; the trunks then take them
  # in groups of up to 8, split by place
  set branches {}
  set index 0
  foreach group $groups {
    lassign [mean_centre $group] x y
    lassign [clock_buffer_on $branch_master ${name}_clkbuf$index $gclk $x $y] buffer net
    foreach inst $group { [$inst findITerm CLK] connect $net }
    lappend new_insts $buffer
    lappend branches $buffer
    incr index
  }
  set trunk_index 0
  foreach trunk_group [split_group $branches $::leaf_limit] {
    lassign [clock_buffer_on $trunk_master ${name}_clktrunk$trunk_index $gclk $gx $gy] trunk net
    foreach buffer $trunk_group {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
    lappend new_insts $trunk
    incr trunk_index
  }
  set branch [nearest_branch $::env(PATCH_CLOCK) $gx $gy $::env(PATCH_GATE_LEVELS)]
  [$gate findITerm CLK] connect $branch
  note "gate [$gate getName] for [llength $registers] registers behind $trunk_index trunk and $index branch buffers, on [$branch getName]"
}

# Scan chain
# The new flops are shared among the chains so that their lengths stay
# within one flop of each other (the floorplan check's rule; trial e15 put
# all 70 into one chain, 2,736 against 2,666). They are split by place into
# one run a chain, and each run goes after the flop of its chain nearest to
# it whose Q feeds the next flop's scan input directly, in nearest-neighbour
# order from there.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach entry $::patch_registers { lappend scan_flops [lindex $entry 0] }
if {[llength $scan_flops]} {
  set new_names {}
  foreach inst $scan_flops { dict set new_names [$inst getName] 1 }
  # Each chain's flops, walked from its scan input
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} continue
    set members {}
    set net [$bterm getNet]
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} { error "patch: scan chain $bit forks or breaks" }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} break
      lappend members $item
      set net [[$item findITerm Q] getNet]
    }
    dict set chains $bit $members
  }
  if {![dict size $chains]} { error "patch: no scan chain" }
  # How many new flops each chain takes: the shortest first
  set counts {}
  dict for {bit members} $chains { dict set counts $bit 0 }
  foreach inst $scan_flops {
    set shortest ""
    dict for {bit members} $chains {
      set length [expr {[llength $members] + [dict get $counts $bit]}]
      if {$shortest eq "" || $length < $shortest_length} {
        set shortest $bit
        set shortest_length $length
      }
    }
    dict incr counts $shortest
  }
  # Runs by place, cut along the new flops' wider spread
  set xs {}
  set ys {}
  foreach inst $scan_flops {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach inst $scan_flops { lappend keyed [list [lindex [centre $inst] $axis] $inst] }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set runs {}
  set first 0
  dict for {bit count} $counts {
    if {$count == 0} continue
    lappend runs [lrange $sorted $first [expr {$first + $count - 1}]]
    incr first $count
  }
  # Each run to the chain, among those with a share left, whose anchor is nearest
  set open_chains {}
  dict for {bit count} $counts { if {$count > 0} { dict set open_chains $bit $count } }
  foreach run $runs {
    lassign [mean_centre $run] cx cy
    set anchor ""
    set best_distance 1e30
    dict for {bit count} $open_chains {
      if {$count != [llength $run]} continue
      foreach inst [dict get $chains $bit] {
        if {[dict exists $new_names [$inst getName]]} continue
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        set follower ""
        foreach load [[$q getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SCD"} { set follower $load }
        }
        if {$follower eq ""} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set anchor $inst
          set next $follower
          set chain $bit
          set best_distance $distance
        }
      }
    }
    if {$anchor eq ""} { error "patch: no chain flop to insert [llength $run] new flops after" }
    dict unset open_chains $chain

    # Nearest neighbour order from the anchor
    set order {}
    set left $run
    set current $anchor
    while {[llength $left]} {
      lassign [centre $current] x y
      set best_index 0
      set best_distance 1e30
      set index 0
      foreach inst $left {
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
          set best_index $index
          set best_distance $distance
        }
        incr index
      }
      set current [lindex $left $best_index]
      lappend order $current
      set left [lreplace $left $best_index $best_index]
    }

    set enable [[$anchor findITerm SCE] getNet]
    set previous [[$anchor findITerm Q] getNet]
    foreach inst $order {
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    $next disconnect
    $next connect $previous
    note "scan: [llength $order] flops into chain $chain after [$anchor getName], before [[$next getInst] getName]"
  }
}

# Loads on existing nets
# The copied cones come as synthesis left them and join existing nets, whose
# drivers were sized for their old loads and can't grow in place under a
# frozen placement. On the first patched layout an existing nor2b_1 drove 35
# pins, with -4.2 ns of setup at the slow corner on sign-off's extraction,
# and with only the nets over 8 loads relieved the two ECO rounds still left
# -0.6 ns through start buffers that the patch had loaded (trial e9). So the
# new loads of every existing signal net go behind buffers of their own, at
# most PATCH_LEAF_FANOUT each, placed beside the net's driver, and the start's
# pins stay where they are. The flow's repair_design could not do this while
# the start's cells were held (RSZ-3006), and its repair_timing stopped on
# RSZ-2008 or tried to join held nets (ODB-0373), so timing is left to the
# ECO rounds on sign-off's extraction.
set buffer_master [$::db findMaster $::env(PATCH_BUFFER)]
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set buffered 0
set buffer_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || [dict exists $new_names [$driver getName]]} continue
  set clock 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK}} { set clock 1 }
    if {[dict exists $new_names [[$iterm getInst] getName]]} { lappend loads [$iterm getInst] }
  }
  if {$clock || ![llength $loads]} continue
  lassign [centre $driver] driver_x driver_y
  foreach group [split_group [first_of_each $loads] $::leaf_limit] {
    set buffer [odb::dbInst_create $block $buffer_master eco_pair_isolation_[incr buffer_count]]
    set output [odb::dbNet_create $block eco_pair_isolation_net_$buffer_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach inst $group {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $output
        }
      }
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set new_names [$buffer getName] 1
  }
  incr buffered
}
note "isolation: new loads of $buffered existing nets behind $buffer_count buffers"

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
if {[env_var_exists_and_non_empty PATCH_PLACED_ODB]} {
  write_db $::env(PATCH_PLACED_ODB)
}

# Touched nets lose their wires
set after [instance_state $block]
set touched {}
set added 0
set moved 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    lappend touched {*}[lindex $state 3]
    continue
  }
  set old [dict get $before $name]
  if {$old eq $state} continue
  if {[lrange $old 1 2] ne [lrange $state 1 2]} { incr moved }
  lappend touched {*}[lindex $old 3] {*}[lindex $state 3]
}
set removed 0
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  incr removed
  lappend touched {*}[lindex $state 3]
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
note "cells added $added, removed $removed, moved $moved, nets rerouted $rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/patch_congestion.rpt
if {[env_var_exists_and_non_empty PATCH_PLACED_ODB]} {
  write_db [file rootname $::env(PATCH_PLACED_ODB)]_grt.odb
  exit
}

# Detailed route with the flow's arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $::env(REPORTS_DIR)/patch_route_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args

set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
note "detailed route: $violations DRC violations"
if {![design_is_routed]} {
  error "patch: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/patch_antennas.log]
note "check_antennas $antenna_nets nets, left to the ECO round"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set stream [open $::env(PATCH_REPORT) w]
puts $stream [join $::report_lines "\n"]
close $stream
