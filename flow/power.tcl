set input $::env(BUILD_DIR)/2_3_pins.odb
source flow/open.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.2 -pitch 5.4 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.2 -pitch 5.4 -offset 3.0 -extend_to_boundary

# the pipes' rotate stages need the horizontal tracks of M6, so its straps
# are four times sparser than the stock grid's. Each M6 pair lies in the gap
# between an M8 pair's straps, with its VDD strap under the M8 VDD strap, so
# that no stacked via from M5 to M8 crosses an M6 strap of the other net.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 1.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# stock via arrays above M5 break the deck's cut spacing, so the cuts are
# spread to the pitch that V6, V7 and V8 need.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# each macro gets M5 straps of its own across its M4 rails, 2.5 times
# denser than the core's, because a single strap pair left the descriptor
# macros 5.9% down at 1 mW.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_32x46} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# the M5-M8 stacks' M6 pads are as tall as the M8 strap, wider across M6
# than the deck allows, so each stack is cut down
source flow/stack_vias.tcl
puts "power: [shorten_stack_vias [ord::get_db_block]] stack via arrays and M6 pads shortened"

write_db $build/2_4_power.odb
