# The detailed route of an ECO's touched nets, with every other net's wiring
# held. eco/run.sh calls it in a session of its own, on the window of the
# block that eco/held_def.py cut out: the held nets' wiring is FIXED there,
# so that the router neither rips it up nor rewrites it, and it routes only
# the touched nets along their incremental global route's guides. Then
# antennas on the touched nets and the router's check. Fill and the check of
# every net's antennas follow on the whole block (eco/finish.tcl). The DEF
# holds no routing layers, so they are set here as the flow sets them.
#
# The router can stop with DRT-1231 on a pin beside a new cell, on a net
# that the ECO did not touch. The error names the pin in this session's log
# only, so the log is read, that pin's cell's nets are written to
# released.txt, and the session ends with code 3: eco/run.sh then routes
# those nets too, from a new hold.
source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

source eco/read_lefs.tcl
read_def $build/held.def
read_guides $build/held.guide
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc route {} {
  global build block
  if {![catch {detailed_route -output_drc $build/route_drc.rpt -verbose 1} message]} {
    return
  }
  set handle [open $::env(ECO_LOG)]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![string match *DRT-1231* $message] || ![llength $found]} {
    error $message
  }
  set pin [lindex $found end]
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "no cell for the pin $pin that the router could not reach"
  }
  set handle [open $build/released.txt a]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      puts $handle [$net getName]
    }
  }
  close $handle
  puts "eco: DRT-1231 on $pin, the nets of [$inst getName] are released"
  exit 3
}
route

# The kit has no diode cell, so antennas get jumpers. Only the touched nets
# are counted here: a held net whose cells outside the window were left out
# would be judged on part of its gates.
set handle [open $build/route_nets.txt]
set routed_nets [split [string trim [read $handle]] \n]
close $handle
proc touched_antennas {} {
  global block routed_nets
  set count 0
  foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the window"
    }
    incr count [check_antennas -net $name]
  }
  return $count
}
for {set pass 0} {$pass < 3 && [touched_antennas] > 0} {incr pass} {
  repair_antennas -jumper_only
  route
}
if {[touched_antennas] > 0} {
  error "antenna violations are left on the touched nets"
}
# A marker left between a touched net and a held one that the router could
# not go round: the held nets named in the markers are released, and the
# route runs again from a new hold, as after DRT-1231.
set report [open $build/route_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers > 0} {
  set released {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $name ni $routed_nets && $name ni $released} {
        lappend released $name
      }
    }
  }
  if {![llength $released]} {
    error "the ECO's route left $markers violations on its own nets, listed in $build/route_drc.rpt"
  }
  set handle [open $build/released.txt a]
  puts $handle [join $released \n]
  close $handle
  puts "eco: $markers violations left, the held nets [join $released {, }] are released"
  exit 3
}
write_def $build/routed.def
