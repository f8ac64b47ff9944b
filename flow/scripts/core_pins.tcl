# Pin sides of the top, each group facing the partition pins it serves
source [file join [file dirname [info script]] core_plan.tcl]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

set plan [::partition_plan]
# Each region reaches 50 um past the span of the partition pins it faces, so
# that the pins of the top find slots beside their partners.
lassign [::partition_pin_span {txi_* txo_* rxi_*} x] port_low port_high
lassign [::partition_pin_span {cap_in_*} y] cap_low cap_high
set port_low [expr {$port_low - 50}]
set port_high [expr {$port_high + 50}]
set cap_low [expr {$cap_low - 50}]
set cap_high [expr {$cap_high + 50}]

# TX and RX of each port, above or below its partition
dict for {prefix place} $plan {
  lassign $place inst x y orient width height
  set edge [expr {$orient eq "R0" ? "top" : "bottom"}]
  set_io_pin_constraint -region $edge:[expr {$x + $port_low}]-[expr {$x + $port_high}] \
    -pin_names [ports ${prefix}_txi_* ${prefix}_txo_* ${prefix}_rxi_*]
}

# Capture stream, level with the partitions' capture pins in each row
lassign [dict get $plan p0] inst x y orient width height
set_io_pin_constraint -region left:[expr {$y + $cap_low}]-[expr {$y + $cap_high}] -pin_names [ports cap_in_n_*]
lassign [dict get $plan p2] inst x y orient width height
set_io_pin_constraint -region left:[expr {$y + $height - $cap_high}]-[expr {$y + $height - $cap_low}] -pin_names [ports cap_in_s_*]
set pairs {}
foreach name [ports cap_in_*] {
  lappend pairs $name [string map {cap_in_ cap_out_} $name]
}
set_io_pin_constraint -mirrored_pins $pairs

# Clock, reset, 1PPS, AXI4-Lite, interrupt and scan, south, around the arm
# The clock pin sits on the centre line of the arm, at the root of the H-tree.
# The other pins keep within 40 um of the arm, which carries their nets north.
# Spread under the partitions, they needed more horizontal tracks than the ring
# below them had at 20 um.
lassign [dict get $plan p2] inst west_x y orient width height
lassign [dict get $plan p3] inst east_x
set centre [expr {($west_x + $width + $east_x) / 2}]
set west [expr {$west_x + $width - 40}]
set east [expr {$east_x + 40}]
set track [expr {round($centre / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $track 0] -pin_size {0.2 0.6} -force_to_die_boundary
set_io_pin_constraint -region bottom:$west-$east \
  -pin_names [ports rst_n pps_in s_axi_* irq scan_* test_mode]
