# a hand-off SDC read as chip integration reads it: a plain OpenSTA session
# with the kit's slow Liberty, the final netlist and the file alone. It must
# give vclk the bin's period (10 ns in shift) and hold scan_en at the mode's
# value.
foreach name {HANDOFF_SDC HANDOFF_NETLIST HANDOFF_MODE HANDOFF_PERIOD} {
  if {![info exists ::env($name)]} {
    puts "check_handoff_sdc: $name is not set"
    exit 2
  }
}
foreach name {SIGNOFF_MODE VCLK_PERIOD VLU_VIEWS} {
  if {[info exists ::env($name)]} {
    puts "check_handoff_sdc: $name is set, so the file would not be read as integration reads it"
    exit 2
  }
}
set sdc $::env(HANDOFF_SDC)
set handoff_mode $::env(HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*]] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_verilog $::env(HANDOFF_NETLIST)
link_design vlu

if {[catch {read_sdc $sdc} message]} {
  puts "check_handoff_sdc: $sdc does not load: $message"
  exit 1
}

set failed 0
set expected [dict create vclk [expr {$handoff_mode eq "shift" ? 10000.0 : double($::env(HANDOFF_PERIOD))}] cfgclk 5000.0]
dict for {clock period} $expected {
  set found [get_clocks -quiet $clock]
  if {$found eq ""} {
    puts "check_handoff_sdc: $sdc creates no clock $clock"
    set failed 1
    continue
  }
  set given [sta::time_sta_ui [$found period]]
  if {abs($given - $period) > 0.01} {
    puts [format "check_handoff_sdc: %s gives %s a period of %.1f ps, expected %.1f" $sdc $clock $given $period]
    set failed 1
  }
}

set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
set wanted [dict get {func 0 shift 1} $handoff_mode]
if {$held ne $wanted} {
  puts "check_handoff_sdc: $sdc holds scan_en at '$held', expected $wanted in mode $handoff_mode"
  set failed 1
}

if {$failed} {
  exit 1
}
puts "check_handoff_sdc: $sdc gives vclk [dict get $expected vclk] ps and scan_en $wanted in mode $handoff_mode"
exit 0
