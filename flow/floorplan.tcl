source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, with each flip-flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the die takes the aspect ratio and the core, inside a fixed margin, the
# utilization. The die width is a multiple of 0.432 um, where the site and
# the M5 tracks meet, and its height a multiple of two rows.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set margins [expr {2 * $core_margin}]
set die_height [expr {(($aspect_ratio + 1) * $margins + sqrt(pow(($aspect_ratio - 1) * $margins, 2) + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set die_height [expr {0.54 * round($die_height / 0.54)}]
set die_width [expr {0.432 * round($aspect_ratio * $die_height / 0.432)}]
set core_width [expr {$die_width - $margins}]
set core_height [expr {$die_height - $margins}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# one tie cell a load and no synthesis buffers, since repair puts back the
# buffers that placement needs
repair_tie_fanout [lindex [get_lib_pins TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins TIEHIx1_ASAP7_75t_L/H] 0]
remove_buffers

write_db $build/2_1_floorplan.odb
