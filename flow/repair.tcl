set ::clock_tree_built 1
set input $::env(BUILD_DIR)/4_1_cts.odb
source flow/open.tcl
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement

# setup at the slow corner, with margin for the route
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# hold at both corners. The platform bars the HB delay cells with its other
# fractional drives, but they hold a path for less area than buffers do.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 12 -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

write_db $build/4_2_repair.odb

estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
