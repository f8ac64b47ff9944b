# Second repair of fhlt_core on its global routes, ahead of detailed routing

# Rebuffer chains
# The repair at global routing strings rebuffer cells into chains on the
# time-of-day adder (17 in a row, 2.4 ns at the slow corner), and ends 0.4 ns
# short once the changed nets are routed. remove_buffers crashes (GRT
# removeNet) in the session that routed globally, so this runs in the detailed
# router's session, and each global route below is a full one.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
  set output [$inst findITerm X]
  set loads [lmap pin [[$output getNet] getITerms] { if {$pin eq $output} continue; set pin }]
  if {[llength $loads] == 1 && [string match rebuffer* [lindex [split [[[lindex $loads 0] getInst] getName] /] end]]} {
    lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
  }
}
set chained [lsort -unique $chained]
puts "Rebuffer chains: [llength $chained] cells removed"
if {[llength $chained]} { remove_buffers {*}$chained }

# Repair without new buffers
# The layers of the global route stage: signals up to Metal5, TopMetal1 for
# the clock nets that drive only buffers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-Metal5 -clock Metal5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment TopMetal1 0.0
source [file join [file dirname [info script]] trunk_clocks.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_second_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup -skip_buffering
detailed_placement
global_connect

# Routes for the detailed router
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_second_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
# Diodes only: a jumper that the repair put on TopMetal1 crossed u_port2 over
# its supply straps, which the detailed router could not clear (six shorts).
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The detailed router takes its top layer from the signal range, and stops
# on a TopMetal1 guide beyond it (DRT-0155).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
