# one corner a session, since with both loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*]] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_db $build/6_final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(VLU_VIEWS) 1
read_sdc constraints/vlu.sdc
read_spef $build/6_final.spef

file mkdir $build/views
write_timing_model -library_name vlu_$corner -cell_name vlu $build/views/vlu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/vlu.lef
}
