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
write_verilog $::env(NETLIST)
