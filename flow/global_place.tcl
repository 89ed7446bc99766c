set input $::env(BUILD_DIR)/2_6_scan.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the rotate and gather networks of the two pipes meet in the middle of the
# block above the macro row, so that quarter of the core width is held to a
# lower density than the rest. One row in every few is blocked there during
# global placement, which withholds the share of the region that brings the
# target density down to the cap. A partial blockage would do the same, but
# the placer models it as one dummy cell per site, which doubled its run time.
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set left [expr {($middle - [$core dx] / 8.0) / $dbu}]
set right [expr {($middle + [$core dx] / 8.0) / $dbu}]
set every [expr {round($place_density / ($place_density - $pipe_density))}]
set y [expr {[$core yMin] + $row_height * int(ceil(double($macro_top - [$core yMin]) / $row_height))}]
while {$y + $row_height <= [$core yMax]} {
  create_blockage -region [list $left [expr {double($y) / $dbu}] $right [expr {double($y + $row_height) / $dbu}]]
  incr y [expr {$every * $row_height}]
}

# port buffers, ahead of placement, so that the port budgets are timed
# through them from the start
source flow/port_buffers.tcl
puts "place: [buffer_ports_at_pins $block] port buffers"
global_connect

global_placement -density $place_density -timing_driven -routability_driven
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source flow/scan_chains.tcl

# buffering of long and high fanout nets, scan_en among them, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

write_db $build/3_1_global.odb
