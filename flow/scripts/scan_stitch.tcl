# Scan chains stitched by location, after global placement
#
# FHLT_SCAN_CHAINS lists each clock port with the scan bits of its chains
# (clk:0,1 gives the flops of clk two chains, on scan_in[0] and scan_in[1]).
# The scan_out ports are tied low in the RTL, and each tie is replaced by the
# last flop of its chain.

proc ::scan_clock_root {iterm} {
  # Walks from a clock pin up through buffers, inverters and clock gates to the
  # clock port; returns the port name and the number of inversions.
  set inversions 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" 0] }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inversions] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin; break }
    }
    if {$driver eq ""} { return [list "" 0] }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set iterm [[$driver getInst] findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [[$driver getInst] findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [[$driver getInst] findITerm CLK]
    } else {
      return [list "" 0]
    }
  }
}

proc ::scan_data_port {iterm} {
  # The input port behind a data pin through buffers, or ""
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin; break }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return "" }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_serpentine {flops band} {
  # Orders flops in horizontal bands, west to east and back again.
  set keyed {}
  foreach inst $flops {
    lassign [::scan_centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by clock domain
# A synchronizer's first stage is kept right ahead of its second stage, so
# that its output feeds that flop and nothing else.
set domains [dict create]
set first_stages [dict create]
set async_ports [expr {[info exists ::env(FHLT_ASYNC_PORTS)] ? $::env(FHLT_ASYNC_PORTS) : {}}]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} continue
  lassign [::scan_clock_root [$inst findITerm CLK]] root inversions
  if {$root eq ""} { error "scan flop [$inst getName] has no clock port" }
  if {[::scan_data_port [$inst findITerm D]] in $async_ports} {
    dict set first_stages [$inst getName] 1
  }
  dict lappend domains "$root [expr {$inversions % 2}]" $inst
}

foreach chain_spec $::env(FHLT_SCAN_CHAINS) {
  lassign [split $chain_spec :] clock bits
  set bits [split $bits ,]

  # Falling-edge flops lead, so that no bit passes two stages in one cycle
  set falling [expr {[dict exists $domains "$clock 1"] ? [dict get $domains "$clock 1"] : {}}]
  set rising [expr {[dict exists $domains "$clock 0"] ? [dict get $domains "$clock 0"] : {}}]
  if {![llength $rising] && ![llength $falling]} { error "no scan flops on clock $clock" }

  # Synchronizer pairs
  set follower [dict create]
  foreach inst [concat $falling $rising] {
    if {![dict exists $first_stages [$inst getName]]} continue
    set next ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} { error "synchronizer stage [$inst getName] drives no scan flop" }
    dict set follower [$inst getName] $next
  }
  set followers [lmap inst [dict values $follower] { $inst getName }]

  # Order by location, split into equal chains
  set band [expr {int(20 * $dbu)}]
  set ordered {}
  foreach group [list $falling $rising] {
    set leaders [lmap inst $group {
      if {[$inst getName] in $followers} continue
      set inst
    }]
    foreach inst [::scan_serpentine $leaders $band] {
      lappend ordered $inst
      if {[dict exists $follower [$inst getName]]} { lappend ordered [dict get $follower [$inst getName]] }
    }
  }
  set count [llength $bits]
  set length [expr {([llength $ordered] + $count - 1) / $count}]

  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $bits $chain]
    set end [expr {$chain == $count - 1 ? [llength $ordered] - 1 : ($chain + 1) * $length - 1}]
    # A chain never ends on a first stage: its second stage comes along
    if {[dict exists $follower [[lindex $ordered $end] getName]]} { incr end }
    set members [lrange $ordered $start $end]
    set start [expr {$end + 1}]

    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
      }
      set previous [$output getNet]
    }

    # Scan output: the tie from the RTL gives way to the last flop
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tied [$port getNet]
    $port disconnect
    set pins [$tied getITerms]
    if {![llength [$tied getBTerms]] && [llength $pins] == 1
        && [string match sg13g2_tie* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $pins 0] getInst]
      odb::dbNet_destroy $tied
    }
    $port connect $previous
    set pairs [llength [lmap inst $members { if {![dict exists $follower [$inst getName]]} continue; set inst }]]
    puts "Scan chain $bit: clock $clock, [llength $members] flops, $pairs synchronizer pairs"
  }
}
