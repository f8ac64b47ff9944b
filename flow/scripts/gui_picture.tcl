# Picture of a stage from the OpenROAD viewer, as a PNG
#   QT_QPA_PLATFORM=offscreen PICTURE_ODB=... PICTURE_PNG=... PICTURE_KIND=congestion|routing \
#     openroad -gui -exit gui_picture.tcl
# The congestion heat map needs the global router's own data, so that stage is
# routed again here with the settings that its database holds.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
puts "Picture of [$block getName]: $::env(PICTURE_KIND)"

if {$::env(PICTURE_KIND) eq "congestion"} {
  global_route -allow_congestion
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

set die [lmap value [[$block getDieArea] ll] { ord::dbu_to_microns $value }]
lappend die {*}[lmap value [[$block getDieArea] ur] { ord::dbu_to_microns $value }]
save_image -area $die -resolution [expr {int(ceil([lindex $die 2] / 800.0))}] $::env(PICTURE_PNG)
