# Counter clear on write as a functional ECO on a routed
# database. ECO_START names the final database, with its SPEF beside it. The
# clear of each status counter joins its reset term: the counter's reset-side
# pins move from the synchronized reset to one new gate, which the register
# write decode also drives.
source eco/open.tcl
report_slacks "start of the counter clear"
set snapshot [eco_snapshot]

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

# the one cell, or the one register, whose name matches
proc find_one {pattern {registers_only 0}} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && (!$registers_only || [is_sequential $inst])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern, where one was expected"
  }
  return [lindex $found 0]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set iterm
  }
}

# the vclk domain's synchronized reset
# From the reset synchronizer's last flop through buffers and inverters. Each
# net carries its polarity: 1 where it is high out of reset.
set reset_flop [find_one {u_vclk_reset.rst_n$*} 1]
set reset_out [output_iterm $reset_flop]
set reset_nets [dict create [[$reset_out getNet] getName] [expr {[[$reset_out getMTerm] getName] eq "QN" ? 0 : 1}]]
set queue [list [$reset_out getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set polarity [dict get $reset_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    set out [[output_iterm $inst] getNet]
    if {$out ne "NULL" && ![dict exists $reset_nets [$out getName]]} {
      dict set reset_nets [$out getName] [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]
      lappend queue $out
    }
  }
}
set reset_cells {}
dict for {name polarity} $reset_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set reset_cells [[$driver getInst] getName] 1
  }
}
puts "eco: the synchronized reset spans [dict size $reset_nets] nets"

