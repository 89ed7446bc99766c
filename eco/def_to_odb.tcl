# The routed ECO as a database: the LEFs that the start was built from, and
# the DEF whose held nets eco/held_def.py has released.
set build $::env(BUILD_DIR)
set handle [open $build/lefs.txt]
foreach lef [split [string trim [read $handle]] \n] {
  read_lef $lef
}
close $handle
read_def $build/released.def
write_db $build/routed.odb
