# Pin sides of the partition master

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set centre [expr {$width / 2}]

# TX and RX, north
# The ends of the edge stay free, so that the top has room for its own south
# pins beside the mirrored row.
set margin $::env(FHLT_NORTH_MARGIN)
set_io_pin_constraint -region top:$margin-[expr {$width - $margin}] \
  -pin_names [ports txi_* txo_* rxi_*]

# Capture stream, above the SRAM row and clear of the north corners
set low $::env(FHLT_SIDE_LOW)
set high [expr {$height - 40}]
set_io_pin_constraint -region left:$low-$high -pin_names [ports cap_in_*]

# Inner edge, in the gap between the SRAMs
# The clock pin sits on the Metal4 track nearest the centre, where the H-tree
# of the top lands.
set half [expr {$::env(FHLT_SRAM_GAP) / 2.0 - 5}]
set track [expr {round($centre / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $track 0] -pin_size {0.2 0.6} -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$centre - $half}]-[expr {$centre + $half}] \
  -pin_names [ports rst_n port_id* tod_ns* tod_epoch* rb_* irq_port scan_* test_mode]

# Each capture bit leaves at the height where it enters, so that the channel
# between neighbours in a row is crossed straight.
set pairs {}
foreach name [ports cap_in_*] {
  lappend pairs $name [string map {cap_in_ cap_out_} $name]
}
set_io_pin_constraint -mirrored_pins $pairs
