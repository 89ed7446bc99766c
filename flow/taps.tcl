set input $::env(BUILD_DIR)/2_4_power.odb
source flow/open.tcl

# taps, which also end every row, then their supply pins
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
global_connect

write_db $build/2_5_taps.odb
