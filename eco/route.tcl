# routines of the ECO scripts on a routed database: placement in fill, the
# hand-over of the nets that an ECO touched to the held route of eco/run.sh,
# and the final database, netlist and parasitics with the change table. The
# caller has opened the design (flow/open.tcl) and set block.

proc report_slacks {title} {
  puts "eco: $title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# each cell's master, place and orientation, and each signal net's pins
proc eco_snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

# the signal nets whose pins changed, or whose cells are new, moved or
# resized. A swap in place keeps its cell's pins.
proc eco_touched_nets {snapshot resized} {
  global block
  set before [dict get $snapshot cells]
  set connections [dict get $snapshot nets]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient
      if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && ![dict exists $resized $name]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      set name [$net getName]
      if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
      }
    }
  }
  return $touched
}

# places in fill
# A new cell takes the free sites nearest the cells that it drives, where it
# replaces fill, and no placed cell moves. The rest of a filler that it covers
# in part is filled again after the route. The fill is indexed by row at the
# first call.
proc eco_place_in_fill {inst} {
  global block
  upvar #0 eco_fill fill eco_rows rows eco_fill_removed removed
  if {![info exists fill]} {
    set fill {}
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] getType] eq "CORE_SPACER"} {
        lassign [$cell getLocation] x y
        dict lappend fill $y [list $x [expr {$x + [[$cell getMaster] getWidth]}] [$cell getName]]
      }
    }
    dict for {y list} $fill {
      dict set fill $y [lsort -integer -index 0 $list]
    }
    set rows {}
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      dict set rows $y [list [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
    }
    set removed {}
  }
  set xs {}
  set ys {}
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  if {$out eq "" || $out eq "NULL"} {
    error "[$inst getName] drives no net"
  }
  foreach iterm [$out getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [$load getPlacementStatus] in {PLACED LOCKED FIRM}} {
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] drives no placed cell"
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set width [[$inst getMaster] getWidth]

  # the nearest run of abutting fillers that the cell fits in
  set best ""
  dict for {row_y list} $fill {
    lassign [dict get $rows $row_y] orient site height
    set row_cost [expr {abs($row_y - $y)}]
    set run_start -1
    set run_end -1
    foreach piece [concat $list {{-1 -1 {}}}] {
      lassign $piece start end
      if {$start == $run_end} {
        set run_end $end
        continue
      }
      if {$run_end - $run_start >= $width} {
        set left [expr {min(max($x - $width / 2, $run_start), $run_end - $width)}]
        set left [expr {$run_start + ($left - $run_start) / $site * $site}]
        set cost [expr {$row_cost + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $left $orient]
        }
      }
      set run_start $start
      set run_end $end
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }
  lassign $best cost row_y left orient

  # the fillers under the cell go
  set kept {}
  foreach piece [dict get $fill $row_y] {
    lassign $piece start end name
    if {$end > $left && $start < $left + $width} {
      lappend removed $name
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $piece
    }
  }
  dict set fill $row_y $kept
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts [format "eco: %s at (%.3f, %.3f) %s, %.1f um from its loads' middle" [$inst getName] \
    [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}] $orient [expr {double($cost) / $dbu}]]
}

# the fillers taken out, for the frozen placement's exception
proc eco_fill_report {} {
  global build
  upvar #0 eco_fill_removed removed
  if {![info exists removed]} {
    set removed {}
  }
  set handle [open $build/fill_removed.txt w]
  puts $handle [join $removed \n]
  close $handle
  puts "eco: [llength $removed] fillers taken out"
}

# The touched nets lose their wires, and the incremental global route, which
# the caller started before its edits, ends. The detailed route then runs in
# sessions of their own (eco/run.sh): the database is handed over as a DEF
# with the guides, the touched nets' names, the LEFs it was built from and
# the snapshot with the ECO's title. Returns the touched nets' names.
proc eco_hand_over {snapshot resized title} {
  global build block platform
  set touched [eco_touched_nets $snapshot $resized]
  puts "eco: [dict size $touched] nets routed again"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  write_def $build/eco_edit.def
  write_guides $build/eco.guide
  set handle [open $build/touched.txt w]
  puts $handle [join [dict keys $touched] \n]
  close $handle

  # the LEFs, by the names that reading them gave the technology and the
  # libraries
  set db [ord::get_db]
  set lefs {}
  foreach name [concat [list [[$db getTech] getName]] [lmap lib [$db getLibs] {$lib getName}]] {
    set lef $platform/lef/$name.lef
    if {![file exists $lef]} {
      error "no LEF for $name in $platform/lef"
    }
    if {$lef ni $lefs} {
      lappend lefs $lef
    }
  }
  set handle [open $build/lefs.txt w]
  puts $handle [join $lefs \n]
  close $handle

  # the fill cells of the start, which the route's session fills with again
  set fillers {}
  dict for {name cell} [dict get $snapshot cells] {
    set master [lindex $cell 0]
    if {$master ni $fillers && [[$db findMaster $master] getType] eq "CORE_SPACER"} {
      lappend fillers $master
    }
  }
  if {![llength $fillers]} {
    error "the start has no fill"
  }
  set handle [open $build/fillers.txt w]
  puts $handle [join $fillers \n]
  close $handle

  set handle [open $build/snapshot.tcl w]
  puts $handle [list set snapshot $snapshot]
  puts $handle [list set eco_title $title]
  close $handle
  return [dict keys $touched]
}

# The database and the DEF are written before extraction, which drops the
# router's patches. Then the netlist, the parasitics read back for each
# corner, the reports, and the change table and counts against the start.
proc eco_finish {snapshot title} {
  global build block platform
  write_db $build/6_final.odb
  write_def $build/6_final.def

  # netlist without taps, endcaps and fill
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $build/6_final.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
  }
  report_slacks "end of $title"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1

  # what changed, against the start
  set before [dict get $snapshot cells]
  set changes [open $build/changes.tsv w]
  puts $changes "instance\tchange\tfrom\tto"
  set counts {swapped 0 resized 0 added 0 moved 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $physical $master]} {
      continue
    }
    if {![dict exists $before $name]} {
      dict incr counts added
      puts $changes "$name\tadded\t\t$master"
      continue
    }
    lassign [dict get $before $name] old_master location orient
    if {$old_master ne $master} {
      regsub {_ASAP7_75t_S?L$} $old_master {} old_function
      regsub {_ASAP7_75t_S?L$} $master {} function
      set kind [expr {$old_function eq $function ? "swapped" : "resized"}]
      dict incr counts $kind
      puts $changes "$name\t$kind\t$old_master\t$master"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict incr counts moved
      puts $changes "$name\tmoved\t$location $orient\t[$inst getLocation] [$inst getOrient]"
    }
  }
  close $changes

  set report [open $build/counts.rpt w]
  puts $report "$title from $::env(ECO_START)"
  dict for {kind count} $counts {
    puts $report "cells $kind $count"
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $report
  puts "eco: [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]"
}
