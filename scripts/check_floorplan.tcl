# Holds the placed fhlt_port partition and its flow settings to the floorplan and scan targets
#
#   openroad -no_init -exit scripts/check_floorplan.tcl
#
# CHECK_ODB and CHECK_CONFIG name other files than the partition's placed
# database and flow/fhlt_port/config.mk. The exit status is 1 if a target is missed.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
  "build/fhlt_port/results/ihp-sg13g2/fhlt_port/base/3_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/fhlt_port/config.mk"}]

# Targets
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set max_utilization 70.0
set keep_out 10.0
set sram_gap 90.0
set tolerance 1.0
set chain_count 2
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# Flow settings
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

foreach {name wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {[setting $name] eq $wanted} { pass "$name is $wanted" } else { fail "$name is '[setting $name]', not $wanted" }
}
set halo [setting FHLT_MACRO_HALO]
if {[string is double -strict $halo] && $halo >= $keep_out} {
  pass "macro keep-out setting $halo um"
} else {
  fail "FHLT_MACRO_HALO is '$halo', below $keep_out um"
}
set chain_bits {}
foreach spec [setting FHLT_SCAN_CHAINS] {
  lappend chain_bits {*}[split [lindex [split $spec :] 1] ,]
}
if {[llength $chain_bits] == $chain_count} {
  pass "FHLT_SCAN_CHAINS gives $chain_count chains"
} else {
  fail "FHLT_SCAN_CHAINS gives [llength $chain_bits] chains, not $chain_count"
}

# Database
read_db $odb_file
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Utilization: cells and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization <= $max_utilization} {
  pass [format "utilization %.1f%%" $utilization]
} else {
  fail [format "utilization %.1f%% over %.1f%%" $utilization $max_utilization]
}

# SRAMs: two, flipped so that the pins face north, on the south edge, gap centred
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
if {[llength $srams] != 2} {
  fail "[llength $srams] instances of $sram_master, not 2"
} else {
  set boxes {}
  foreach inst $srams {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$inst getOrient] eq "MX"} {
      pass "[$inst getName] is MX"
    } else {
      fail "[$inst getName] is [$inst getOrient], not MX (pins facing north)"
    }
    if {abs([um [$box yMin]] - [um [$core yMin]]) <= $tolerance} {
      pass "[$inst getName] sits on the south edge of the core"
    } else {
      fail "[$inst getName] bottom at [um [$box yMin]] um, core edge at [um [$core yMin]] um"
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  set gap_low [lindex $boxes 0 2]
  set gap_high [lindex $boxes 1 0]
  set gap [expr {$gap_high - $gap_low}]
  if {abs($gap - $sram_gap) <= $tolerance && abs(($gap_low + $gap_high) / 2 - $die_width / 2) <= $tolerance} {
    pass [format "SRAM gap %.2f um, centred" $gap]
  } else {
    fail [format "SRAM gap %.2f um from %.2f to %.2f, wanted %.1f um about %.2f" $gap $gap_low $gap_high $sram_gap [expr {$die_width / 2}]]
  }

  # Keep-out: no row and no cell within the halo of an SRAM
  set intruders 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set ring [list [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[um [$rbox xMax]] > [lindex $ring 0] && [um [$rbox xMin]] < [lindex $ring 2]
          && [um [$rbox yMax]] > [lindex $ring 1] && [um [$rbox yMin]] < [lindex $ring 3]} {
        incr intruders
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cbox [$inst getBBox]
      if {[um [$cbox xMax]] > [lindex $ring 0] && [um [$cbox xMin]] < [lindex $ring 2]
          && [um [$cbox yMax]] > [lindex $ring 1] && [um [$cbox yMin]] < [lindex $ring 3]} {
        incr intruders
      }
    }
  }
  if {$intruders == 0} { pass "no row or cell within $keep_out um of an SRAM" } else { fail "$intruders rows or cells within $keep_out um of an SRAM" }
}

# Pins: sides, layers, clock at the centre of the inner edge, capture bits level
proc side_of {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
  if {$y1 >= $die_height - 0.01} { return north }
  if {$y0 <= 0.01} { return south }
  if {$x0 <= 0.01} { return west }
  if {$x1 >= $die_width - 0.01} { return east }
  return inside
}
proc layers_of {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  return [lsort -unique $layers]
}

