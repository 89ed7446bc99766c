# floorplan
set core_utilization 0.46
set aspect_ratio 1.6
set core_margin 2.16
set macro_channel 6.48
set macro_halo_x 1.08
set macro_halo_y 0.54

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layer M9

# placement
set place_density 0.62
set pipe_density 0.45
set tap_distance 25

# scan
set vclk_chains 8
