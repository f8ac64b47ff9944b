# Partition array of fhlt_core, shared by the macro and pin placement

# Each partition is named by the top ports on its TX pins (p0 to p3). Ports 0
# and 1 sit in the north row as drawn, ports 2 and 3 in the south row, flipped
# north-south (MX) so that every inner edge faces the spine.
proc ::partition_plan {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(FHLT_PORT)]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set ring $::env(FHLT_RING)
  set columns [list $ring [expr {$ring + $width + $::env(FHLT_ARM)}]]
  set rows [list $ring [expr {$ring + $height + $::env(FHLT_SPINE)}]]
  set places {p0 {0 1 R0} p1 {1 1 R0} p2 {0 0 MX} p3 {1 0 MX}}

  set plan [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FHLT_PORT)} continue
    set net [[$inst findITerm txi_valid] getNet]
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || ![regexp {^(p[0-3])_txi_valid$} [$port getName] -> prefix]} {
      error "[$inst getName]: txi_valid does not come from a pN_txi_valid port"
    }
    lassign [dict get $places $prefix] column row orient
    dict set plan $prefix [list $inst [lindex $columns $column] [lindex $rows $row] $orient $width $height]
  }
  if {[dict size $plan] != 4} { error "found [dict size $plan] partitions, not 4" }
  return $plan
}

# Extent of the master's pins that match a pattern, along x or y, in microns
proc ::partition_pin_span {patterns axis} {
  set master [[ord::get_db] findMaster $::env(FHLT_PORT)]
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set box [$mterm getBBox]
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set low [expr {min($low, [ord::dbu_to_microns $centre])}]
    set high [expr {max($high, [ord::dbu_to_microns $centre])}]
  }
  return [list $low $high]
}
