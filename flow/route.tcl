set ::clock_tree_built 1
set input $::env(BUILD_DIR)/4_2_repair.odb
source flow/open.tcl

# global route, signals on M2 to M7 and clocks on M4 to M7. It stops by
# itself if any overflow is left.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/5_2_congestion.rpt -verbose

# repair on the route's parasitics, rerouting the nets that it changes
# Extraction read the slew on run 005's slowest nets up to 16% above this
# estimate, since the routed wires carry more capacitance per um than the
# layer averages give, so slew is repaired against a limit 15% lower. The
# delay cells that hold repair adds here read up to 46% more, and a second
# pass after it holds them 25% lower. Hold is repaired with 15 ps to
# spare, since 10 ps left 0.9 ps on the extracted wires.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin 15

# Setup is repaired with SLVT cells of integral drive open to it, since with
# LVT alone it may only upsize and stalls a few picoseconds short of the
# margin (RSZ-0062 in run 009). They are barred again before hold and slew
# repair, so that hold cells and slew fixes stay LVT. The fractional
# drives, DFFHQx4 and the clock gates stay barred for the reasons given in
# flow/open.tcl. Run 010 took this repair from +6.4 to +17.1 ps of setup on
# the estimate with 15 threshold-voltage swaps, and hold did not move.
set slvt [get_lib_cells -quiet [lmap drive {1 2 3 4 5 6 8 10 12 24 1b 1f 2f 3f 4f 6f 12f 16f} {
  string cat */*x${drive}_ASAP7_75t_SL
}]]
set slvt_barred [get_lib_cells -quiet {*/DFFHQx4_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
unset_dont_use $slvt
set_dont_use $slvt_barred
repair_timing -setup -setup_margin 15 -repair_tns 100
set_dont_use $slvt
set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15
set_dont_use $delay_cells
repair_design -slew_margin 25
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/5_2_congestion_repaired.rpt

# hold again after slew repair and legalization
# Run 014's netlist came out of them at -4.4 ps of hold on the route's
# estimate, from +15 ps after hold repair, so hold is repaired again while
# it is under 10 ps there.
estimate_parasitics -global_routing
for {set round 0} {$round < 2 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < 10.0} {incr round} {
  puts [format "global route: hold %.1f ps after legalization, repaired again" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  global_route -start_incremental
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 15
  set_dont_use $delay_cells
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}

write_db $build/5_2_global.odb

# detailed routing is started only within 5% of the period at the slow
# corner, since it takes most of the run
estimate_parasitics -global_routing
report_tns -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set period [get_property [get_clocks vclk] period]
puts [format "global route: worst setup %.1f ps, hold %.1f ps" $setup [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$setup < -0.05 * $period} {
  error "worst setup slack [format %.1f $setup] ps after global route is more than 5% of the period"
}

# detailed route, in the layers set for the global route and on M1 for pin
# access
proc route {} {
  global build
  detailed_route -output_drc $build/5_3_route_drc.rpt -verbose 1
}
route

# antennas
# The kit has no diode cell, so a violation is repaired with jumpers to a
# higher layer, and the nets are routed again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -jumper_only
  route
}

write_db $build/5_3_route.odb

if {[check_antennas -report_file $build/5_3_antennas.rpt] > 0} {
  error "antenna violations are left after repair"
}
set markers 0
if {[file exists $build/5_3_route_drc.rpt]} {
  set report [open $build/5_3_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$markers > 0} {
  error "detailed route left $markers violations, listed in $build/5_3_route_drc.rpt"
}
