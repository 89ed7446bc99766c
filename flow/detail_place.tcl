set input $::env(BUILD_DIR)/3_1_global.odb
source flow/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_2_placed.odb

# every endpoint must be timed and every register clocked, in the flow's own
# mode, which also times the shift paths.
set unconstrained [sta::check_timing_cmd 0 0 0 1 1 0 0]
if {[llength $unconstrained]} {
  foreach problem $unconstrained {
    puts "[lindex $problem 0] For example [lrange $problem 1 5]"
  }
  error "the placed design has unconstrained endpoints or unclocked registers"
}

# timing at the slow corner, with ideal clocks
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -unique_paths_to_endpoint -sort_by_slack -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1
