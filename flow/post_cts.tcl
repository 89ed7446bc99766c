# sourced by the clock tree stage once the tree is built. Port budgets count
# from the mean clock arrival, which the constraints can only find on a
# built tree, so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc constraints/vlu.sdc

estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement
