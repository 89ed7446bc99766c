# openroad takes no arguments after a script, so both paths come from the environment
foreach name {DATABASE NETLIST} {
  if {![info exists ::env($name)]} {
    error "usage: DATABASE=X.odb NETLIST=Y.v openroad -exit -no_init scripts/scan_netlist.tcl"
  }
}
if {![file isfile $::env(DATABASE)]} {
  error "$::env(DATABASE) does not exist"
}
read_db $::env(DATABASE)

# netlist without taps, endcaps and fill, which have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
