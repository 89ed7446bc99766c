# openroad takes no arguments after a script, so they come from the environment
foreach name {DATABASE PICTURE} {
  if {![info exists ::env($name)]} {
    error "usage: DATABASE=X.odb PICTURE=X.png openroad -exit -no_init scripts/routed_picture.tcl"
  }
}
if {![file isfile $::env(DATABASE)]} {
  error "$::env(DATABASE) does not exist"
}
read_db $::env(DATABASE)

# macros, clock nets and the signal layers, without fill and supply straps
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 640 $::env(PICTURE)
} false
