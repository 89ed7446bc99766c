set input $::env(BUILD_DIR)/2_5_taps.odb
source flow/open.tcl
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every DFFHQN becomes the SDFH of the same drive and flavour, which has the
# same function with scan_en low. The stages of vlu_sync stay as they are,
# so that no scan mux sits in a synchronizer.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $master_name SDFH twin_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {\.(stage1|sync_out)(\\?\[[0-9]+\\?\])?\$_DFF} $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops replaced by scan flip-flops"

write_db $build/2_6_scan.odb
