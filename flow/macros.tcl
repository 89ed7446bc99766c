set input $::env(BUILD_DIR)/2_1_floorplan.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# south row order: line buffer slices 0 to 3, descriptor macros, slices 4 to 7
set slices {}
set descriptors {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend slices [$inst getName] }
    fakeregfile_32x46 { lappend descriptors [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
set descriptors [lsort -dictionary $descriptors]
set row [concat [lrange $slices 0 3] $descriptors [lrange $slices 4 7]]
if {[llength $slices] != 8 || [llength $descriptors] != 4} {
  error "expected 8 line buffer and 4 descriptor macros, found [llength $slices] and [llength $descriptors]"
}

# the row is centred on the south core edge. Every macro keeps R0, so its
# pins face west into its own channel, and its x is a multiple of 0.432 um,
# which puts it on the site grid and its M4 pins on the routing grid.
set row_width 0.0
foreach name $row {
  set master [[$block findInst $name] getMaster]
  set row_width [expr {$row_width + $macro_channel + double([$master getWidth]) / $dbu}]
}
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
if {$row_width > $core_width} {
  error "the macro row needs [format %.2f $row_width] um of the core's [format %.2f $core_width] um"
}
set x [expr {$core_left + ($core_width - $row_width) / 2}]
foreach name $row {
  set inst [$block findInst $name]
  set x [expr {0.432 * ceil(($x + $macro_channel) / 0.432 - 1e-6)}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
}

# rows stop short of each macro by its halo
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $build/2_2_macros.odb
