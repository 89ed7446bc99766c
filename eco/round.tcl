# One round of the 850 MHz timing ECO. ECO_START names the database that
# the round starts from (the base's final database for the first round, the
# round before's after that), with its SPEF beside it. ECO_SWAP_ONLY=1 keeps
# the round to threshold-voltage swaps in place, which need no new route.
if {![info exists ::env(ROUND)]} {
  error "round.tcl needs ROUND"
}
set round $::env(ROUND)
set swap_only [expr {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)}]

# the 850 MHz bin
set ::env(VCLK_PERIOD) 1176
set setup_margin 5.0
set hold_floor 5.0
source eco/open.tcl
package require json

report_slacks "start of round $round"

# what each cell was at the start, and each net's pins
set snapshot [eco_snapshot]
set before [dict get $snapshot cells]

# flip-flops, latches and clock gates keep their cells, and so does the
# clock tree
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc fixed_cell {inst} {
  global registers
  if {[dict exists $registers [string map {\\ {}} [$inst getName]]] || [[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the failing paths at the slow corner, each as its slack and its cells with
# their stage delays, from the timer's JSON report
proc failing_paths {margin} {
  global block
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -format json
  set text [sta::redirect_string_end]
  set first [string first "\{" $text]
  if {$first < 0} {
    error "no JSON in the timing report: [string range $text 0 200]"
  }
  set paths {}
  foreach check [dict get [json::json2dict [string range $text $first end]] checks] {
    set stages {}
    set previous ""
    foreach point [dict get $check source_path] {
      set name [dict get $point instance]
      if {$name ne "" && $previous ne "" && $name eq [dict get $previous instance]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
          error "the timing report names $name, which the database lacks"
        }
        set delay [expr {([dict get $point arrival] - [dict get $previous arrival]) * 1e12}]
        lappend stages [list $inst $delay]
      }
      set previous $point
    }
    lappend paths [list [expr {[dict get $check slack] * 1e12}] [dict get $check endpoint] $stages]
  }
  return $paths
}

# worst slack through pins, setup at the slow corner or hold at the fast one
proc slack_through {pins delay corner} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}
proc endpoint_object {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $escaped]
  if {![llength $found]} {
    set found [get_ports -quiet $escaped]
  }
  if {[llength $found] != 1} {
    error "no single pin or port for the endpoint $name"
  }
  return $found
}
proc hold_through {inst} {
  slack_through [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] min fast
}

# The SLVT twin of an LVT cell, where the two LEFs give the same size, pins
# and metal obstructions, so that the swap moves no wire. The implant
# obstructions differ, since they carry the flavour itself.
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}
set twins {}
proc fast_twin {master} {
  global twins db
  set name [$master getName]
  if {![dict exists $twins $name]} {
    set twin ""
    if {[regexp {^(.+)_ASAP7_75t_L$} $name -> function]} {
      set other [$db findMaster ${function}_ASAP7_75t_SL]
      if {$other ne "NULL" && [llength [get_lib_cells -quiet */${function}_ASAP7_75t_SL]]
          && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
          && [master_shapes $other] eq [master_shapes $master]} {
        set twin $other
      }
    }
    dict set twins $name $twin
  }
  return [dict get $twins $name]
}

# threshold-voltage swaps
# Each pass takes the failing paths and, on each, the LVT cells with the
# longest stage delays until a fifth of their delay covers what the path
# lacks. A swap that leaves a path through the cell with less than the hold
# floor at the fast corner, and less than before, is undone, and the cell is
# not tried again.
set swapped {}
set refused {}
set hold_start {}
for {set pass 1} {$pass <= 12} {incr pass} {
  set paths [failing_paths $setup_margin]
  if {![llength $paths]} {
    break
  }
  set batch {}
  foreach path $paths {
    lassign $path slack endpoint stages
    set need [expr {$setup_margin - $slack}]
    set gain 0.0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      lassign $stage inst delay
      set name [$inst getName]
      if {[dict exists $swapped $name] || [dict exists $refused $name] || [dict exists $batch $name]
          || [fast_twin [$inst getMaster]] eq "" || [fixed_cell $inst]} {
        continue
      }
      dict set batch $name $inst
      set gain [expr {$gain + 0.2 * $delay}]
      if {$gain >= $need} {
        break
      }
    }
  }
  if {![dict size $batch]} {
    break
  }
  set hold_before {}
  dict for {name inst} $batch {
    dict set hold_before $name [hold_through $inst]
    dict set hold_start $name [dict get $hold_before $name]
    dict set swapped $name [$inst getMaster]
    $inst swapMaster [fast_twin [$inst getMaster]]
  }
  set undone 0
  dict for {name inst} $batch {
    set hold [hold_through $inst]
    if {$hold < $hold_floor && $hold < [dict get $hold_before $name] - 0.05} {
      $inst swapMaster [dict get $swapped $name]
      dict unset swapped $name
      dict set refused $name 1
      incr undone
      puts [format "eco: swap of %s undone, hold %.1f ps at the fast corner" $name $hold]
    }
  }
  puts "eco: pass $pass, [llength $paths] paths under $setup_margin ps, [dict size $batch] cells swapped, $undone undone"
}

