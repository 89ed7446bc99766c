# usage: DATABASE=X.odb [SPEF=X.spef] [CORNER=fast] [NUM_CORES=4] openroad -exit -no_init scripts/hold_path.tcl
if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
  error "usage: DATABASE=X.odb \[SPEF=X.spef\] \[CORNER=fast\] \[NUM_CORES=4\] openroad -exit -no_init scripts/hold_path.tcl"
}
if {[info exists ::env(SPEF)] && ![file isfile $::env(SPEF)]} {
  error "$::env(SPEF) does not exist"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set port {l1_fill_data[20]}
set threads 4
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# libraries by corner, both as in flow/open.tcl or CORNER alone
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
if {"fast" ni $corners} {
  error "the hold path is timed at the fast corner, which CORNER=$::env(CORNER) leaves out"
}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*]] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}

# extracted wires before the constraints, as in sign-off
if {[info exists ::env(SPEF)]} {
  read_parasitics
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/vlu.sdc

# parasitics
if {[info exists ::env(SPEF)]} {
  read_parasitics
  puts "parasitics: extracted, $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  source flow/settings.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  puts "guides: $guided nets have global-route guides in the database"
  if {$guided && [grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "parasitics: estimate_parasitics -global_routing, on the guides read from the database"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimate_parasitics -placement, since no global route was loaded"
  }
}

# clock arrival at a pin at the fast corner, early and late
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner
      if {$clock eq "vclk" && $corner eq "fast"} {
        lappend found [sta::time_sta_ui $time]
      }
    }
  }
  return $found
}

# the path
report_checks -path_delay min -from [get_ports $port] -scenes fast \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1
set ends [find_timing_paths -path_delay min -from [get_ports $port] -scenes fast]
if {![llength $ends]} {
  error "no hold path from $port at the fast corner"
}

# figures are read at once, since a later search frees the path
set end [lindex $ends 0]
set clock_path [$end target_clk_path]
set data_arrival [sta::time_sta_ui [$end data_arrival_time]]
set clock_arrival [sta::time_sta_ui [$clock_path arrival]]
set required [sta::time_sta_ui [$end data_required_time]]
set library_hold [sta::time_sta_ui [$end margin]]
set slack [sta::time_sta_ui [$end slack]]
set endpoint [get_full_name [$end pin]]
set clock_pin [$clock_path pin]
set points {}
foreach point [get_property $end points] {
  lappend points [get_property $point pin] [get_property $point arrival]
}

puts ""
puts "hold path from $port at the fast corner"
puts [format "%-32s %8s" figure ps]
puts [format "%-32s %8.1f" "port arrival (input delay)" [lindex $points 1]]
puts [format "%-32s %8.1f" "data arrival" $data_arrival]
puts [format "%-32s %8.1f" "capture clock arrival at CLK" $clock_arrival]
puts [format "%-32s %8.1f" "library hold" $library_hold]
puts [format "%-32s %8.1f" "hold requirement" $required]
puts [format "%-32s %8.1f" "slack" $slack]
puts "endpoint $endpoint"

# clock arrivals, early and late: the input budget's reference pin, the
# mean over the registers and the capturing register
puts ""
puts [format "%-10s %8s %8s  %s" vclk early late pin]
foreach name [array names ::clock_arrival::chosen vclk,*] {
  set reference $::clock_arrival::chosen($name)
  puts [format "%-10s %8.1f %8.1f  %s" reference {*}[clock_arrivals $reference] [get_full_name $reference]]
}
set mean [mean_clock_arrival vclk fast]
puts [format "%-10s %8.1f %8.1f  %s" mean $mean $mean "all registers, midway between early and late"]
puts [format "%-10s %8.1f %8.1f  %s" capture {*}[clock_arrivals $clock_pin] [get_full_name $clock_pin]]

# cells on the data path
puts ""
puts [format "%-36s %-22s %9s %9s %7s %7s" cell master "x um" "y um" "in ps" "out ps"]
set input -
foreach {pin arrival} $points {
  if {[$pin is_top_level_port]} {
    continue
  }
  if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $endpoint} {
    set input $arrival
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set output [expr {[get_full_name $pin] eq $endpoint ? "-" : [format %.1f $arrival]}]
  if {$output eq "-"} {
    set input $arrival
  }
  puts [format "%-36s %-22s %9.3f %9.3f %7.1f %7s" [get_full_name [$pin instance]] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input $output]
}