set sides {txi_* north txo_* north rxi_* north cap_in_* west cap_out_* east}
set inner {clk rst_n port_id* tod_ns* tod_epoch* rb_* irq_port scan_* test_mode}
set misplaced 0
set wrong_layer 0
set outside_gap 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  if {$kind eq "POWER" || $kind eq "GROUND"} {
    set layers [layers_of $bterm]
    if {$layers eq $supply_layer} { pass "supply pin $name on $supply_layer" } else { fail "supply pin $name on $layers" }
    continue
  }
  incr signal_pins
  set side [side_of $bterm]
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set wanted $edge }
  }
  foreach pattern $inner {
    if {[string match $pattern $name]} { set wanted south }
  }
  if {$wanted eq ""} {
    incr misplaced
    puts "     $name has no assigned side"
  } elseif {$side ne $wanted} {
    incr misplaced
    puts "     $name on the $side edge, not $wanted"
  }
  foreach layer [layers_of $bterm] {
    if {$layer ni $signal_layers} {
      incr wrong_layer
      puts "     $name on $layer"
    }
  }
  if {$wanted eq "south" && [info exists gap_low]} {
    set box [$bterm getBBox]
    if {[um [$box xMin]] < $gap_low || [um [$box xMax]] > $gap_high} {
      incr outside_gap
      puts "     $name outside the SRAM gap"
    }
  }
}
if {$misplaced == 0} { pass "$signal_pins signal pins on their edges" } else { fail "$misplaced pins on the wrong edge" }
if {$wrong_layer == 0} { pass "signal pins on $signal_layers" } else { fail "$wrong_layer pin shapes on other layers" }
if {$outside_gap == 0} { pass "inner-edge pins within the SRAM gap" } else { fail "$outside_gap inner-edge pins outside the SRAM gap" }

set clock [[$block findBTerm clk] getBBox]
set clock_x [expr {([um [$clock xMin]] + [um [$clock xMax]]) / 2}]
if {abs($clock_x - $die_width / 2) <= $tolerance} {
  pass [format "clk at x = %.2f um, the centre of the inner edge" $clock_x]
} else {
  fail [format "clk at x = %.2f um, centre at %.2f um" $clock_x [expr {$die_width / 2}]]
}

set uneven 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match cap_in_* $name]} continue
  set partner [$block findBTerm [string map {cap_in_ cap_out_} $name]]
  set y_in [[$bterm getBBox] yMin]
  set y_out [[$partner getBBox] yMin]
  if {abs([um $y_in] - [um $y_out]) > 0.01} { incr uneven }
}
if {$uneven == 0} { pass "every cap_in bit level with its cap_out bit" } else { fail "$uneven cap_in bits at another height than their cap_out bits" }

# Scan chains: each scan_in reaches its own scan_out through SCD pins, and the
# chains hold every flop of the partition once
proc chain_next {net} {
  # The scan inputs and scan_out ports behind a net, through repair buffers,
  # as {port NAME} or {flop INSTANCE}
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

set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$inst findITerm SCD] ne "NULL"} { incr flops; continue }
  if {[$inst findITerm CLK] ne "NULL" && [regexp {^sg13g2_df} [$master getName]]} { incr plain_flops }
}
if {$plain_flops == 0} { pass "no flop outside scan" } else { fail "$plain_flops flops are not scan flops" }

set visited [dict create]
set lengths {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$bit\] missing or open"; continue }
  set length 0
  set net [$port getNet]
  set end ""
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      fail "chain $bit forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $visited [$item getName]]} { fail "chain $bit meets [$item getName] twice"; break }
    dict set visited [$item getName] 1
    incr length
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} { fail "chain $bit open at [$item getName]"; break }
  }
  if {$end eq "scan_out\[$bit\]"} {
    pass "chain $bit: $length flops from scan_in\[$bit\] to $end"
  } elseif {$end ne ""} {
    fail "chain $bit ends at $end, not scan_out\[$bit\]"
  }
  lappend lengths $length
}
if {[dict size $visited] == $flops} {
  pass "chains hold all $flops scan flops"
} else {
  fail "chains hold [dict size $visited] of $flops scan flops"
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} {
  pass "chain lengths $lengths"
} else {
  fail "chain lengths $lengths are not balanced"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all targets met"
