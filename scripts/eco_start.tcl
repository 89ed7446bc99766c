# The ECO's starting point: the routed base timed at the 850 MHz bin's
# period on its extracted wires, in the layout flow's mode, as the ECO
# round times it. Prints the failing setup endpoints at the slow corner,
# grouped by register, with the worst hold slack at the fast corner of the
# cells on their worst paths.
# usage: DATABASE=X.odb SPEF=X.spef BUILD_DIR=scratch openroad -exit -no_init scripts/eco_start.tcl
foreach name {DATABASE SPEF BUILD_DIR} {
  if {![info exists ::env($name)]} {
    error "usage: DATABASE=X.odb SPEF=X.spef BUILD_DIR=scratch openroad -exit -no_init scripts/eco_start.tcl"
  }
}
foreach name {DATABASE SPEF} {
  if {![file isfile $::env($name)]} {
    error "$::env($name) does not exist"
  }
}
file mkdir $::env(BUILD_DIR)
set ::env(VCLK_PERIOD) 1176
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set input $::env(DATABASE)
source flow/open.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "start: setup at the slow corner %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts [format "start: hold at the fast corner %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

# every failing endpoint's worst path at the slow corner, from the timer's
# JSON report
package require json
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format json
set text [sta::redirect_string_end]
set first [string first "\{" $text]
if {$first < 0} {
  error "no JSON in the timing report: [string range $text 0 200]"
}
set checks [dict get [json::json2dict [string range $text $first end]] checks]
set groups {}
foreach check $checks {
  set pin [dict get $check endpoint]
  # the register's name without its bit and cell suffix
  regsub {\[[0-9]+\].*$} $pin {} group
  regsub {\$_.*$} $group {} group
  regsub {/[A-Z]+$} $group {} group
  set slack [expr {[dict get $check slack] * 1e12}]
  set outputs {}
  foreach point [dict get $check source_path] {
    set name [dict get $point pin]
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$object ne "" && [get_property $object direction] eq "output"} {
      lappend outputs $object
    }
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $slack {} [dict get $check startpoint]]
  }
  lassign [dict get $groups $group] count worst pins start
  dict set groups $group [list [incr count] $worst [concat $pins $outputs] $start]
}
puts "start: [llength $checks] failing setup endpoints at the slow corner"
puts [format "%-44s %5s %9s %9s  %s" register ends "worst ps" "hold ps" "worst path from"]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count worst pins start
  set hold 1e30
  if {[llength $pins] > 0} {
    foreach end [find_timing_paths -path_delay min -scenes fast -through [lsort -unique $pins] \
                   -group_path_count 1 -endpoint_path_count 1] {
      set hold [expr {min($hold, [sta::time_sta_ui [$end slack]])}]
    }
  }
  if {$hold == 1e30} {
    error "no hold path through the cells on the paths to $group"
  }
  puts [format "%-44s %5d %9.1f %9.1f  %s" $group $count $worst $hold $start]
}
puts "hold ps: the worst hold slack at the fast corner through an output of any cell on those paths"
