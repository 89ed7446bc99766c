# The routed ECO as a database: the LEFs that the start was built from, and
# the DEF whose held nets eco/held_def.py has released.
set build $::env(BUILD_DIR)
source eco/read_lefs.tcl
read_def $build/released.def
write_db $build/routed.odb
