# The end of an ECO whose nets were routed by eco/held_route.tcl: the whole
# block with the routed nets spliced in, opened in the layout flow's mode;
# fill of the start's fill cells with its supplies, the antenna check of
# every net, then the final database, netlist, parasitics, reports and
# change table of eco_finish against the snapshot that the ECO's first
# session wrote.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/routed.odb
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source eco/route.tcl
source $build/snapshot.tcl

set handle [open $build/fillers.txt]
filler_placement [split [string trim [read $handle]] \n]
close $handle
check_placement -verbose
# the DEF read back has no global connection rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are left unconnected"
}
if {[check_antennas -report_file $build/antennas.rpt] > 0} {
  error "antenna violations after the ECO's route, listed in $build/antennas.rpt"
}
eco_finish $snapshot $eco_title
