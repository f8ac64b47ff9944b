# Flat timing of fhlt_core with each partition's own netlist and parasitics

set root [pwd]
set partition fhlt_port
set instances {u_port0 u_port1 u_port2 u_port3}

# Corners and modes
# Each corner has its own session: with several loaded, a latency or a
# reference pin can mix them.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set corners [dict create \
  slow [list slow_1p08V_125C $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list fast_1p32V_m40C $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
set modes {func shift}

# Inputs
# By default each level's netlist after its ECO round, and the SPEF that
# signoff extracted from that layout.
# FLAT_NETLIST_<level> and FLAT_PARASITICS_<level> (a folder with one SPEF a
# corner, named as signoff names them) point elsewhere, and FLAT_TOP=fhlt_port
# times the partition alone.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc netlist {level} {
  return [setting FLAT_NETLIST_$level "$::root/build/$level/results/ihp-sg13g2/$level/eco/6_final.v"]
}

proc spef {level corner} {
  set folder [setting FLAT_PARASITICS_$level "$::root/build/signoff/${level}_eco/parasitics"]
  return [file join $folder [lindex [dict get $::corners $corner] 0].spef]
}

set top [setting FLAT_TOP fhlt_core]
if {$top ni [list fhlt_core $partition]} {
  puts "FAIL: FLAT_TOP is fhlt_core or $partition, not $top"
  exit 1
}
# FLAT_VIEWS=model times the top as chip integration does, with each
# partition as its timing model (FLAT_MODEL_<corner>, by default the
# partition's hand-off Liberty) in place of its netlist and parasitics.
# FLAT_VIEWS=top_model times the top's own model (FLAT_TOP_MODEL_<corner>,
# by default its hand-off Liberty) in a wrapper with the top's ports, as a
# chip would see it; it has no registers to count budgets from, so it needs
# FLAT_BUDGETS_AT_PORT=1, and gives the top's pin groups only.
set views [setting FLAT_VIEWS netlist]
if {$views ni {netlist model top_model}} {
  puts "FAIL: FLAT_VIEWS is netlist, model or top_model, not $views"
  exit 1
}
if {$views ne "netlist" && $top eq $partition} {
  puts "FAIL: FLAT_VIEWS=$views times fhlt_core, not $partition alone"
  exit 1
}
if {$views eq "top_model" && ![setting FLAT_BUDGETS_AT_PORT 0]} {
  puts "FAIL: FLAT_VIEWS=top_model needs FLAT_BUDGETS_AT_PORT=1"
  exit 1
}
proc model {corner} {
  return [setting FLAT_MODEL_$corner "$::root/build/views/$::partition/${::partition}_$corner.lib"]
}
proc top_model {corner} {
  return [setting FLAT_TOP_MODEL_$corner "$::root/build/views/fhlt_core/fhlt_core_$corner.lib"]
}
set levels [dict get {netlist {fhlt_core fhlt_port} model {fhlt_core} top_model {}} $views]
if {$top eq $partition} { set levels [list $partition] }
set out [setting FLAT_OUT "$root/build/flat_timing/$top[dict get {netlist "" model _model top_model _top_model} $views]"]

# The wrapper of the top's model: the top's ports, each on the model's pin
# of the same name
proc wrapper {file} {
  set text [read [set handle [open [netlist fhlt_core]]]]
  close $handle
  if {![regexp {module fhlt_core\s*\(([^;]*)\);} $text -> ports]} { fail "no module fhlt_core in [netlist fhlt_core]" }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text]
  if {![llength $declarations]} { fail "no port declarations in [netlist fhlt_core]" }
  set names [lmap port [split $ports ,] {string trim $port}]
  set handle [open $file w]
  puts $handle "// Written by scripts/flat_timing.tcl: fhlt_core's model with the top's ports"
  puts $handle "module fhlt_core_wrapper ([join $names {, }]);"
  foreach line $declarations { puts $handle $line }
  puts $handle "  fhlt_core u_core ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Hold classes
# Rules on the startpoint (S) and endpoint (E) of a path, first match wins. A
# name without a slash is a top port. With FLAT_TOP=fhlt_port the partition's
# own names have no u_port prefix and its ports no p prefix.
#
#   scan       S is scan_in*, E is scan_out*, or E is a scan data or enable pin (SCD, SCE)
#   tx_input   S is p*_txi_*
#   rx_input   S is p*_rxi_*
#   station    S is cap_in_*, E is cap_out_*, or S or E is in u_port*/u_station
#   time_bus   S is tod_*, S or E is u_link*/port_tod_*, or E is u_port*/time_ns* or u_port*/time_epoch*
#   port_link  S is rb_* or rst_n of the partition, E is rb_* or irq_port, S or E is in u_link*,
#              or one end is in u_port* and the other in the top's own logic
#   other      everything else
set hold_classes {scan tx_input rx_input station time_bus port_link other}

