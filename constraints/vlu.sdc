# sign-off names the mode in SIGNOFF_MODE. The layout flow reads this file
# without it and leaves scan_en free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# vclk
# the base bin runs at 1219 ps. The timing ECO's bin sets VCLK_PERIOD.
set vclk_period 1219
if {[info exists ::env(VCLK_PERIOD)]} {
  set vclk_period $::env(VCLK_PERIOD)
}
if {$mode eq "shift"} {
  set vclk_period 10000
}
create_clock -name vclk -period $vclk_period [get_ports vclk]

# cfgclk
set cfgclk_period 5000
create_clock -name cfgclk -period $cfgclk_period [get_ports cfgclk]

# uncertainty and derates
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable by mode
if {$mode eq "func"} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
}

# ports by interface
set vrf_outputs [get_ports {vrf0_* vrf1_*}]
set l1_inputs [get_ports {l1_req_ready l1_fill_valid l1_fill_data[*] l1_fill_tag[*]}]
set l1_outputs [get_ports {l1_req_valid l1_req_addr[*] l1_req_tag[*] l1_fill_ready}]
set issue_inputs [get_ports {vi_req_valid vi_req_base[*] vi_req_stride[*] vi_req_nf[*] vi_req_eew[*] vi_req_emul[*] vi_req_vl[*] vi_req_vd[*] vi_req_strided vi_req_id[*]}]
set issue_outputs [get_ports {vi_req_ready vi_cpl_valid vi_cpl_id[*] vi_cpl_err vi_credit}]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set vclk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set vclk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cfgclk_scan_input [get_ports {scan_in[8]}]
set cfgclk_scan_output [get_ports {scan_out[8]}]

# drivers and loads
# The hand-off views leave the drivers to the top, since a timing model
# counts the driving cell into every arc.
if {![info exists ::env(VLU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]
set register_side [at_mean_arrival cfgclk]

# north, VRF write ports
set_output_delay {*}$outside -max 470 $vrf_outputs
set_output_delay {*}$outside -min 0 $vrf_outputs

# east, line request and fill
set_input_delay {*}$outside -max 590 $l1_inputs
set_input_delay {*}$outside -min 0 $l1_inputs
set_output_delay {*}$outside -max 590 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# west, load request, completion and credits
set_input_delay {*}$outside -max 530 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 530 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs

# west, register port on cfgclk
set_input_delay {*}$register_side -max 2000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 2000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# south, scan chains 0 to 7 on vclk and chain 8 on cfgclk, at 30% of the period
set_input_delay {*}$outside -max [expr {0.3 * $vclk_period}] $vclk_scan_inputs
set_input_delay {*}$outside -min 0 $vclk_scan_inputs
set_output_delay {*}$outside -max [expr {0.3 * $vclk_period}] $vclk_scan_outputs
set_output_delay {*}$outside -min 0 $vclk_scan_outputs
set_input_delay {*}$register_side -max [expr {0.3 * $cfgclk_period}] $cfgclk_scan_input
set_input_delay {*}$register_side -min 0 $cfgclk_scan_input
set_output_delay {*}$register_side -max [expr {0.3 * $cfgclk_period}] $cfgclk_scan_output
set_output_delay {*}$register_side -min 0 $cfgclk_scan_output

# the scan enable switches only between shift cycles, so the layout flow
# holds its paths to the shift period, its 30% input budget included.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 3000 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}

# resets
# vrst_n and cfgrst_n are asynchronous and enter only reset synchronizers,
# which assert at once and release on their own clock, so the path is bounded
# rather than timed against a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {vrst_n cfgrst_n}]
set_false_path -hold -from [get_ports {vrst_n cfgrst_n}]

# register port crossings
# request and acknowledge cross through two-flop synchronizers, and the hold
# and read-data registers are stable for two cycles of the receiving clock
# before they are used, so the paths between the clocks are bounded only.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfgclk] -to [get_clocks vclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks cfgclk]
set_false_path -hold -from [get_clocks cfgclk] -to [get_clocks vclk]
set_false_path -hold -from [get_clocks vclk] -to [get_clocks cfgclk]
