# ECO round on a routed level, written as 6_1_fill of FLOW_VARIANT=eco

source $::env(SCRIPTS_DIR)/load.tcl

set base $::env(ECO_BASE)
set report_lines {}
proc note {line} {
  global report_lines
  lappend report_lines $line
  puts $line
}

# Routed database, both corners, sign-off parasitics
# load_design reads from RESULTS_DIR, which is the eco variant here.
set relative [file join .. [file tail $base]]
load_design $relative/6_final.odb $relative/6_final.sdc
set_propagated_clock [all_clocks]

set spef_names {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}
foreach corner $::env(CORNERS) {
  if {![dict exists $spef_names $corner]} {
    error "ECO: no sign-off extraction is known for corner $corner"
  }
  set spef [file join $::env(ECO_PARASITICS) [dict get $spef_names $corner]]
  if {![file readable $spef]} {
    error "ECO: no sign-off parasitics at $spef"
  }
  # A SPEF older than the routed database belongs to another layout.
  if {[file mtime $spef] < [file mtime $base/6_final.odb]} {
    error "ECO: $spef is older than $base/6_final.odb"
  }
  read_spef -corner $corner $spef
}

# Hold into the partitions
# The round times each partition by its timing model, which reads the hold of
# the paths into a partition about 0.14 ns better than flat timing does (trial
# t5: TX inputs +0.089 ns here, -0.048 ns flat, at the fast corner). Where
# ECO_PARTITION_HOLD_UNCERTAINTY is set, it is the hold uncertainty at the
# partitions' clock pins in this session only, so that those paths are
# repaired against the flat figure. The written constraints keep the SDC's.
if {[env_var_exists_and_non_empty ECO_PARTITION_HOLD_UNCERTAINTY]} {
  set clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend clock_pins {*}[get_pins -quiet [$inst getName]/clk] }
  }
  if {![llength $clock_pins]} { error "ECO: ECO_PARTITION_HOLD_UNCERTAINTY is set, but no partition has a clk pin" }
  set_clock_uncertainty -hold $::env(ECO_PARTITION_HOLD_UNCERTAINTY) $clock_pins
  note "hold uncertainty $::env(ECO_PARTITION_HOLD_UNCERTAINTY) ns at [llength $clock_pins] partition clock pins"
}

# Offset of the top's two clocks
# The flow's constraints leave out the offset between clk and s_axi_aclk that
# the sign-off modes allow at the pins, so the round takes their inter-clock
# uncertainty from ECO_CROSSING_SDC and repairs the crossings against it.
if {[env_var_exists_and_non_empty ECO_CROSSING_SDC]} {
  set stream [open $::env(ECO_CROSSING_SDC)]
  set crossing [regexp -all -inline -line {^set_clock_uncertainty .* -from .*$} [read $stream]]
  close $stream
  if {![llength $crossing]} { error "ECO: no inter-clock uncertainty in $::env(ECO_CROSSING_SDC)" }
  foreach line $crossing {
    eval $line
    note "crossing: $line"
  }
}

# Fanout as sign-off counts it
# OpenSTA counts an antenna diode as a load, and repair has put diodes on nets
# that already drive 8 cells. Sign-off counts diodes as capacitance only, so a
# pin is a violation here only if its other loads exceed the limit.
proc fanout_violations {} {
  sta::with_output_to_variable text {
    report_check_types -max_fanout -violators
  }
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit fanout]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "ECO: fanout violation on $name, which is no instance pin"
    }
    set diodes 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] eq $::env(ECO_DIODE)} { incr diodes }
    }
    if {$fanout - $diodes > $limit} { incr count }
  }
  return $count
}

proc electrical_summary {label} {
  # The counts crash on a fresh session unless the checks were reported first.
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set ::slew_violations [sta::max_slew_violation_count]
  set ::capacitance_violations [sta::max_capacitance_violation_count]
  set ::fanout_violations [fanout_violations]
  note [format "%s: max slew %d, max capacitance %d, max fanout %d violations (diodes not counted as fanout)" \
    $label $::slew_violations $::capacitance_violations $::fanout_violations]
}