proc hold_class {start end} {
  set ends [list $start $end]
  set prefix {^(u_port[0-9]+/)?}
  set in_port {^u_port[0-9]+/}
  set in_top {^(?!u_port[0-9]+/)[^/]+/}
  set alone [expr {$::top eq $::partition}]

  if {[regexp {^scan_in} $start] || [regexp {^scan_out} $end] || [regexp {/(SCD|SCE)$} $end]} { return scan }
  if {[regexp {^(p[0-9]+_)?txi_} $start]} { return tx_input }
  if {[regexp {^(p[0-9]+_)?rxi_} $start]} { return rx_input }
  if {[regexp {^cap_in_} $start] || [regexp {^cap_out_} $end] || [lsearch -regexp $ends "${prefix}u_station/"] >= 0} { return station }
  if {[regexp {^tod_} $start] || [lsearch -regexp $ends {^u_link[0-9]+/port_tod_}] >= 0 || [regexp "${prefix}time_(ns|epoch)" $end]} { return time_bus }
  if {$alone && ([regexp {^(rb_|rst_n$)} $start] || [regexp {^(rb_|irq_port)} $end])} { return port_link }
  if {[lsearch -regexp $ends {^u_link[0-9]+/}] >= 0} { return port_link }
  if {([regexp $in_port $start] && [regexp $in_top $end]) || ([regexp $in_top $start] && [regexp $in_port $end])} { return port_link }
  return other
}

# Pin groups
# As the budget tables of the integration notes split them. A partition group
# is timed through its pins on every copy, a top group from its inputs and to
# its outputs. The clock ports are left out of s_axi_*.
set partition_groups {
  txi       {txi_*}
  rxi       {rxi_*}
  txo       {txo_*}
  cap_in    {cap_in_*}
  cap_out   {cap_out_*}
  inner_in  {rst_n port_id* tod_* rb_req rb_write rb_addr* rb_wdata*}
  inner_out {rb_resp rb_rdata* rb_err irq_port}
  scan      {scan_en test_mode scan_in* scan_out*}
}
set top_groups {
  txi       {p*_txi_*}
  rxi       {p*_rxi_*}
  txo       {p*_txo_*}
  cap_in    {cap_in_*}
  cap_out   {cap_out_*}
  axi       {s_axi_* irq}
  scan_clk  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
  scan_aclk {scan_in[9] scan_out[9]}
  test      {scan_en test_mode}
  async     {rst_n pps_in}
}
set pin_groups [expr {$views eq "top_model" ? {} : [list partition $partition_groups]}]
if {$top ne $partition} { lappend pin_groups top $top_groups }

