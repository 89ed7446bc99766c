set input $::env(BUILD_DIR)/3_2_placed.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires estimated on M6 across and M5 up
set_wire_rc -clock -layers {M5 M6}

# macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers, so their clock pins leave the net while it runs and
# are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict lappend macro_clocks $inst $iterm
    $iterm disconnect
  }
}

# tree from the vclk pin in SLVT buffers. The LVT buffers are barred while
# it is built, or the repair of its long root wire takes one of them. The
# default clusters of 50 um left leaf wires of up to 40 ps at the slow
# corner, and the H-tree's longer branches get repeaters every 30 um.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set data_buffers [get_lib_cells */BUF*_ASAP7_75t_L]
unset_dont_use $clock_buffers
set_dont_use $data_buffers
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 25 \
  -distance_between_buffers 30 \
  -repair_clock_nets
detailed_placement

# timing on the built tree, with the port budgets read again from it
set ::clock_tree_built 1
read_sdc constraints/vlu.sdc
estimate_parasitics -placement

# the nets of a clock tree below a net, through buffers but not through
# clock gates
proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# the sinks below a clock net, through clock buffers and clock gates, as
# the keys of a dictionary
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* [$master getName]] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK" || ([$master isBlock] && $pin in {rclk wclk})} {
        dict set sinks [get_pins [$inst getName]/$pin] 1
      }
    }
  }
  return $sinks
}

# the rising vclk edge at a pin at the slow corner, midway between its early
# and late arrival, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ vclk \^} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# arrivals at every sink of vclk, as a dictionary sorted by time
proc sink_times {} {
  global block
  sta::worst_slack_cmd max
  set times {}
  foreach pin [dict keys [sinks_below [[$block findBTerm vclk] getNet]]] {
    dict set times $pin [arrival $pin]
  }
  return [lsort -real -stride 2 -index 1 $times]
}

# far clock pins
# A flip-flop hung on an upper net of the tree, 86 um from its buffer, read
# 76.5 ps at the typical corner on the extracted wires, where the limit is
# 60, and 93 ps on this estimate at the slow one. The four pins over 55 ps
# at the typical corner read 58 to 93 ps here, and the next one 44 ps.
# They move before the pads are judged, since they can be the latest sinks.
source flow/clock_slew.tcl
puts "clock tree: [split_slow_clock_pins $block 45.0] slow clock pins moved"
estimate_parasitics -placement

# delay pads
# The tree builder pads the register tree and the shallower gated branches
# with delay buffers to match its own estimate of the deepest gated branch,
# which ran 25 ps long at the slow corner. While the latest sink is later
# than the goal, the pad on its path whose removal leaves the earliest sink
# below it highest is taken out, as long as every sink stays within the
# window.
set latency_goal 330.0
set skew_window 60.0
set pads {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    dict set pads $inst [sinks_below [[$inst findITerm Y] getNet]]
  }
}
while {1} {
  set times [sink_times]
  lassign [lrange $times end-1 end] latest_pin latest
  puts [format "clock tree: registers from %.1f to %.1f ps at the slow corner" [lindex $times 1] $latest]
  if {$latest <= $latency_goal} {
    break
  }
  set best ""
  set best_floor 0
  dict for {pad below} $pads {
    if {![dict exists $below $latest_pin]} {
      continue
    }
    set step [expr {[arrival [get_pins [$pad getName]/Y]] - [arrival [get_pins [$pad getName]/A]]}]
    set others_latest 0
    set below_earliest 1e9
    set below_latest 0
    dict for {pin time} $times {
      if {[dict exists $below $pin]} {
        set below_earliest [expr {min($below_earliest, $time)}]
        set below_latest [expr {max($below_latest, $time)}]
      } else {
        set others_latest [expr {max($others_latest, $time)}]
      }
    }
    set floor [expr {$below_earliest - $step}]
    if {$floor >= max($others_latest, $below_latest - $step) - $skew_window && ($best eq "" || $floor > $best_floor)} {
      set best $pad
      set best_floor $floor
    }
  }
  if {$best eq ""} {
    break
  }
  puts "clock tree: [$best getName] removed"
  set input_net [[$best findITerm A] getNet]
  set output_net [[$best findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {$iterm ne [$best findITerm Y]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $best
  odb::dbNet_destroy $output_net
  dict unset pads $best
  estimate_parasitics -placement
}
set latest [lindex $times end]

# each macro gets a clock buffer of its own beside its clock pins. It is fed
# from the clock net within 60 um, with up to two pads in front, whose
# expected arrival comes nearest the middle of the window: the net's own
# arrival, 40 ps for that buffer into the two 25 fF pins, 0.5 ps for each um
# of wire to the net's driver and 25 ps for each pad, as measured at the slow
# corner. Hung on a leaf net directly, a macro slowed that leaf by 100 ps.
set target [expr {$latest - $skew_window / 2}]
set candidates {}
foreach net [tree_nets [[$block findBTerm vclk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $net $x $y [arrival [get_pins [[$iterm getInst] getName]/Y]]]
    }
  }
}
set pad_delay 25.0
dict for {macro iterms} $macro_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest ""
  set error 0
  foreach candidate $candidates {
    lassign $candidate net net_x net_y time
    set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$distance > 60} {
      continue
    }
    for {set count 0} {$count <= 2} {incr count} {
      set off [expr {abs($time + 40.0 + 0.5 * $distance + $count * $pad_delay - $target)}]
      if {$nearest eq "" || $off < $error} {
        set nearest $net
        set error $off
        set pad_count $count
      }
    }
  }
  if {$nearest eq ""} {
    error "no clock net within 60 um of [$macro getName]"
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $nearest
    lappend pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  }
  estimate_parasitics -placement
  set name [string map {. _ \\ {} [ {} ] {}} [$macro getName]]
  set location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins $pins -location $location \
    -buffer_name clkbuf_$name -net_name clknet_$name
  for {set count 0} {$count < $pad_count} {incr count} {
    foreach driver [[[lindex $iterms 0] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [[$driver getInst] getName]
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $buffer/A] -location $location \
      -buffer_name clkpad_${count}_$name -net_name clkpad_${count}_$name
  }
}
estimate_parasitics -placement
set times [sink_times]
puts [format "clock tree: macros hung, sinks from %.1f to %.1f ps" [lindex $times 1] [lindex $times end]]

set_dont_use $clock_buffers
unset_dont_use $data_buffers

source flow/scan_order.tcl
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
