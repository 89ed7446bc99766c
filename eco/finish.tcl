# The end of an ECO whose nets were routed by eco/held_route.tcl: the routed
# database opened in the layout flow's mode, then the final database,
# netlist, parasitics, reports and change table of eco_finish against the
# snapshot that the ECO's first session wrote.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/routed.odb
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source eco/route.tcl
source $build/snapshot.tcl
eco_finish $snapshot $eco_title
