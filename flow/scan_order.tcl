# vclk scan chains in clock order
# Stitched by location at placement, a chain changes leaf buffer at most of
# its links, and the skew between leaves cost some 7,900 hold cells on the
# shift paths in run 005. Each chain keeps its flip-flops, which are now
# visited leaf by leaf from the latest clock arrival to the earliest, the
# nearest leaf first among those within a window of the latest left. A link
# then captures no later than it launches, by more than the window.

# the flip-flops of a chain in their order, followed from its scan_in buffer
# through whatever buffers repair put on the way
proc chain_flops {block chain} {
  set flops {}
  set net [$block findNet "scan_in_$chain"]
  set limit [llength [$block getInsts]]
  while {[llength $flops] <= $limit} {
    set next ""
    set nets [list $net]
    while {[llength $nets] && $next eq ""} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          set next $inst
          break
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  error "scan chain $chain does not end"
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# flip-flops of one leaf, each next the nearest to the last
proc nearest_walk {insts start} {
  set order {}
  set position $start
  while {[llength $insts]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $insts]} {incr index} {
      set step [distance $position [[lindex $insts $index] getLocation]]
      if {$best_distance < 0 || $step < $best_distance} {
        set best $index
        set best_distance $step
      }
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set position [$inst getLocation]
    set insts [lreplace $insts $best $best]
  }
  return $order
}

proc clock_order {flops arrivals start window} {
  set members {}
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaves {}
  dict for {leaf insts} $members {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [dict get $arrivals [$inst getName]]}]
    }
    lappend leaves [list $leaf [expr {$sum / [llength $insts]}] $insts]
  }
  set leaves [lsort -real -decreasing -index 1 $leaves]
  set order {}
  set position $start
  while {[llength $leaves]} {
    set latest [lindex $leaves 0 1]
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $leaves] && [lindex $leaves $index 1] >= $latest - $window} {incr index} {
      foreach inst [lindex $leaves $index 2] {
        set step [distance $position [$inst getLocation]]
        if {$best_distance < 0 || $step < $best_distance} {
          set best $index
          set best_distance $step
        }
      }
    }
    set walk [nearest_walk [lindex $leaves $best 2] $position]
    lappend order {*}$walk
    set position [[lindex $walk end] getLocation]
    set leaves [lreplace $leaves $best $best]
  }
  return $order
}

proc restitch {block chain order} {
  set previous [$block findNet "scan_in_$chain"]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      $input disconnect
      $input connect $previous
    }
  }
}

# buffers left without loads, such as repair's on the old scan links
proc remove_idle_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

set arrivals {}
dict for {pin time} [sink_times] {
  dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $time
}
for {set chain 0} {$chain < $vclk_chains} {incr chain} {
  set flops [chain_flops $block $chain]
  set start [[$block findInst "scan_in_buffer_$chain"] getLocation]
  set order [clock_order $flops $arrivals $start 2.0]
  set before [llength [lsort -unique [lmap inst $flops {[[$inst findITerm CLK] getNet] getName}]]]
  restitch $block $chain $order
  set after [chain_flops $block $chain]
  if {[llength $after] != [llength $flops]} {
    error "scan chain $chain has [llength $after] flip-flops after the new order, against [llength $flops]"
  }
  set changes 0
  for {set index 1} {$index < [llength $after]} {incr index} {
    if {[[[lindex $after $index] findITerm CLK] getNet] ne [[[lindex $after [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  puts "scan: chain $chain, [llength $after] flip-flops on $before leaves, $changes leaf changes"
}
puts "scan: [remove_idle_buffers $block] idle buffers removed"