# Worst path of each side through one group, as {side {slack pin}}
# A partition pin is found on the path by its net inside the copy, which
# carries the pin's name. The partition alone is timed from and to its ports.
proc group_worst {level patterns} {
  global top partition
  if {$level eq "partition" && $top ne $partition} {
    set patterns [lmap pattern $patterns {string cat u_port*/ $pattern}]
    set find get_pins
  } else {
    set find get_ports
  }
  set members {}
  foreach pattern $patterns {
    set found [$find -quiet $pattern]
    if {![llength $found]} { error "no pin matches $pattern" }
    lappend members {*}$found
  }
  # A partition's pin is known on a path by its own name or by the net on
  # either side of it: inside, a port can sit on a net of another name.
  set names [dict create]
  foreach member $members {
    set name [get_full_name $member]
    dict set names $name $name
    if {$find eq "get_pins"} {
      foreach net [get_nets -quiet -of_objects $member] {
        if {![dict exists $names [get_full_name $net]]} { dict set names [get_full_name $net] $name }
      }
    }
  }

  if {$find eq "get_pins"} {
    set queries [list -through $members]
  } else {
    set free [dict create]
    foreach port [all_inputs -no_clocks] {
      dict set free [get_full_name $port] 1
    }
    set inputs {}
    set outputs {}
    foreach port $members {
      if {[dict exists $free [get_full_name $port]]} { lappend inputs $port }
      if {[get_property $port direction] eq "output"} { lappend outputs $port }
    }
    set queries {}
    if {[llength $inputs]} { lappend queries -from $inputs }
    if {[llength $outputs]} { lappend queries -to $outputs }
  }

  set worst [dict create]
  foreach {option objects} $queries {
    foreach path [find_timing_paths -path_delay min_max $option $objects -group_path_count 1] {
      set side [$path min_max]
      set slack [get_property $path slack]
      if {[dict exists $worst $side] && [lindex [dict get $worst $side] 0] <= $slack} continue
      set pin ""
      foreach point [get_property $path points] {
        set leaf [get_property $point pin]
        set net [get_nets -quiet -of_objects $leaf]
        # A top port's own pin has no net and gives NULL
        set on [list [get_full_name $leaf]]
        if {$net ni {"" NULL}} { lappend on [get_full_name $net] }
        foreach name $on {
          if {[dict exists $names $name]} { set pin [dict get $names $name]; break }
        }
        if {$pin ne ""} break
      }
      if {$pin eq ""} {
        error "no pin of the group on its worst $side path, from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
      dict set worst $side [list $slack $pin]
    }
  }
  return $worst
}

# One SPEF of the whole core a corner, from both levels' SPEF, written again
# when it is missing or older than one of them. FLAT_SPEF_<corner> names
# another file, which is then read as it is.
proc flat_spef {corner} {
  set given [setting FLAT_SPEF_$corner ""]
  if {$given ne ""} {
    if {![file readable $given]} { fail "missing $given" }
    return $given
  }
  set name [lindex [dict get $::corners $corner] 0]
  if {$::views eq "model"} {
    set file $::out/spef/$name.spef
    set inputs [list [spef fhlt_core $corner]]
    set options {}
  } else {
    set file $::out/spef/$name.spef
    set inputs [list [spef fhlt_core $corner] [spef $::partition $corner]]
    set options [list --partition [lindex $inputs 1] --instances {*}$::instances]
  }
  # The joined file is kept with the names, sizes and dates of the files it
  # was joined from, and joined again unless they are the same: a newer file
  # alone did not tell that another level's SPEF was read.
  set stamp {}
  foreach input $inputs {
    if {![file readable $input]} { fail "missing $input" }
    lappend stamp [file normalize $input] [file size $input] [file mtime $input]
  }
  lappend stamp $options
  set fresh 0
  if {[file exists $file] && [file exists $file.inputs]} {
    set handle [open $file.inputs]
    set fresh [expr {[read $handle] eq $stamp}]
    close $handle
  }
  if {!$fresh} {
    file mkdir [file dirname $file]
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    if {[catch {exec $python $::root/scripts/flat_spef.py --top [lindex $inputs 0] {*}$options \
                  --liberty [lindex [dict get $::corners $corner] 1] --out $file.part 2>@1} message]} {
      fail "flat SPEF of $corner: $message"
    }
    file rename -force $file.part $file
    set handle [open $file.inputs w]
    puts -nonewline $handle $stamp
    close $handle
  }
  return $file
}

# Every driver that drives a load must have parasitics. The ones without are
# listed by class: tree builder's dummy loads, SRAM outputs on no net, inputs
# that nothing reads. A driver with a load and no parasitics, a partly
# annotated one, or a report that can't be read fails the session.
proc check_annotation {mode corner} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set lines [split $text \n]
  set at [lsearch -regexp $lines {^Found [0-9]+ unannotated drivers\.$}]
  set partial_at [lsearch -regexp $lines {^Found [0-9]+ partially unannotated drivers\.$}]
  if {$at < 0 || $partial_at < $at} { fail "$mode $corner: report_parasitic_annotation not read:\n$text" }
  set count [lindex [lindex $lines $at] 1]
  set partial [lindex [lindex $lines $partial_at] 1]
  set names {}
  foreach line [lrange $lines [expr {$at + 1}] [expr {$partial_at - 1}]] {
    if {[string trim $line] ne ""} { lappend names [string trim $line] }
  }
  if {[llength $names] != $count} { fail "$mode $corner: $count unannotated drivers reported, [llength $names] listed" }
  set partly {}
  foreach line [lrange $lines [expr {$partial_at + 1}] end] {
    if {[string trim $line] ne ""} { lappend partly [string trim $line] }
  }
  set classes [dict create dummy_load 0 sram_unused_output 0 unread_input 0 other_no_load 0]
  set loaded {}
  foreach name $names {
    set loads [loads_of $name]
    if {[llength $loads]} {
      lappend loaded "$name ([llength $loads] loads, [lindex $loads 0] ...)"
      continue
    }
    if {[regexp {(^|/)clkload[0-9]+/[XY]$} $name]} {
      dict incr classes dummy_load
    } elseif {[regexp {/u_macro/[AB]_DOUT\[[0-9]+\]$} $name]} {
      dict incr classes sram_unused_output
    } elseif {[llength [get_ports -quiet $name]]} {
      dict incr classes unread_input
    } else {
      dict incr classes other_no_load
    }
  }
  dict for {class number} $classes {
    puts "ANNOTATION $mode $corner unannotated_no_load $class $number"
  }
  puts "ANNOTATION $mode $corner unannotated_with_load [llength $loaded]"
  puts "ANNOTATION $mode $corner partly_annotated $partial"
  foreach entry [lrange $loaded 0 19] { puts "UNANNOTATED $entry" }
  foreach entry [lrange $partly 0 19] { puts "PARTLY $entry" }
  if {[llength $loaded] || $partial || [llength $partly] != $partial} {
    fail "$mode $corner: [llength $loaded] drivers with a load have no parasitics, $partial have them in part"
  }
}

