# The routed ECO as a database: the LEFs that the start was built from, and
# the whole block's DEF with the routed nets spliced in by eco/held_def.py.
set build $::env(BUILD_DIR)
source eco/read_lefs.tcl
read_def $build/spliced.def
write_db $build/routed.odb
