# Clock balance of fhlt_core after the tree, then the timing repair of both levels

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc balance_chain {net cell location sinks target} {
  # Puts buffers ahead of the net's loads until their mean arrival is within half a buffer of the target.
  set anchor [lindex [get_pins -of_objects [get_nets $net] -filter "direction == input"] 0]
  set mean [balance_mean $sinks]
  set start $mean
  set chain {}
  set step 0.0
  while {$mean + $step / 2 < $target} {
    if {[llength $chain] == 60} { error "$net: 60 buffers and still [format %.3f [expr {$target - $mean}]] ns short" }
    lappend chain [balance_insert $net $cell $location [llength $chain]]
    estimate_parasitics -placement
    set before $mean
    set mean [balance_mean $sinks]
    set step [expr {$mean - $before}]
  }

  # Legalization lengthens the chain's wires, so we settle the count again on
  # legal places.
  for {set round 0} {$round < 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set mean [balance_mean $sinks]
    if {$mean - $step / 2 > $target && [llength $chain] > 1} {
      remove_buffers [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set net [get_full_name [get_nets -of_objects $anchor]]
    } elseif {$mean + $step / 2 < $target} {
      lappend chain [balance_insert $net $cell $location [llength $chain]]
    } else {
      break
    }
  }
  puts [format "Balance: %s behind %d x %s, mean %.3f to %.3f ns, target %.3f ns" $net [llength $chain] $cell $start $mean $target]
  return $mean
}

proc balance_insert {net cell location index} {
  # The chain runs along rows, alternately east and west, so that its nets are
  # horizontal. A clock net that only drives buffers is confined to Metal5 and
  # TopMetal1, and upright hops between stacked buffers crowded TopMetal1.
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $cell] getWidth]]
  set per_row 16
  set row [expr {$index / $per_row}]
  set column [expr {$index % $per_row}]
  if {$row % 2} { set column [expr {$per_row - 1 - $column}] }
  lassign $location x y
  set place [list [expr {$x + ($column - $per_row / 2) * $width}] [expr {$y + $row * 3.78}]]
  set buffer [insert_buffer -net $net -buffer_cell $cell -location $place -buffer_name ${net}_delay]
  return [get_full_name $buffer]
}

proc balance_origin {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition flip-flops
# The top's registers hang from the spine centre, and port budgets count from
# their mean arrival, so we bring that mean to the mean arrival at the
# partitions' flip-flops. That is the mean tap arrival plus the partition's own
# mean insertion, measured on the database that its views come from. Arrivals
# are late ones at the slow corner.
set ::env(PORT_STDCELL_LIB) [lindex $::env(SLOW_LIB_FILES) 0]
set ::env(PORT_SRAM_LIB) $::env(FHLT_PORT_SRAM_LIB)
set ::env(PORT_ODB) $::env(FHLT_PORT_ODB)
set ::env(PORT_SPEF) $::env(FHLT_PORT_SPEF)
set ::env(PORT_SDC) $::env(FHLT_PORT_SDC)
set ::env(PORT_CORNER) slow
set measured [exec openroad -no_init -exit [file join [file dirname [info script]] core_port_insertion.tcl] 2>@1]
if {![regexp {Partition insertion slow registers (\d+) min \S+ mean (\S+)} $measured -> count internal]} {
  error "no partition insertion in:\n$measured"
}
set taps {}
set top_registers {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(FHLT_PORT)} {
    lappend taps $pin
  } else {
    lappend top_registers $pin
  }
}
set partitions [expr {[balance_mean $taps] + $internal}]
puts [format "Balance: %d taps, %d partition flip-flops at %.3f ns inside, %.3f ns from clk" \
  [llength $taps] $count $internal $partitions]

# Top registers, then the AXI4-Lite slave up to the top registers' new mean
# The AXI4-Lite chain goes in below its tree's root buffer, so that the port
# keeps its own net.
set core [balance_chain clk_core $::env(FHLT_BALANCE_BUFFER) [balance_origin [$block findInst htree_core]] \
  $top_registers $partitions]

set loads [lmap pin [[[$block findBTerm s_axi_aclk] getNet] getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
if {[llength $loads] != 1} { error "s_axi_aclk drives [llength $loads] pins, not the tree's root buffer alone" }
set root [[lindex $loads 0] getInst]
balance_chain [[[$root findITerm X] getNet] getName] $::env(FHLT_BALANCE_BUFFER) [balance_origin $root] \
  [get_pins [all_registers -clock aclk -clock_pins]] $core
global_connect

# The trunk is held from the tree stage's timing repair too, as from the
# later ones (trunk_clocks.tcl): no buffer may land on a trunk net.
source [file join [file dirname [info script]] trunk_clocks.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