# Pins and ports on the net of a driver, the driver left out
proc loads_of {name} {
  if {[llength [set port [get_ports -quiet $name]]]} {
    set self $port
    set net [get_nets -quiet $name]
  } else {
    set self [get_pins $name]
    set net [get_nets -quiet -of_objects $self]
  }
  if {![llength $net]} { return {} }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin ne $self} { lappend found [get_full_name $pin] }
  }
  foreach other [get_ports -quiet -of_objects $net] {
    if {$other ne $self} { lappend found [get_full_name $other] }
  }
  return $found
}

# One mode at one corner
proc session {mode corner} {
  global top partition instances levels

  # A SPEF extracted before the netlist was written belongs to another layout
  foreach level $levels {
    foreach file [list [netlist $level] [spef $level $corner]] {
      if {![file readable $file]} { fail "missing $file" }
    }
    if {[file mtime [spef $level $corner]] < [file mtime [netlist $level]]} {
      fail "[spef $level $corner] is older than [netlist $level]"
    }
  }
  set libs [lrange [dict get $::corners $corner] 1 end]
  if {$::views eq "model"} {
    if {![file readable [model $corner]]} { fail "missing [model $corner]" }
    lappend libs [model $corner]
  }
  if {$::views eq "top_model"} {
    if {![file readable [top_model $corner]]} { fail "missing [top_model $corner]" }
    lappend libs [top_model $corner]
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach level $levels {
    read_verilog [netlist $level]
  }
  if {$::views eq "top_model"} {
    wrapper $::out/wrapper_${mode}_$corner.v
    read_verilog $::out/wrapper_${mode}_$corner.v
    link_design fhlt_core_wrapper
  } else {
    link_design $top
  }

  # Parasitics
  # The whole core reads one SPEF, in which each net across a partition's
  # edge is one network, and the top with models its own with the antenna
  # diodes (which the netlists leave out) as nodes of their nets; both are
  # written by scripts/flat_spef.py. The partition alone reads its own.
  # The top's model in its wrapper has no wires.
  if {$::views eq "top_model"} {
    puts "ANNOTATION $mode $corner none: the wrapper's nets have no wires"
  } else {
    if {$top ne $partition} {
      read_spef [flat_spef $corner]
    } else {
      read_spef [spef $top $corner]
    }
    check_annotation $mode $corner
  }

  set ::clock_tree_built 1
  # FLAT_BUDGETS_AT_PORT=1 counts the port budgets from the clock's edge at
  # its port, in place of the register nearest the mean arrival, for a
  # comparison of flat timing with timing through the models: the mean of a
  # top with models leaves the partitions' registers out, and a model alone
  # has none, so only the clock's edge is the same reference in all three.
  set sdc $::root/constraints/${top}_$mode.sdc
  if {[setting FLAT_BUDGETS_AT_PORT 0]} {
    set text [read [set handle [open $sdc]]]
    close $handle
    if {![regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]} text]} {
      fail "$mode $corner: $sdc has no at_mean_arrival"
    }
    set sdc $::out/${mode}_${corner}_at_port.sdc
    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
  }
  read_sdc $sdc
  foreach clock [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $clock ,] name pin
    puts "REFERENCE $mode $corner $name $pin"
  }
  set_propagated_clock [all_clocks]
  foreach name [array names ::clock_arrival::chosen] {
    puts "Port budgets count from [lindex [split $name ,] 1]"
  }

  # Slack
  set outputs [expr {$top eq $partition ? {cap_out_* txo_*} : {cap_out_* p*_txo_*}}]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set tns 0.0
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    if {$worst eq ""} { fail "$mode $corner: no constrained $check path" }
    puts [format "RESULT %s %s %s all %.3f %.3f" $mode $corner $check $worst $tns]
    foreach pattern $outputs {
      set paths [find_timing_paths -path_delay $side -to [get_ports $pattern] -group_path_count 1]
      if {![llength $paths]} { fail "$mode $corner: no $check path to $pattern" }
      puts [format "RESULT %s %s %s %s %.3f -" $mode $corner $check $pattern [get_property [lindex $paths 0] slack]]
    }
    report_checks -path_delay $side -group_path_count 1 -fields {slew cap} -digits 3
    foreach pattern $outputs {
      report_checks -path_delay $side -to [get_ports $pattern] -group_path_count 1 -digits 3
    }
  }

  # Hold by class
  # The worst path to each endpoint gives the endpoint its class, so a path of
  # another class into the same endpoint is not seen. An endpoint that is in
  # several path groups keeps its worst.
  set hold_worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$hold_worst eq "" || $slack < $hold_worst} { set hold_worst $slack }
  }
  set worst_at [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst_at $end] && [lindex [dict get $worst_at $end] 0] <= $slack} continue
    dict set worst_at $end [list $slack [get_full_name [get_property $path startpoint]]]
  }
  if {![dict size $worst_at]} { fail "$mode $corner: no hold path" }

  set endpoints {}
  dict for {end found} $worst_at {
    lassign $found slack start
    lappend endpoints [list $slack [hold_class $start $end] $end $start]
  }
  set endpoints [lsort -real -index 0 $endpoints]
  if {abs([lindex $endpoints 0 0] - $hold_worst) > 1e-6} {
    fail "$mode $corner: worst hold endpoint [lindex $endpoints 0 2] at [lindex $endpoints 0 0], not at the worst hold slack $hold_worst"
  }

  set rank 0
  foreach entry [lrange $endpoints 0 19] {
    lassign $entry slack class end start
    puts [format "HOLD_WORST %s %s %d %+.3f %s %s %s" $mode $corner [incr rank] $slack $class $end $start]
  }

  foreach class $::hold_classes {
    set members [lsearch -all -inline -index 1 -exact $endpoints $class]
    if {![llength $members]} {
      puts [format "HOLD_CLASS %s %s %s none - 0" $mode $corner $class]
      continue
    }
    lassign [lindex $members 0] slack - end
    if {![string is double -strict $slack]} { fail "$mode $corner: no hold slack for class $class" }
    puts [format "HOLD_CLASS %s %s %s %+.3f %s %d" $mode $corner $class $slack $end [llength $members]]
  }

  # Slack by pin group
  foreach {level groups} $::pin_groups {
    dict for {group patterns} $groups {
      if {[catch {group_worst $level $patterns} worst]} { fail "$mode $corner: $level pin group $group: $worst" }
      foreach side {max min} check {setup hold} {
        if {![dict exists $worst $side]} {
          puts [format "GROUP %s %s %s %s %s untimed -" $mode $corner $check $level $group]
          continue
        }
        lassign [dict get $worst $side] slack pin
        puts [format "GROUP %s %s %s %s %s %+.3f %s" $mode $corner $check $level $group $slack $pin]
      }
    }
  }
}