proc timing_summary {label} {
  foreach corner $::env(CORNERS) {
    note [format "%s %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  electrical_summary $label
}

proc worst_over_corners {min_max} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack $min_max -corner $corner])}]
  }
  return $worst
}

# Findings
timing_summary "before (sign-off extraction)"
set setup_slack [worst_over_corners -max]
set hold_slack [worst_over_corners -min]
set electrical [expr {$slew_violations + $capacitance_violations + $fanout_violations}]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before.log]
note "before: check_antennas $antenna_nets nets"

# Strict-deck markers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set markers {}
if {[env_var_exists_and_non_empty ECO_ANTENNA_RDB]} {
  set rdb $::env(ECO_ANTENNA_RDB)
  if {![file readable $rdb]} {
    error "ECO: no strict antenna report at $rdb"
  }
  set stream [open $rdb]
  set text [read $stream]
  close $stream
  if {![regexp {<report-database>} $text]} {
    error "ECO: $rdb is no KLayout report database"
  }
  # Ant.i is the deck's last rule, so a report without it is from a run that stopped.
  if {![regexp {<name>Ant\.i</name>} $text]} {
    error "ECO: $rdb lacks rule Ant.i, so its run did not finish"
  }
  foreach item [regexp -all -inline {<item>.*?</item>} $text] {
    if {![regexp {<category>'?([^<']*)'?</category>} $item -> category]
        || ![regexp {<cell>([^<]*)</cell>} $item -> cell]
        || ![regexp {<value>(?:polygon|box): \(([^)]*)\)</value>} $item -> points]} {
      error "ECO: unparsed marker in $rdb: $item"
    }
    set xs {}
    set ys {}
    foreach point [split $points ";"] {
      lassign [split $point ","] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    # A marker inside a hardened block belongs to that block's own ECO.
    if {$cell ne $::env(DESIGN_NAME)} {
      error "ECO: strict marker $category at ($x, $y) lies in cell $cell, not in $::env(DESIGN_NAME)"
    }
    lappend markers [list $category $x $y]
  }
  note "before: strict antenna deck [llength $markers] markers ($rdb)"
}

# Gate under each marker, and the input pin nearest to it
proc marker_pin {block x y} {
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set shape [$pin getBBox]
      set dx [expr {max([$shape xMin] - $x, $x - [$shape xMax], 0)}]
      set dy [expr {max([$shape yMin] - $y, $y - [$shape yMax], 0)}]
      if {$dx + $dy < $best_distance} {
        set best $pin
        set best_distance [expr {$dx + $dy}]
      }
    }
  }
  return $best
}

# Partition under a point, and the point in the partition's own coordinates
proc block_at {block x y} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $inst }
  }
  return ""
}

proc block_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MX { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
  }
  error "ECO: partition [$inst getName] has orientation [$inst getOrient]"
}

# Partition input under a marker
# A marker that the level's GDS shows inside a partition, and the
# partition's own GDS does not, lies on a gate whose net inside runs to an
# input pin: the level's wire at that pin is what breaks the rule. The gate
# is found in the partition's database (ECO_BLOCK_ODB), and the level's diode
# goes on the net at that pin.
set block_db ""
proc marker_block_pin {inst x y category} {
  global block_db
  if {$block_db eq ""} {
    if {![env_var_exists_and_non_empty ECO_BLOCK_ODB]} {
      error "ECO: strict marker $category lies in partition [$inst getName], and ECO_BLOCK_ODB is not set"
    }
    set block_db [odb::dbDatabase_create]
    odb::read_db $block_db $::env(ECO_BLOCK_ODB)
  }
  set inner [[$block_db getChip] getBlock]
  set master [$inst getMaster]
  if {[$inner getName] ne [$master getName]} {
    error "ECO: ECO_BLOCK_ODB holds [$inner getName], and the marker lies in a [$master getName]"
  }
  set die [$inner getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != [$master getWidth] || [$die dy] != [$master getHeight]} {
    error "ECO: the die of ECO_BLOCK_ODB does not match the outline of [$master getName]"
  }
  lassign [block_point $inst $x $y] inner_x inner_y
  set gate_pin [marker_pin $inner $inner_x $inner_y]
  if {$gate_pin eq ""} {
    error "ECO: no gate input in [$inst getName] under strict marker $category"
  }
  set ports [[$gate_pin getNet] getBTerms]
  if {[llength $ports] != 1} {
    error "ECO: strict marker $category lies on [[$gate_pin getInst] getName] in [$inst getName], whose net reaches no pin, so the partition's own round must mend it"
  }
  set pin [$inst findITerm [[lindex $ports 0] getName]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "ECO: strict marker $category lies on an unconnected pin of [$inst getName]"
  }
  note "strict marker $category in [$inst getName] on [[$gate_pin getInst] getName], net of pin [[lindex $ports 0] getName]"
  return $pin
}

