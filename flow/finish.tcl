set ::clock_tree_built 1
set input $::env(BUILD_DIR)/5_4_fix.odb
source flow/open.tcl
set block [ord::get_db_block]

# fill every free site, in the flavour of the cells beside it. Decap cells
# added after routing can break spacing to the wires, so only plain fillers
# are used.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# the database and the DEF are written before extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# netlist without taps, endcaps and fill
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/6_final.v

# parasitics for the project's own checks
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# timing on the extracted wires, read back for each corner. Timed straight
# after the extraction, one macro input read -28.5 ps of hold where the
# written SPEF, read for each corner, gives +32.5 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_tns -digits 1
foreach corner {slow fast} {
  puts "setup and hold at the $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
