# parasitics of a routed database, in a session of its own, since the
# extraction drops the router's patches from the database in memory
foreach name {BUILD_DIR EXTRACT_INPUT EXTRACT_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "extract.tcl needs $name"
  }
}
set input $::env(EXTRACT_INPUT)
source flow/open.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