# Gate pins under the markers, by name
# The repairs below can resize or remove the gate under a marker and so
# replace its pins; each is found again by name, or by place if its gate is
# gone.
set marked_pins {}
foreach marker $markers {
  lassign $marker category x y
  set pin [marker_pin $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {$pin eq ""} {
    set partition [block_at $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$partition ne ""} {
      set pin [marker_block_pin $partition [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $category]
    }
  }
  if {$pin eq ""} {
    error "ECO: no gate input under strict marker $category at ($x, $y)"
  }
  dict set marked_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
    [list [[$pin getInst] getName] [[$pin getMTerm] getName] $marker]
}

set hold_margin $::env(ECO_HOLD_MARGIN)
# ECO_SETUP_MARGIN: setup below it is repaired up to it (0 unless set)
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set repair_setup [expr {$setup_slack < $setup_margin}]
set repair_hold [expr {$hold_slack < $hold_margin}]
set repair_electrical [expr {$electrical > 0}]
set repair_antenna [expr {$antenna_nets > 0}]
set changes [expr {$repair_setup || $repair_hold || $repair_electrical || $repair_antenna
  || [dict size $marked_pins] > 0}]

if {!$changes} {
  note "ECO: nothing to change"
  file copy -force $base/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  set stream [open $::env(ECO_REPORT) w]
  puts $stream [join $report_lines "\n"]
  close $stream
  exit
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
if {$repair_electrical} {
  note "repair_design for $electrical electrical violations"
  repair_design_helper
}
if {$repair_setup} {
  note [format "repair_timing -setup, worst setup %.3f ns against a margin of %s ns" $setup_slack $setup_margin]
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if {$repair_hold} {
  note [format "repair_timing -hold, worst hold %.3f ns against a margin of %s ns" $hold_slack $hold_margin]
  # The hold repair legalizes its buffers itself (DPL-0005), and in trial r3
  # of release 1.3 it moved 34 frozen cells by a row or a few sites, so
  # under a frozen placement the start's cells are locked while it runs,
  # unless ECO_HOLD_MOVES is 1: a level whose sign-off keeps no placement
  # lets that legalization make room for the round's resizes (trial r4).
  set held {}
  if {[env_var_exists_and_non_empty ECO_KEEP_PLACEMENT]
      && !([env_var_exists_and_non_empty ECO_HOLD_MOVES] && $::env(ECO_HOLD_MOVES) eq "1")} {
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  foreach inst $held { $inst setPlacementStatus PLACED }
}
if {$repair_antenna} {
  note "repair_antennas for $antenna_nets nets"
  repair_antennas
}

set diode [[ord::get_db] findMaster $::env(ECO_DIODE)]
set count 0
dict for {name marked} $marked_pins {
  lassign $marked gate_name pin_name marker
  set gate [$block findInst $gate_name]
  set pin NULL
  if {$gate ne "NULL"} { set pin [$gate findITerm $pin_name] }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    lassign $marker category x y
    set pin [marker_pin $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
      error "ECO: no connected gate input under strict marker $category at ($x, $y) after the repairs ($name before)"
    }
    set gate [$pin getInst]
    note "strict marker $category at ($x, $y): $name is gone, diode beside [$gate getName]/[[$pin getMTerm] getName]"
  }
  set box [$gate getBBox]
  # A start that had an ECO round of its own already holds eco_diode_N.
  while {[$block findInst eco_diode_[incr count]] ne "NULL"} {}
  set inst [odb::dbInst_create $block $diode eco_diode_$count]
  [$inst findITerm A] connect [$pin getNet]
  if {[[$gate getMaster] isBlock]} {
    # Outside the partition, at the edge nearest its pin
    set shape [$pin getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set height [$diode getHeight]
    set width [$diode getWidth]
    set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - 2 * $height}] }
      1 { set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $height}] }
      2 { set x [expr {[$box xMin] - 2 * $width}]; set y [expr {$y - $height / 2}] }
      3 { set x [expr {[$box xMax] + $width}]; set y [expr {$y - $height / 2}] }
    }
    $inst setOrient R0
    $inst setLocation $x $y
  } else {
    $inst setOrient [$gate getOrient]
    $inst setLocation [$box xMax] [$box yMin]
  }
  $inst setPlacementStatus PLACED
  note "diode [$inst getName] on net [[$pin getNet] getName] beside $name"
}

