# openroad takes no arguments after a script, so both come from the environment
foreach name {DATABASE PLANNED_CELLS} {
  if {![info exists ::env($name)]} {
    error "usage: DATABASE=X.odb PLANNED_CELLS=N openroad -exit -no_init scripts/placed_count.tcl"
  }
}
set planned $::env(PLANNED_CELLS)
if {![string is integer -strict $planned] || $planned <= 0} {
  error "PLANNED_CELLS must be a positive count, not '$planned'"
}
set tolerance 10.0
if {[info exists ::env(TOLERANCE_PCT)]} {
  set tolerance $::env(TOLERANCE_PCT)
}
if {![file isfile $::env(DATABASE)]} {
  error "$::env(DATABASE) does not exist"
}
read_db $::env(DATABASE)

# instances by kind
set cells 0
set macros 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    incr physical
  } else {
    incr cells
  }
}
if {$cells == 0} {
  error "$::env(DATABASE) has no placed standard cells"
}

set placed [expr {$cells + $macros}]
puts "placed instances without taps, endcaps and fill: $placed ($cells cells, $macros macros)"
puts "taps, endcaps, fill and decap left out: $physical"
puts [format "planned %d, placed %.2f times the plan (%+.1f%%)" $planned [expr {double($placed) / $planned}] \
  [expr {100.0 * ($placed - $planned) / $planned}]]
if {abs($placed - $planned) > $tolerance / 100.0 * $planned} {
  error [format "placed count %d is more than %g%% from the planned %d" $placed $tolerance $planned]
}
