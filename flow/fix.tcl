set ::clock_tree_built 1
set input $::env(BUILD_DIR)/5_3_route.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets named as a cell or a port
# The tree stage names the net of each copied clock buffer as the buffer,
# and a SPEF reader then takes that net's nodes (name:N) for pins of the
# cell. Such nets are renamed before extraction.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}

# nets named as a port
# A port buffer moves its port to a net of its own, and the net that keeps
# the port's name is then written to the netlist as the port itself, a
# second driver of it. Each such pair of nets swaps names.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $port} {
    continue
  }
  set namesake [$block findNet $port]
  set other [$net getName]
  if {$namesake ne "NULL"} {
    $namesake rename ${other}_swap
  }
  $net rename $port
  if {$namesake ne "NULL"} {
    $namesake rename $other
  }
  incr renamed
}
puts "fix: $renamed nets renamed"
set named $build/5_4_fix_named.odb
write_db $named

# timing on the routed wires
set spef $build/5_4_fix_input.spef
exec env EXTRACT_INPUT=$named EXTRACT_OUTPUT=$spef openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# what each net joins and where each cell stands, to find what the stage
# changed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set connections [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# port buffers that repair took out
source flow/port_buffers.tcl
set buffered [buffer_ports_at_pins $block]
puts "fix: $buffered port buffers"
global_connect

# data slew
# repair_design estimates wires of its own and sees few of the slews that
# the extracted wires give, so the drivers of the nets over the Liberty
# limit are raised one drive strength at a time.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength [lsort -unique $pins]] != [sta::max_slew_violation_count]} {
    error "read [llength $pins] slew violations from the report, where STA counts [sta::max_slew_violation_count]"
  }
  return [lsort -unique $pins]
}

proc stronger {cell} {
  if {![regexp {^(.+x)([0-9]+)f?(_ASAP7_75t_S?L)$} $cell -> family drive flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach candidate [get_lib_cells */${family}*$flavour] {
    set name [get_name $candidate]
    if {[regexp "^[string map {. \\.} $family](\[0-9\]+)f?$flavour\$" $name -> other] && $other > $drive
        && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# A swap to the faster threshold voltage keeps the cell's footprint and
# pins, so its wires stand. It is tried first, since a new or resized cell
# sends the stage into a detailed route of the routed block, which in run
# 014 read 417 markers on untouched wiring and did not converge.
proc faster {cell} {
  if {![string match *_ASAP7_75t_L $cell]} {
    return ""
  }
  set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $cell]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc same_layout {before after} {
  lassign $before master location
  lassign $after other place
  set plain [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  return [expr {$location eq $place && $plain eq [string map {_ASAP7_75t_SL _ASAP7_75t_L} $other]}]
}

set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_property $pin full_name]
    } else {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend drivers [get_property $driver full_name]
      }
    }
  }
  if {![llength $drivers]} {
    break
  }
  foreach driver [lsort -unique $drivers] {
    set inst [[get_pins $driver] instance]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    set twin [faster $cell]
    if {$twin ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      puts "fix: [get_full_name $inst] $cell to $twin"
      incr swapped
      continue
    }
    set bigger [stronger $cell]
    if {$bigger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
      puts "fix: [get_full_name $inst] $cell to $bigger"
      continue
    }
    # delay cells come in one drive only, so a buffer beside the cell takes
    # over its net
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"]
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [$db_inst getLocation] x y
    set name slewfix_[string map {. _ \\ {} [ {} ] {} \$ _} [$db_inst getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name
    puts "fix: buffer after [get_full_name $inst], a $cell"
  }
}

# clock pins over 58 ps at the slow corner, which read about 4% less at
# the typical one, where the limit is 60
source flow/clock_slew.tcl
puts "fix: [split_slow_clock_pins $block 58.0] slow clock pins moved"

# setup, then hold
# Repair times on its own wire estimates (EST-0027), which found hold
# misses on run 005's routed database where the extracted wires had none,
# so it runs only where the extracted wires miss.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
if {[sta::worst_slack_cmd min] < 0} {
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 0
  set_dont_use $delay_cells
}

# only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || ![same_layout [dict get $masters $name] [list [[$inst getMaster] getName] [$inst getLocation]]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "fix: [llength $changed] cells new or resized, $swapped swapped in place"

# nets are routed again where a cell on them is new, resized or moved, or
# where their pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [same_layout [dict get $masters $name] [list [[$inst getMaster] getName] [$inst getLocation]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      lappend touched $net
    }
  }
}
# with nothing to route the database passes through, swaps included
if {![llength $touched]} {
  puts "fix: nothing to route"
  write_db $build/5_4_fix.odb
  exit
}
puts "fix: [llength [lsort -unique $touched]] nets routed again"
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin beside a new or moved cell,
# whose net it has not touched. The wires on that pin's cell are then taken
# up too, and the route is run again. The error names the pin in the log
# only.
proc route_changes {} {
  global build block
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/5_4_fix_drc.rpt -verbose 1} message]} {
      return
    }
    set log [open $build/logs/5_4_fix.log]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![string match *DRT-1231* $message] || ![llength $found]} {
      error $message
    }
    set pin [lindex $found end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "no cell for the pin $pin that the router could not reach"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "fix: wires of [$inst getName] taken up after DRT-1231 on $pin"
  }
  error "detailed route still stops after $attempt attempts"
}

route_changes
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -jumper_only
  route_changes
}

write_db $build/5_4_fix.odb

if {[check_antennas -report_file $build/5_4_fix_antennas.rpt] > 0} {
  error "antenna violations are left after the fix stage"
}
set report [open $build/5_4_fix_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers > 0} {
  error "the fix stage's detailed route left $markers violations, listed in $build/5_4_fix_drc.rpt"
}
