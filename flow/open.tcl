source flow/settings.tcl
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

source flow/libraries.tcl

# design
if {[info exists input]} {
  read_db $input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_verilog $build/synth.v
  link_design vlu
}
read_sdc constraints/vlu.sdc

# fanout is capped in the flow alone, so that repair builds trees for the
# scan enable and the synchronized resets rather than chains of buffers
set_max_fanout 32 [current_design]

# parasitics estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# the kit gives M8 and M9 no resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the platform's fractional drives stay out as in synthesis, and so does
# DFFHQx4, which has no scan twin. SLVT is kept for the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_SL ICG*}
