# one mode a session, since a second read of the constraints adds to the first.
# The written file holds the bin's period and the mode's case analysis, so it
# needs neither the environment nor the sign-off installation's procedures.
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set_thread_count $::env(NUM_CORES)

# both corners, as sign-off reads them, since the register that gives the
# mean clock arrival is chosen over every corner
source flow/libraries.tcl

read_db $build/6_final.odb
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/vlu.sdc

file mkdir $build/views
write_sdc -no_timestamp $build/views/vlu_$mode.sdc
