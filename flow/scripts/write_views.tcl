# Views of a level: its abstract LEF, the timing model of one corner, or the
# constraints of one mode as timing sees them on the layout
#
# One corner is loaded per session. With several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.

set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "fhlt_port"}]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Parasitics ahead of the SDC, whose port budgets follow the clock arrivals
# A routed partition brings its extracted SPEF (VIEW_SPEF); an earlier stage
# is estimated from placement. Where the SPEF's divider is another character,
# the slashes in the flat database's names are plain characters, so the
# reader takes the file's divider meanwhile.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEW_SPEF)] 1]
  if {$divider ne "/"} {
    # Such a SPEF comes from a copy of the database in which the tree
    # builder's escaped slashes are plain ones too.
    set block [ord::get_db_block]
    foreach one [concat [$block getInsts] [$block getNets]] {
      if {[regsub -all {\\/} [$one getName] / plain]} { $one rename $plain }
    }
  }
  sta::set_path_divider $divider
  read_spef $::env(VIEW_SPEF)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}

# The port driver of the SDC would count into every arc of the model, so it
# is left out of the timing model's sessions.
set ::clock_tree_built 1
if {$::env(VIEW_KIND) eq "sdc"} {
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $::env(VIEW_OUT)
  exit
}
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(VIEW_CONTEXT)] && $::env(VIEW_CONTEXT) ne ""} {
  source $::env(VIEW_CONTEXT)
}

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# Timing model
# write_timing_model leaves the SDC's OCV derates out of the model (the same
# file is written with and without them), and its checks (setup and hold of
# each input against a clock pin) are one value each: the nominal data delay
# less the nominal clock insertion. The top derates the model's delay arcs as
# its own cells, but not a check, so it read those checks up to 5% of the
# insertion and the data path better than flat timing did. The checks are
# therefore written again with their derates, from this session's paths:
#
#   setup = D_late + t_setup - C_early      hold = C_late + t_hold - D_early
#
# with D from the input pin to the register and C from the clock pin to the
# register's, at the input transitions of the context (the top's slews at
# the pins: for a clock the one the top gives, for data the largest, and no
# smallest, so an early path is timed at the fastest edge). Each check is
# the tool's value plus the difference between the formula with the derates
# and without them. Without them the formula must give the tool's value
# within 2 ps, or the view is not written; only a check of one clock against
# data that another clock launches may differ, by the clocks' edges, which
# the difference leaves out.
report_parasitic_annotation
set raw $::env(VIEW_OUT).raw
write_timing_model -library_name ${cell}_$::env(VIEW_KIND) -cell_name $cell $raw

proc view_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# {port {clock pin {rise|fall {setup|hold value}}}} from the worst path of
# each kind into the registers of each clock (the clock pin is the model's
# related pin, the clock's source port). All clocks rise at 0, so a setup
# check captures one period of its clock after the launch, and a hold check
# at 0. A path to an output, or one without a clock at either end, is no check.
proc check_value {path name kind} {
  set end [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $end]]]} { return "" }
  set clock [get_property $path endpoint_clock]
  if {$clock in {"" NULL} || [get_property $path startpoint_clock] in {"" NULL}} { return "" }
  set related [get_full_name [lindex [get_property $clock sources] 0]]
  # The points start at the port; a point carries no required time, which
  # is the arrival less or plus the slack
  set points [get_property $path points]
  set start ""
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq $name} { set start [get_property $point arrival]; break }
  }
  if {$start eq ""} { view_fail "$name: its $kind path does not pass the port" }
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path slack]
  set cross [expr {[get_name $clock] ne [get_name [get_property $path startpoint_clock]]}]
  if {$kind eq "setup"} {
    return [list $related [expr {($arrival - $start) - ($arrival + $slack - [get_property $clock period])}] $cross]
  }
  return [list $related [expr {($arrival - $slack) - ($arrival - $start)}] $cross]
}

proc check_values {} {
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in $::keep} continue
    foreach rf {rise fall} {
      foreach side {max min} kind {setup hold} {
        # One query a capture clock: in one path group the worst slack of one
        # clock can hide the largest check of another, and the worst paths of
        # a group can end at outputs, so each group gives 32 endpoints. A
        # query's paths are read before the next one, which frees them.
        foreach capture [all_clocks] {
          foreach path [find_timing_paths -path_delay $side -${rf}_from $port -to $capture -group_path_count 32 -endpoint_path_count 1] {
            set value [check_value $path $name $kind]
            if {$value eq ""} continue
            lassign $value related value cross
            if {$cross} { set ::cross_clock($name,$related) 1 }
            if {![dict exists $found $name $related $rf $kind] || $value > [dict get $found $name $related $rf $kind]} {
              dict set found $name $related $rf $kind $value
            }
          }
        }
      }
    }
  }
  return $found
}

