# openroad takes no arguments after a script, so they come from the environment
foreach name {DATABASE PICTURE} {
  if {![info exists ::env($name)]} {
    error "usage: DATABASE=X.odb PICTURE=X.png openroad -exit -no_init scripts/congestion_picture.tcl"
  }
}
if {![file isfile $::env(DATABASE)]} {
  error "$::env(DATABASE) does not exist"
}
source flow/settings.tcl
read_db $::env(DATABASE)

# the route stage's global route, drawn as a congestion map
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50

set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 900 $::env(PICTURE)
} false
