# register clock pins off the leaves of the tree
# The tree builder hangs a few registers on upper nets of the tree, where
# they come a stage or two ahead of the leaves, or late behind a long wire.
# Each moves to the nearest leaf net below that net, or below the nets above
# it up to a clock gate or the port, if that leaf's buffer is within 25 um.
# Registers still without a leaf near them, and registers on a leaf net
# whose slew at the slow corner is over a limit, go to a copy of a leaf
# buffer placed among them and fed from the same net as the original, so
# that they keep a leaf's depth in the tree. A buffer added in series would
# delay them by a stage.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the buffers that a clock net drives, leaving out the tree builder's dummy
# loads, whose outputs are open
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

proc drives_buffers {net} {
  expr {[llength [tree_buffers $net]] > 0}
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

# leaf nets below a clock net, through buffers
proc leaves_below {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    if {![drives_buffers $net]} {
      set driver [clock_driver $net]
      if {$driver ne "" && ![string match delaybuf* [$driver getName]] && [clocks_registers $net]} {
        lappend leaves $net
      }
      continue
    }
    foreach inst [tree_buffers $net] {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $leaves
}

# the leaf net whose buffer is nearest a point, below a net of the tree or,
# where none is within 25 um, below the nets above it, up to a clock gate or
# the port, as a list of the net and the distance in database units
proc nearest_leaf {net x y reach} {
  while {1} {
    set nearest ""
    set nearest_distance 0
    foreach leaf [leaves_below $net] {
      lassign [[clock_driver $leaf] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set driver [clock_driver $net]
    if {($nearest ne "" && $nearest_distance <= $reach) || [llength [$net getBTerms]]
        || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $nearest $nearest_distance]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc copy_leaf_buffer {block leaf iterms} {
  set driver [clock_driver $leaf]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set name [string map {. _ \\ {} [ {} ] {} \$ _} [$driver getName]]_split
  while {[$block findInst $name] ne "NULL"} {
    append name _
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $copy setPlacementStatus PLACED
  puts "clock slew: [llength $iterms] pins of [$leaf getName] moved to $name"
}

proc split_slow_clock_pins {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set copies {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[string match ICG* [[$inst getMaster] getName]] || $net eq "NULL"} {
      continue
    }
    if {[drives_buffers $net]} {
      lassign [$inst getLocation] x y
      lassign [nearest_leaf $net $x $y [expr {25 * $dbu}]] nearest distance
      if {$nearest eq ""} {
        error "no leaf net for [$inst getName] on [$net getName]"
      }
      if {$distance > 25 * $dbu} {
        dict lappend copies $nearest $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $nearest
      puts [format "clock slew: %s moved from %s to %s, %.1f um from its buffer" \
        [$inst getName] [$net getName] [$nearest getName] [expr {double($distance) / $dbu}]]
      incr count
    } elseif {[get_property $pin slew_max] > $limit} {
      dict lappend copies $net $iterm
    }
  }
  dict for {leaf iterms} $copies {
    copy_leaf_buffer $block $leaf $iterms
    incr count [llength $iterms]
  }
  return $count
}
