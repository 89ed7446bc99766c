# Setup and hold slack at the clock-gate enables of the four status counters,
# on extracted wires in functional mode, at the base's and the 850 MHz bin's
# periods.
# usage: DATABASE=X.odb SPEF=X.spef BUILD_DIR=scratch openroad -exit -no_init scripts/enable_slack.tcl
foreach name {DATABASE SPEF BUILD_DIR} {
  if {![info exists ::env($name)]} {
    error "usage: DATABASE=X.odb SPEF=X.spef BUILD_DIR=scratch openroad -exit -no_init scripts/enable_slack.tcl"
  }
}
foreach name {DATABASE SPEF} {
  if {![file isfile $::env($name)]} {
    error "$::env($name) does not exist"
  }
}
file mkdir $::env(BUILD_DIR)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set input $::env(DATABASE)
source flow/open.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# the worst slack over the path groups that end at the pin: after the clear,
# the register port's crossing (a set_max_delay group) reaches the enables
# as well as the vclk paths
proc enable_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $delay path ends at [get_full_name $pin]"
  }
  tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]
}

puts "enable: $::env(DATABASE)"
puts "enable: period counter setup_slow_ps hold_fast_ps"
foreach period {1219 1176} {
  set ::env(VCLK_PERIOD) $period
  read_sdc constraints/vlu.sdc
  foreach counter {lines_fetched loads_completed vrf_writes head_wait_cycles} {
    set pin [get_pins u_registers.u_$counter.u_count_gate.u_icg/ENA]
    puts [format "enable: %d %s %.1f %.1f" $period $counter [enable_slack $pin max slow] [enable_slack $pin min fast]]
  }
}