# Legalize only the new and resized cells
# With ECO_KEEP_PLACEMENT set (a level under a frozen placement: a file of
# the frozen cells' names), no frozen cell moves. A resized one stays where it
# was and the other cells make room; one that would overlap another frozen
# cell goes back to its former size. A cell of the patch that a resized
# frozen cell now overlaps is unlocked, so that the legalizer moves it (in
# trial e15 a locked new inverter under a resized frozen or3_2 stopped the
# round on DPL-0033).
proc lock_cells {block before resized} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {!$resized && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc overlaps {block inst} {
  set box [$inst getBBox]
  set found {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} { lappend found $other }
  }
  return $found
}

proc overlapping {block inst frozen} {
  foreach other [overlaps $block $inst] {
    if {[dict exists $frozen [$other getName]]} { return 1 }
  }
  return 0
}

if {[env_var_exists_and_non_empty ECO_KEEP_PLACEMENT]} {
  set stream [open $::env(ECO_KEEP_PLACEMENT)]
  set frozen {}
  foreach name [split [string trim [read $stream]] "\n"] { dict set frozen $name 1 }
  close $stream
  if {![dict size $frozen]} { error "ECO: no frozen cells in $::env(ECO_KEEP_PLACEMENT)" }
  set resized_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { lappend resized_cells $inst }
  }
  set locked [lock_cells $block $before 1]
  foreach inst $resized_cells {
    if {![dict exists $frozen [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } elseif {[overlapping $block $inst $frozen]} {
      set former [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]]
      note "resized [$inst getName] ([[$inst getMaster] getName]) would overlap a frozen cell and keeps [$former getName]"
      $inst swapMaster $former
    } else {
      foreach other [overlaps $block $inst] {
        if {[$other getPlacementStatus] eq "LOCKED" && ![dict exists $frozen [$other getName]]} {
          $other setPlacementStatus PLACED
          note "patch cell [$other getName] unlocked under resized [$inst getName]"
        }
      }
    }
  }
} else {
  set locked [lock_cells $block $before 0]
}
detailed_placement
foreach inst $locked { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
check_placement -verbose

# Touched nets lose their wires
set after [instance_state $block]
set touched {}
set added 0
set resized 0
set moved 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    lappend touched {*}[lindex $state 3]
    continue
  }
  set old [dict get $before $name]
  if {$old eq $state} continue
  if {[lindex $old 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[lrange $old 1 2] ne [lrange $state 1 2]} {
    incr moved
  }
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
note "cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted $rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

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
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args

# Rerouted long nets can break the antenna rule again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report {*}$route_args
  incr rounds
}
if {$rounds} { note "antenna repair after routing: $rounds rounds" }

set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
note "detailed route: $violations DRC violations"
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log]
note "after: check_antennas $antenna_nets nets"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing of the new routing
# The sign-off extraction no longer matches the rerouted nets, so the result is
# extracted again with the flow's rules, as its final report does. Note that
# this is one nominal extraction for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
timing_summary "after (flow extraction)"

set stream [open $::env(ECO_REPORT) w]
puts $stream [join $report_lines "\n"]
close $stream