# The raw model's checks, as {port {related pin {rise|fall {setup|hold value}}}}
proc raw_checks {file} {
  set found [dict create]
  set pin ""
  set related ""
  set kind ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} { set kind ""; continue }
    if {[regexp {related_pin : "([^"]+)";} $line -> related]} continue
    if {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} continue
    if {[regexp {timing_type :} $line]} { set kind ""; continue }
    if {$kind ne "" && [regexp {(rise|fall)_constraint\(scalar\)} $line -> rf]} {
      gets $handle values
      if {![regexp {values\("([^"]+)"\)} $values -> value]} { view_fail "$file: no value after $line" }
      if {[dict exists $found $pin $related $rf $kind]} { view_fail "$file: two $kind checks of $pin against $related" }
      dict set found $pin $related $rf $kind $value
    }
  }
  close $handle
  return $found
}

# VIEW_KEEP_PORTS: inputs whose checks the SDC bounds by set_max_delay
# (asynchronous ones), not by a clock period; their checks stay as the tool
# wrote them.
set keep [expr {[info exists ::env(VIEW_KEEP_PORTS)] ? $::env(VIEW_KEEP_PORTS) : {}}]
set_clock_uncertainty 0 [all_clocks]
set tool [raw_checks $raw]

# Nominal: the formula against the tool's own values
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
set nominal [check_values]
set worst_gap 0.0
set count 0
set offsets 0
dict for {pin by_related} $tool {
  if {$pin in $keep} continue
  dict for {related by_rf} $by_related {
    dict for {rf by_kind} $by_rf {
      dict for {kind value} $by_kind {
        incr count
        if {![dict exists $nominal $pin $related $rf $kind]} { view_fail "$pin: no $kind path into $related for a $rf edge, the tool has $value" }
        set gap [expr {abs([dict get $nominal $pin $related $rf $kind] - $value)}]
        if {$gap <= 0.002} {
          if {$gap > $worst_gap} { set worst_gap $gap }
          continue
        }
        # A check of one clock against data that another clock launches: the
        # tool times it against its own clock's period, these paths against
        # the two clocks' edges. Only the derates' share is taken from them.
        if {![info exists ::cross_clock($pin,$related)]} {
          view_fail "$pin $related $rf $kind: the formula gives [dict get $nominal $pin $related $rf $kind] without derates, the tool $value"
        }
        incr offsets
      }
    }
  }
}
puts [format "Checks without derates: %d values of %d pins, largest gap to the tool's values %.4f ns, %d across clocks with an offset" $count [dict size $tool] $worst_gap $offsets]

# Derated, as the SDC sets them
read_sdc $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(VIEW_CONTEXT)] && $::env(VIEW_CONTEXT) ne ""} {
  source $::env(VIEW_CONTEXT)
}
set_clock_uncertainty 0 [all_clocks]
set derated [check_values]

# The model with the derated checks
set in [open $raw]
set out [open $::env(VIEW_OUT) w]
set pin ""
set related ""
set kind ""
set largest 0.0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} { set kind "" }
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : (setup|hold)_rising;} $line -> found]} {
    set kind $found
  } elseif {[regexp {timing_type :} $line]} {
    set kind ""
  }
  puts $out $line
  if {$kind ne "" && $pin ni $keep && [regexp {(rise|fall)_constraint\(scalar\)} $line -> rf]} {
    gets $in values
    if {![dict exists $derated $pin $related $rf $kind]} { view_fail "$pin: no derated $kind path into $related for a $rf edge" }
    set shift [expr {[dict get $derated $pin $related $rf $kind] - [dict get $nominal $pin $related $rf $kind]}]
    set value [expr {[dict get $tool $pin $related $rf $kind] + $shift}]
    if {$shift > $largest} { set largest $shift }
    regsub {values\("[^"]+"\)} $values [format {values("%.5f")} $value] values
    puts $out $values
  }
}
close $in
close $out
file delete $raw
puts [format "Checks with derates: largest change %.4f ns" $largest]
