#!/usr/bin/env tclsh
# Clock taps and register insertion of fhlt_core over both levels, at each corner

set root [file normalize [file join [file dirname [info script]] ..]]
set options [dict create \
  -odb "" -parasitics placement -spef_slow "" -spef_fast "" \
  -port_odb $root/build/fhlt_port/results/ihp-sg13g2/fhlt_port/eco/6_final.odb \
  -port_parasitics $root/build/fhlt_port/results/ihp-sg13g2/fhlt_port/eco/6_final.spef \
  -port_spef_slow "" -port_spef_fast "" \
  -views $root/build/fhlt_port/views -sdc $root/constraints/fhlt_core_func.sdc \
  -port_sdc $root/constraints/fhlt_port_func.sdc \
  -corners {slow fast} -partition fhlt_port \
  -insertion 4.6 -partition_skew 0.5 -flat_skew 0.8 -tap_spread 0.15]
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}
}

# Measurement at one corner, in openroad
if {[info exists ::env(TAP_CORNER)]} {
  lassign [dict get $libraries $::env(TAP_CORNER)] cells sram
  read_liberty $::env(TAP_FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells
  if {$::env(TAP_ROLE) eq "port"} {
    read_liberty $::env(TAP_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram
  } else {
    read_liberty $::env(TAP_VIEW)
  }
  read_db $::env(TAP_ODB)
  source $::env(TAP_FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  switch -- $::env(TAP_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    default { read_spef $::env(TAP_PARASITICS) }
  }
  # Inside the top a tap buffer drives the partition's clock pin, so the port
  # driver of the partition's own SDC is left out.
  if {$::env(TAP_ROLE) eq "port"} { proc set_driving_cell {args} {} }
  set ::clock_tree_built 1
  read_sdc $::env(TAP_SDC)
  set_propagated_clock [all_clocks]

  foreach clock [get_clocks *] {
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq $::env(TAP_PARTITION)} {
        set kind tap
      } elseif {[get_property $cell is_memory]} {
        set kind "memory [get_name $clock]"
      } else {
        set kind "register [get_name $clock]"
      }
      puts "$kind [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
  }
  exit
}

# Report
foreach {key value} $argv {
  if {![dict exists $options $key]} { puts stderr "tap_report: unknown option $key"; exit 2 }
  dict set options $key $value
}
if {[dict get $options -odb] eq ""} {
  puts stderr "usage: tclsh scripts/tap_report.tcl -odb TOP.odb \[-parasitics placement|global_route|SPEF\]\
    \[-spef_slow SPEF\] \[-spef_fast SPEF\] \[-port_odb PORT.odb\] \[-port_parasitics placement|SPEF\] ..."
  exit 2
}
set failed {}

proc number {value what} {
  # A finite time in ns, or a failure noted against what
  global failed
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend failed "$what: no figure ($value)"
    return ""
  }
  return $value
}

proc session {role corner odb sdc parasitics} {
  # Arrivals from a timing session of one level at one corner: {kind pin late early} each
  global env options
  set env(TAP_ROLE) $role
  set env(TAP_CORNER) $corner
  set env(TAP_VIEW) [file join [dict get $options -views] [dict get $options -partition]_$corner.lib]
  set env(TAP_ODB) $odb
  set env(TAP_SDC) $sdc
  set env(TAP_PARASITICS) $parasitics
  set env(TAP_PARTITION) [dict get $options -partition]
  set env(TAP_FLOW_HOME) [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
  set env(TAP_PDK_ROOT) [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
  if {[catch {exec openroad -no_init -exit [file normalize [info script]] 2>@1} output]} {
    puts $output
    return {}
  }
  set found {}
  foreach line [split $output \n] {
    if {[regexp {^(tap|register \S+|memory \S+) (\S+) (\S+) (\S+)$} $line -> kind pin late early]} {
      lappend found [list $kind $pin [number $late "$role $corner: $pin"] [number $early "$role $corner: $pin"]]
    }
  }
  return $found
}

proc check {name value limit} {
  global failed
  if {$value eq ""} return
  if {$value > $limit} { lappend failed [format "%s %.3f ns over the limit of %.3f ns" $name $value $limit] }
}

proc row {args} {
  while {[llength $args] < 7} { lappend args "" }
  puts [format "  %-14s %9s %9s %9s %9s %9s %9s" {*}$args]
}
proc ns {value} {
  if {$value eq ""} { return - }
  return [format %.3f $value]
}
proc middle {late early} { expr {($late + $early) / 2} }
proc summary {members} {
  # {count min mean max latest} over {midpoint late} pairs
  set mids [lmap member $members { lindex $member 0 }]
  set lates [lmap member $members { lindex $member 1 }]
  return [list [llength $mids] [tcl::mathfunc::min {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
    [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
}

# Each level and corner is timed in an openroad session of its own. A
# partition sink's insertion is the arrival at the partition's clock pin in
# the top plus its own latency inside the partition, which is timed on the
# partition's database. The sinks are its flip-flops and its SRAM clock pins.
# As in sign-off, a sink's arrival is the midpoint of its early and late
# arrivals, and skew and tap spread are taken on those. Insertion is the
# latest late arrival.
foreach corner [dict get $options -corners] {
  set parasitics [dict get $options -parasitics]
  if {[dict get $options -spef_$corner] ne ""} { set parasitics [dict get $options -spef_$corner] }
  set port_parasitics [dict get $options -port_parasitics]
  if {[dict get $options -port_spef_$corner] ne ""} { set port_parasitics [dict get $options -port_spef_$corner] }

  # Partition sinks, from its own clock pin
  set inside {}
  set memories {}
  foreach item [session port $corner [dict get $options -port_odb] [dict get $options -port_sdc] $port_parasitics] {
    lassign $item kind pin late early
    if {$late eq "" || $early eq ""} continue
    if {$kind eq "register clk"} { lappend inside [list [middle $late $early] $late] }
    if {$kind eq "memory clk"} { lappend memories [list [middle $late $early] $late] }
  }
  if {![llength $inside]} {
    lappend failed "$corner: no flip-flop of the partition timed"
    continue
  }
  if {![llength $memories]} {
    lappend failed "$corner: no SRAM clock pin of the partition timed"
    continue
  }
  lassign [summary $memories] memory_count memory_min memory_mean memory_max memory_latest
  lappend inside {*}$memories
  lassign [summary $inside] inside_count inside_min inside_mean inside_max inside_latest

  # Top registers and taps
  set taps {}
  set groups [dict create]
  foreach item [session top $corner [dict get $options -odb] [dict get $options -sdc] $parasitics] {
    lassign $item kind pin late early
    if {$late eq "" || $early eq ""} continue
    if {$kind eq "tap"} {
      lappend taps [list $pin $late $early]
    } else {
      dict lappend groups "top [lindex $kind 1]" [list [middle $late $early] $late]
    }
  }
  if {[llength $taps] != 4} { lappend failed "$corner: [llength $taps] partition clock pins timed, not 4" }
  foreach clock {clk aclk} {
    if {![dict exists $groups "top $clock"]} { lappend failed "$corner: no top register on $clock timed" }
  }

  puts "Clock taps at $corner (ns)"
  row pin late early middle
  set mids {}
  foreach tap [lsort -index 0 $taps] {
    lassign $tap pin late early
    set mid [middle $late $early]
    lappend mids $mid
    row [file dirname $pin] [ns $late] [ns $early] [ns $mid]
    set tap_at([file dirname $pin]) [list $mid $late]
  }
  set spread ""
  if {[llength $mids] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  }
  row spread - - [ns $spread]
  check "$corner: tap spread" $spread [dict get $options -tap_spread]

  puts "Sink insertion at $corner (ns)"
  row group sinks min mean max skew "latest late"
  set flat {}
  dict for {group members} $groups {
    lassign [summary $members] count low mean high latest
    row $group $count [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]] [ns $latest]
    lappend flat [list $low $high $latest]
  }
  foreach instance [lsort [array names tap_at]] {
    lassign $tap_at($instance) mid late
    set low [expr {$mid + $inside_min}]
    set high [expr {$mid + $inside_max}]
    set latest [expr {$late + $inside_latest}]
    row $instance $inside_count [ns $low] [ns [expr {$mid + $inside_mean}]] [ns $high] [ns [expr {$high - $low}]] [ns $latest]
    row "  SRAM clocks" $memory_count [ns [expr {$mid + $memory_min}]] [ns [expr {$mid + $memory_mean}]] \
      [ns [expr {$mid + $memory_max}]] - [ns [expr {$late + $memory_latest}]]
    check "$corner: skew in $instance" [expr {$high - $low}] [dict get $options -partition_skew]
    lappend flat [list $low $high $latest]
  }
  unset -nocomplain tap_at
  if {[llength $flat]} {
    set low [tcl::mathfunc::min {*}[lmap item $flat { lindex $item 0 }]]
    set high [tcl::mathfunc::max {*}[lmap item $flat { lindex $item 1 }]]
    set latest [tcl::mathfunc::max {*}[lmap item $flat { lindex $item 2 }]]
    row flat - [ns $low] - [ns $high] [ns [expr {$high - $low}]] [ns $latest]
    check "$corner: insertion" $latest [dict get $options -insertion]
    check "$corner: flat skew" [expr {$high - $low}] [dict get $options -flat_skew]
  }
  puts ""
}

if {[llength $failed]} {
  foreach line $failed { puts "FAIL $line" }
  exit 1
}
puts "PASS taps within [dict get $options -tap_spread] ns, insertion within [dict get $options -insertion] ns,\
  skew within [dict get $options -partition_skew] ns in a partition and [dict get $options -flat_skew] ns flat"
exit 0
