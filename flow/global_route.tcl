set input $::env(BUILD_DIR)/3_2_placed.odb
source flow/open.tcl

# trial global route on M2 to M7, M8 and M9 being power only
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose

write_db $build/5_1_groute.odb

# timing at the slow corner on the route estimates
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1

# static drop at the slow corner, with the macros at the specification's
# power and the cells at the default activity
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 }
    fakeregfile_32x46 { set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 }
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow

# pictures of the placement density and of the congestion, drawn without a
# display
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement rebuild
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 600 $build/placed.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 600 $build/congestion.png
} false
