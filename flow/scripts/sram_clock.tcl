# SRAM clock branch onto the registers' latency, written as 6_1_fill of FLOW_VARIANT=SRAM_CLOCK_VARIANT
#
# The flow clocks the four SRAM clock pins early from one buffer on the clock
# port's net (port_post_cts.tcl), about 1.5 ns ahead of the registers at the
# slow corner, which puts the partition's skew far over its 0.5 ns. Here that
# buffer takes its input from the net of the register tree whose arrival,
# with the buffer's own delay, brings the SRAMs SRAM_CLOCK_LEAD ahead of the
# registers' mean. The choice is timed on sign-off's slow extraction of the
# start. Only the two nets whose pins change are routed again.
#
# The lead keeps some of the read path's gain (clock to A_DOUT is 6.95 ns at
# the slow corner) and of the write data's hold at the SRAM (0.32 ns library
# hold at the fast corner), and the skew takes it on top of the registers'
# own spread above their mean (about 0.12 ns), so 0.2 ns stays clear of the
# 0.5 ns. The tree nets near the SRAM gap are all within three levels of the
# leaves, so the tap may lie up to SRAM_CLOCK_RADIUS away.

source $::env(SCRIPTS_DIR)/load.tcl

set base $::env(SRAM_CLOCK_BASE)
set report_lines {}
proc note {line} {
  global report_lines
  lappend report_lines $line
  puts $line
}

set relative [file join .. [file tail $base]]
load_design $relative/6_final.odb $relative/6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set spef [file join $::env(SRAM_CLOCK_PARASITICS) slow_1p08V_125C.spef]
if {![file readable $spef] || [file mtime $spef] < [file mtime $base/6_final.odb]} {
  error "SRAM clock: no sign-off parasitics of the start at $spef"
}
read_spef -corner slow $spef

# Late arrivals, which the slow corner sets
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    error "SRAM clock: no arrival at [get_full_name $pin]"
  }
  return $late
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set registers {}
set memories {}
foreach pin [get_pins [all_registers -clock [get_clocks clk] -clock_pins]] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    lappend memories [arrival $pin]
  } else {
    lappend registers [arrival $pin]
  }
}
if {[llength $memories] != 4} { error "SRAM clock: [llength $memories] SRAM clock pins, not 4" }
set register_mean [mean $registers]
set buffer [$block findInst sram_clkbuf]
if {$buffer eq "NULL"} { error "SRAM clock: no sram_clkbuf" }
set wire [expr {[mean $memories] - [arrival [get_pins sram_clkbuf/X]]}]
set target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
note [format "registers %d, mean %.3f ns; SRAM clock pins %.3f to %.3f ns, %.3f ns after the buffer" \
  [llength $registers] $register_mean [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] $wire]

# Tap
# A net of the tree driven by a clock buffer, near the SRAM buffer and with a
# load to spare. The SRAMs' arrival from it is taken as the net's arrival,
# plus the delay of the tree buffer that drives it (the SRAM buffer, of the
# same cell, then sees a tree's slew, where on the port's net it took 0.289
# ns), plus the wire to the pins. The wire to the SRAM buffer is left out: a
# first trial, 265 um from the tap, came within 15 ps of this sum.
set dbu [$block getDbUnitsPerMicron]
set box [$buffer getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set radius [expr {$::env(SRAM_CLOCK_RADIUS) * $dbu}]
set master [[$buffer getMaster] getName]
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$driver eq "" || $loads >= $::env(SRAM_CLOCK_FANOUT)} continue
  set inst [$driver getInst]
  if {$inst eq $buffer || [[$inst getMaster] getName] ne $master} continue
  set driver_box [$inst getBBox]
  set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
  if {$distance > $radius} continue
  set at [arrival [get_pins [$inst getName]/X]]
  set stage [expr {$at - [arrival [get_pins [$inst getName]/A]]}]
  set expected [expr {$at + $stage + $wire}]
  set score [expr {abs($expected - $target)}]
  if {$best eq "" || $score < [lindex $best 0]} {
    set best [list $score $net $at $expected [expr {$distance / $dbu}] $loads]
  }
}
if {$best eq ""} { error "SRAM clock: no clock net within $::env(SRAM_CLOCK_RADIUS) um of sram_clkbuf" }
lassign $best score tap at expected distance loads
note [format "tap %s: arrival %.3f ns, SRAM clock pins expected at %.3f ns against %.3f ns, %.0f um from the buffer, %d loads" \
  [$tap getName] $at $expected $target $distance $loads]

# Move
remove_fillers
global_route -start_incremental
set old [[$buffer findITerm A] getNet]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $tap
foreach net [list $old $tap] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "sram_clkbuf/A from [$old getName] to [$tap getName]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/sram_clock_congestion.rpt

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
set drc_report $::env(REPORTS_DIR)/sram_clock_route_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
note "detailed route: $violations DRC violations"
if {![design_is_routed]} { error "SRAM clock: the design has unrouted nets" }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/sram_clock_antennas.log]
note "check_antennas $antenna_nets nets, left to the ECO round"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set stream [open $::env(SRAM_CLOCK_REPORT) w]
puts $stream [join $report_lines "\n"]
close $stream