# The slews that the top gives the models' input pins, and the check that
# they lie in the context at which the models were written (the partition's
# context constraints of the corner): a clock pin between the context's
# smallest and largest transition, a data pin at most its group's largest.
# A pin that a tie cell drives is left out and listed.
proc context_check {mode corner} {
  set file [setting FLAT_CONTEXT_$corner "$::root/constraints/${::partition}_context_$corner.sdc"]
  set limits {}
  set lines [expr {[file readable $file] ? [split [read [set handle [open $file]]] \n] : {}}]
  if {[file readable $file]} { close $handle }
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^set_input_transition -(rise|fall) -(min|max) ([0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]$} $line -> rf side value pattern]} {
      fail "$file: line not read: $line"
    }
    lappend limits [list $rf $side $value $pattern]
  }
  set pins [get_pins -quiet [lmap instance $::instances {string cat $instance /*}]]
  set misses 0
  set checked 0
  set constant 0
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    regsub {^u_port[0-9]+/} $name {} port
    if {$port in {VDD VSS}} continue
    # A pin that a tie cell drives is a constant, and no path times its edge
    set tied 0
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
    }
    if {$tied} {
      puts "PIN_TIED $mode $corner $name"
      incr constant
      continue
    }
    set slews [dict create]
    foreach rf {rise fall} {
      dict set slews $rf [get_property $pin slew_max_$rf]
    }
    puts [format "PIN_SLEW %s %s %s %.4f %.4f" $mode $corner $name [dict get $slews rise] [dict get $slews fall]]
    set covered 0
    foreach limit $limits {
      lassign $limit rf side value pattern
      if {![string match $pattern $port]} continue
      set covered 1
      set slew [dict get $slews $rf]
      incr checked
      if {$side eq "max" && $slew > $value} {
        incr misses; puts "CONTEXT_MISS $name $rf $slew over $value"
      } elseif {$side eq "min" && $slew < $value} {
        incr misses; puts "CONTEXT_MISS $name $rf $slew under $value"
      }
    }
    if {!$covered} { incr misses; puts "CONTEXT_MISS $name: in no pattern of $file" }
  }
  if {![file readable $file]} { fail "missing $file" }
  puts "CONTEXT $mode $corner $checked checks, $misses misses, $constant tied pins left out"
  if {$misses} { fail "$mode $corner: $misses pin slews outside the context of the models ($file)" }
}

if {[info exists ::env(FLAT_MODE)]} {
  session $::env(FLAT_MODE) $::env(FLAT_CORNER)
  if {$views eq "model" && $::env(FLAT_MODE) eq "func"} { context_check $::env(FLAT_MODE) $::env(FLAT_CORNER) }
  exit 0
}

# Every mode and corner, one session each, side by side
# Run from the project's root as sta -no_init -exit scripts/flat_timing.tcl.
# Any negative slack or failed session makes the exit status 1.
file mkdir $out
if {$top ne $partition && $views ne "top_model"} {
  foreach corner [dict keys $corners] { flat_spef $corner }
}
set jobs {}
foreach mode $modes {
  foreach corner [dict keys $corners] {
    set log $out/${mode}_$corner.log
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    lappend jobs $mode $corner $log [open "| sta -no_init -exit [info script] > $log 2>@1" w]
  }
}
unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

set failed 0
set hold_lines {}
puts [format "%-6s %-5s %-6s %-12s %9s %9s" mode corner check paths worst_ns tns_ns]
foreach {mode corner log channel} $jobs {
  if {[catch {close $channel} message]} {
    incr failed
    set reason "no message"
    catch {set reason [exec grep -m1 -h {^FAIL\|Error} $log]}
    puts "$mode $corner: session failed ($reason), see $log"
    continue
  }
  set text [split [read [set file [open $log]]] \n]
  close $file
  foreach line [lsearch -all -inline $text "RESULT *"] {
    lassign $line - mode corner check paths worst tns
    puts [format "%-6s %-5s %-6s %-12s %9.3f %9s" $mode $corner $check $paths $worst $tns]
    if {$worst < 0 && ![setting FLAT_BUDGETS_AT_PORT 0]} { incr failed }
  }
  set found [lsearch -all -inline $text "HOLD_CLASS *"]
  if {[lsort [lmap line $found {lindex $line 3}]] ne [lsort $hold_classes]} {
    incr failed
    puts "$mode $corner: hold classes missing or repeated, see $log"
  }
  lappend hold_lines {*}$found

  set expected {}
  foreach {level groups} $pin_groups {
    foreach group [dict keys $groups] {
      lappend expected "setup $level $group" "hold $level $group"
    }
  }
  set found [lsearch -all -inline $text "GROUP *"]
  if {[lsort [lmap line $found {lrange $line 3 5}]] ne [lsort $expected]} {
    incr failed
    puts "$mode $corner: pin groups missing or repeated, see $log"
  }
}

# Hold by class
puts ""
puts [format "%-6s %-5s %-10s %9s %9s  %s" mode corner class worst_ns endpoints endpoint]
foreach line $hold_lines {
  lassign $line - mode corner class worst end count
  puts [format "%-6s %-5s %-10s %9s %9s  %s" $mode $corner $class $worst $count $end]
}
if {$failed} {
  puts "FAIL: $failed negative slacks or failed sessions"
  exit 1
}
puts "PASS"