# each counter's reset-side pins
# The counter's own cone is the logic whose every load is a flop of the count,
# the clock gate's enable or another cell of the cone. Its inputs on the
# synchronized reset are the pins that the clear joins.
proc counter_reset_pins {counter} {
  global block reset_nets reset_cells
  set gate [find_one "u_registers.u_${counter}.u_count_gate.u_icg"]
  set sinks [list [$gate findITerm ENA]]
  foreach inst [$block getInsts] {
    if {[string match "u_registers.u_${counter}.count\\\\\\\[*" [$inst getName]]} {
      lappend sinks [$inst findITerm D]
    }
  }
  if {[llength $sinks] != 33} {
    error "u_$counter has [expr {[llength $sinks] - 1}] count flops, where 32 were expected"
  }
  set ends {}
  foreach iterm $sinks {
    dict set ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }

  # cells join the cone while every load of theirs is in it, working back
  # from the sinks until nothing more joins
  set cone {}
  set changed 1
  while {$changed} {
    set changed 0
    set candidates {}
    foreach iterm $sinks {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set candidates [[$driver getInst] getName] [$driver getInst]
      }
    }
    dict for {name inst} $cone {
      foreach iterm [input_iterms $inst] {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          dict set candidates [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    dict for {name inst} $candidates {
      if {[dict exists $cone $name] || [dict exists $reset_cells $name] || [is_sequential $inst]} {
        continue
      }
      set own 1
      foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {![dict exists $ends "[$load getName]/[[$iterm getMTerm] getName]"] && ![dict exists $cone [$load getName]]} {
          set own 0
          break
        }
      }
      if {$own} {
        dict set cone $name $inst
        set changed 1
      }
    }
  }

  set pins {}
  dict for {name inst} $cone {
    foreach iterm [input_iterms $inst] {
      set net [[$iterm getNet] getName]
      if {[dict exists $reset_nets $net]} {
        lappend pins [list $iterm [dict get $reset_nets $net]]
      }
    }
  }
  foreach iterm $sinks {
    if {[dict exists $reset_nets [[$iterm getNet] getName]]} {
      error "[[$iterm getInst] getName] takes the reset straight, with no gate of its own"
    }
  }
  puts "eco: u_$counter has [dict size $cone] cells of its own and [llength $pins] reset-side pins"
  if {![llength $pins]} {
    error "u_$counter has no reset-side pin of its own"
  }
  return [list $gate $sinks $pins]
}

# the incremental global route follows the nets that the edits touch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# new cells
proc new_cell {master name} {
  global block db
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  return $inst
}
# A net may not share a cell's name: the SPEF's node 'name:N' would then be
# read as pin N of that cell.
proc new_net {name} {
  global block
  if {[$block findInst $name] ne "NULL"} {
    error "the net $name would share a cell's name"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "could not create the net $name"
  }
  return $net
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# A register-port flop's output as a literal: the net that is high when the
# flop holds value. SDFH gives QN alone, so most literals take it straight and
# the others an inverter of their own.
set literals {}
proc literal {pattern value} {
  global literals
  set key "$pattern $value"
  if {[dict exists $literals $key]} {
    return [dict get $literals $key]
  }
  set flop [find_one $pattern 1]
  set out [output_iterm $flop]
  set inverted [expr {[[$out getMTerm] getName] eq "QN"}]
  if {$inverted != $value} {
    set net [$out getNet]
  } else {
    regsub -all {[^A-Za-z0-9]+} [lindex [split [$flop getName] {$}] 0] _ base
    set inverter [new_cell INVx1_ASAP7_75t_L clear_${base}_inverter]
    set net [new_net clear_${base}_${value}]
    connect $inverter A [$out getNet]
    connect $inverter Y $net
  }
  dict set literals $key $net
  return $net
}
proc address_bit {bit value} {
  literal "u_register_port.hold_addr\\\\\\\[$bit\\\\\\\]\$*" $value
}

# the write strobe of an address from 0x00 to 0x07
# The access net is the read gate's enable, which is high for one cycle per
# access and low in reset.
set access [[[find_one u_registers.u_read_gate.u_icg] findITerm ENA] getNet]
set high_zero [new_net clear_address_high_zero]
set cell [new_cell AND5x1_ASAP7_75t_L clear_address_high]
foreach pin {A B C D E} bit {3 4 5 6 7} {
  connect $cell $pin [address_bit $bit 0]
}
connect $cell Y $high_zero
set write_n [new_net clear_write_n]
set write_cell [new_cell NAND3x1_ASAP7_75t_L clear_write]
connect $write_cell A $access
connect $write_cell B [literal {u_register_port.hold_we$*} 1]
connect $write_cell C $high_zero
connect $write_cell Y $write_n

# one decode and one reset gate per counter
set reset_gates {}
set decodes {}
foreach {counter address} {lines_fetched 2 loads_completed 3 vrf_writes 4 head_wait_cycles 5} {
  lassign [counter_reset_pins $counter] gate sinks pins

  # the clear is low unless the write is to this address
  set clear_n [new_net clear_${counter}_n]
  set decode [new_cell OR4x1_ASAP7_75t_L clear_${counter}_decode]
  connect $decode A $write_n
  foreach pin {B C D} bit {2 1 0} {
    connect $decode $pin [address_bit $bit [expr {1 - (($address >> $bit) & 1)}]]
  }
  connect $decode Y $clear_n

  # the reset polarity that the counter's pins already take, from the net
  # with most of them
  set reset_by_net {}
  foreach pin $pins {
    dict lappend reset_by_net [[[lindex $pin 0] getNet] getName] [lindex $pin 1]
  }
  set reset_net ""
  set most 0
  dict for {name list} $reset_by_net {
    if {[lindex $list 0] == 1 && [llength $list] > $most} {
      set reset_net $name
      set most [llength $list]
    }
  }
  if {$reset_net eq ""} {
    set reset_net [[$reset_out getNet] getName]
    dict for {name polarity} $reset_nets {
      if {$polarity == 1} {
        set reset_net $name
        break
      }
    }
  }

  # reset or clear: low for pins that take the reset high out of reset, and
  # high for those that take it low
  set zero {}
  foreach pin $pins {
    lassign $pin iterm polarity
    if {![dict exists $zero $polarity]} {
      set suffix [expr {$polarity ? "zero_n" : "zero"}]
      set master [expr {$polarity ? "AND2x4_ASAP7_75t_L" : "NAND2x2_ASAP7_75t_L"}]
      set cell [new_cell $master clear_${counter}_$suffix]
      set net [new_net clear_${counter}_[expr {$polarity ? "reset_n" : "reset"}]]
      connect $cell A [$block findNet $reset_net]
      connect $cell B $clear_n
      connect $cell Y $net
      dict set zero $polarity $net
      lappend reset_gates $cell
    }
    $iterm disconnect
    $iterm connect [dict get $zero $polarity]
  }
  lappend decodes $decode

  # a reset net that lost every load would be left driven and unread
  dict for {name list} $reset_by_net {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      error "the reset net $name has no load left"
    }
  }
  puts "eco: u_$counter, [llength $pins] pins moved to the reset or clear of address $address"
}

# loads before drivers, so that each cell goes beside cells already placed
set inverters {}
dict for {key net} $literals {
  set driver [$net getFirstOutput]
  if {[string match clear_* [[$driver getInst] getName]]} {
    lappend inverters [$driver getInst]
  }
}
foreach inst [concat $reset_gates $decodes [list $write_cell [$block findInst clear_address_high]] $inverters] {
  eco_place_in_fill $inst
}
eco_fill_report
global_connect
check_placement -verbose
report_slacks "after the edits, new nets estimated"

eco_hand_over $snapshot {} "counter clear"
