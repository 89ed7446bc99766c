# A trial of the ECO route on a copy of the base: one buffer in front of the
# register-port request synchronizer, placed in fill, and the nets that it
# touches handed over to the held route of eco/run.sh.
source eco/open.tcl
report_slacks "start of the trial"
set snapshot [eco_snapshot]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# the buffer
set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_registers.u_request_sync.stage1$*} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no first stage of the request synchronizer"
}
set load [$flop findITerm D]
set net [$load getNet]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] trial_request_buffer]
set buffered [odb::dbNet_create $block trial_request]
$load disconnect
$load connect $buffered
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $buffered
eco_place_in_fill $buffer
eco_fill_report
global_connect
check_placement -verbose

eco_hand_over $snapshot {} "trial"
