# The ECO's own copy of its start, opened in the layout flow's mode with its
# extracted wires. ECO_START names the database, with its SPEF beside it.
# scan_en is left free in that mode, so that hold covers the shift paths too.
foreach name {BUILD_DIR ECO_START} {
  if {![info exists ::env($name)]} {
    error "the ECO needs $name"
  }
}
file mkdir $::env(BUILD_DIR)
set start [file rootname $::env(ECO_START)]
file delete $::env(BUILD_DIR)/start.odb $::env(BUILD_DIR)/start.spef
exec cp $start.odb $::env(BUILD_DIR)/start.odb
exec cp $start.spef $::env(BUILD_DIR)/start.spef

unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/start.odb
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} {
  read_spef -corner $corner $build/start.spef
}
source eco/route.tcl
