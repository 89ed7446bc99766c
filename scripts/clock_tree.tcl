# openroad takes no arguments after a script, so they come from the environment
if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
  error "usage: DATABASE=X.odb \[SPEF=X.spef\] openroad -exit -no_init scripts/clock_tree.tcl"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 350.0
set skew_limit 80.0

# libraries by corner
source $platform/liberty_suppressions.tcl
define_corners slow typical fast
foreach corner {slow typical fast} process {SS TT FF} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*]] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/vlu.sdc

# extracted wires, or else the placement estimate
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
}

# sinks are the clock pins of the flip-flops and of the macros, but not
# those of the clock gates, which are part of the tree
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [[[$pin instance] cell] name]]} {
    lappend sinks $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"]
  }
}

# arrival of the rising vclk edge at each sink by corner, midway between
# early and late, so that the 5% derate is counted neither as insertion
# delay nor as skew
sta::worst_slack_cmd max
set middle {}
set missing 0
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ vclk \^ \(clock prop\)} [$path tag] -> corner]} {
        dict set found $corner $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![dict size $found]} {
    incr missing
    continue
  }
  set name [get_full_name $pin]
  dict for {corner times} $found {
    dict set middle $corner $name [expr {([dict get $times min] + [dict get $times max]) / 2}]
  }
}
if {![dict size $middle]} {
  error "no sink has a propagated vclk arrival"
}

# figures and limits
set failed 0
foreach corner {slow typical fast} {
  set order [lsort -real -stride 2 -index 1 [dict get $middle $corner]]
  lassign [lrange $order 0 1] earliest first
  lassign [lrange $order end-1 end] latest insertion
  set skew [expr {$insertion - $first}]
  puts [format "%-8s insertion %6.1f ps at %s" $corner $insertion $latest]
  puts [format "%-8s skew      %6.1f ps, from %.1f ps at %s" $corner $skew $first $earliest]
  if {$insertion > $insertion_limit} {
    puts "FAIL $corner insertion [format %.1f $insertion] ps is above $insertion_limit ps"
    incr failed
  }
  if {$skew > $skew_limit} {
    puts "FAIL $corner skew [format %.1f $skew] ps is above $skew_limit ps"
    incr failed
  }
}
puts "[llength $sinks] sinks, [expr {[llength $sinks] - $missing}] reached by vclk"
if {$failed} {
  error "clock tree: $failed limits missed"
}
puts "clock tree: PASS"