# swaps that later ones brought under the hold floor
dict for {name master} $swapped {
  set inst [$block findInst $name]
  set hold [hold_through $inst]
  if {$hold < $hold_floor && $hold < [dict get $hold_start $name] - 0.05} {
    $inst swapMaster $master
    dict unset swapped $name
    puts [format "eco: swap of %s undone at the end, hold %.1f ps at the fast corner" $name $hold]
  }
}
report_slacks "after [dict size $swapped] threshold-voltage swaps"

# sizing and buffers, where swaps were not enough
# The incremental global route follows the nets that they touch.
set resized {}
set added {}
if {!$swap_only && [llength [failing_paths $setup_margin]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -start_incremental

  # the next drive up in the same family and threshold voltage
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

  # A resize is kept only where its path gains, the slow corner's total
  # negative slack does not grow and hold holds. One cell a path and pass.
  for {set pass 1} {$pass <= 6} {incr pass} {
    set kept 0
    foreach path [failing_paths $setup_margin] {
      lassign $path slack endpoint stages
      set endpoint_pin [endpoint_object $endpoint]
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        set inst [lindex $stage 0]
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        set bigger [stronger $cell]
        if {$bigger eq "" || [dict exists $resized $name] || [fixed_cell $inst]} {
          continue
        }
        set path_slack [slack_through $endpoint_pin max slow]
        set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
        set sta_inst [sta::find_instance $name]
        replace_cell $sta_inst [lindex [get_lib_cells */$bigger] 0]
        if {[slack_through $endpoint_pin max slow] > $path_slack + 0.5
            && [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] >= $tns
            && [hold_through $inst] >= $hold_floor} {
          dict set resized $name $cell
          incr kept
          puts "eco: $name $cell to $bigger"
          break
        }
        replace_cell $sta_inst [lindex [get_lib_cells */$cell] 0]
      }
    }
    if {!$kept} {
      break
    }
  }

  # A buffer goes only where a net on a failing path drives eight loads or
  # more from a cell that cannot grow. It takes the loads with room to spare
  # off the critical one, and is taken out again unless the path gains and
  # hold holds.
  set count 0
  foreach path [failing_paths $setup_margin] {
    lassign $path slack endpoint stages
    set endpoint_pin [endpoint_object $endpoint]
    foreach stage $stages {
      set inst [lindex $stage 0]
      if {[stronger [[$inst getMaster] getName]] ne "" || [fixed_cell $inst]} {
        continue
      }
      set driver [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      if {[llength $loads] < 8} {
        continue
      }
      set spare {}
      set x 0
      set y 0
      foreach load $loads {
        if {[slack_through $load max slow] > $slack + 2 * $setup_margin} {
          lappend spare $load
          lassign [[sta::sta_to_db_inst [$load instance]] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
        }
      }
      if {[llength $spare] < 2} {
        continue
      }
      incr count
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double($x) / [llength $spare] / $dbu}] [expr {double($y) / [llength $spare] / $dbu}]]
      set name eco850_r${round}_buffer$count
      set path_slack [slack_through $endpoint_pin max slow]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $spare -location $location \
        -buffer_name $name -net_name eco850_r${round}_net$count
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} {
        error "insert_buffer made no cell named $name"
      }
      if {[slack_through $endpoint_pin max slow] > $path_slack + 0.5 && [hold_through $buffer] >= $hold_floor} {
        dict set added $name 1
        puts "eco: $name takes [llength $spare] loads off [$inst getName]"
      } else {
        remove_buffers [get_cells $name]
      }
    }
  }
  report_slacks "after [dict size $resized] resized and [dict size $added] added cells"
}

# new places and routes, where a cell grew or was added
# Fill takes every free site, so it is taken out first. Only new and resized
# cells move.
if {[dict size $resized] || [dict size $added]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $resized $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  eco_hand_over $snapshot $resized "round $round"
} else {
  eco_finish $snapshot "round $round"
}
