# Clock insertion of the fhlt_port flip-flops at one corner, for the top's clock balance

read_liberty $::env(PORT_STDCELL_LIB)
read_liberty $::env(PORT_SRAM_LIB)
read_db $::env(PORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
} else {
  estimate_parasitics -placement
}
# The top's tap buffer drives the clock pin, so the SDC's port driver is left
# out, as in the views.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Flip-flops only, as the partition clocks its SRAMs early on purpose
set times {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  lappend times [get_property $pin arrival_max_rise]
}
set times [lsort -real $times]
puts [format "Partition insertion %s registers %d min %.4f mean %.4f max %.4f" $::env(PORT_CORNER) [llength $times] \
  [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
