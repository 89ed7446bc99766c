# openroad takes no arguments after a script, so the databases come from
# the environment
if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
  error "usage: DATABASE=X.odb \[BEFORE=Y.odb\] openroad -exit -no_init scripts/hold_buffers.tcl"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells of the earlier database, which are left out
set earlier {}
if {[info exists ::env(BEFORE)]} {
  if {![file isfile $::env(BEFORE)]} {
    error "$::env(BEFORE) does not exist"
  }
  set before [odb::dbDatabase_create]
  odb::read_db $before $::env(BEFORE)
  foreach inst [[[$before getChip] getBlock] getInsts] {
    dict set earlier [$inst getName] 1
  }
  odb::dbDatabase_destroy $before
}

# the kind of a cell from its master: stage (buffer, delay cell or
# inverter), flop, gate (clock gate), logic or macro
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob [$master getName] {
    BUF* - HB* - INV* - CKINV* { return stage }
    SDFH* - DFFHQN* - DFFASRHQN* { return flop }
    ICG* { return gate }
    TIE* { return tie }
  }
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {$outputs eq "Y"} {
    return logic
  }
  error "no kind known for [$inst getName] ([$master getName])"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# the timing endpoints below a net, each as a list of the pin's name, its
# class and whether logic lies between
proc endpoints {net} {
  set found {}
  set visited {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net logic]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list [$port getName] port $logic]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]/$pin
      switch [kind $inst] {
        stage - logic {
          set next [[output_of $inst] getNet]
          if {$next eq "NULL"} {
            error "$name drives no net"
          }
          lappend queue $next [expr {$logic || [kind $inst] eq "logic"}]
        }
        macro {
          lappend found [list $name macro $logic]
        }
        flop {
          switch -glob $pin {
            SI { lappend found [list $name scan $logic] }
            D { lappend found [list $name data $logic] }
            SE - SETN - RESETN { lappend found [list $name other $logic] }
            default { error "hold path ends on $name" }
          }
        }
        gate {
          if {$pin ni {ENA SE}} {
            error "hold path ends on $name"
          }
          lappend found [list $name other $logic]
        }
        default {
          error "hold path ends on $name"
        }
      }
    }
  }
  return $found
}

# what launches into a net, back through buffers, delay cells and
# inverters: flop, port, macro, logic or tie
proc source_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    set kind [kind $driver]
    if {$kind ne "stage"} {
      return $kind
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "[$driver getName] has no input net"
    }
    set net [$input getNet]
  }
}

# half the perimeter of a net's pins, in um
proc length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach port [$net getBTerms] {
    lassign [$port getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  global dbu
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $dbu}]
}

# class titles in the table's order
set classes {
  scan "scan input (SI)"
  flop "D from a flop, no logic"
  logic "D through logic"
  entry "D from a port or macro, no logic"
  macro "macro input"
  port "output port"
  other "SE, clock gate enable, set, reset"
}

# cells, area and output wire by class. A cell that serves endpoints of
# more than one class is counted under their combination.
set table {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] || [dict exists $earlier $name]} {
    continue
  }
  set master [$inst getMaster]
  if {![string match HB* [$master getName]] && ![string match BUF* [$master getName]]} {
    error "$name is a [$master getName], neither buffer nor delay cell"
  }
  incr count
  set net [[output_of $inst] getNet]
  set found [endpoints $net]
  if {![llength $found]} {
    error "$name serves no endpoint"
  }
  set served {}
  set launch ""
  foreach endpoint $found {
    lassign $endpoint pin class logic
    if {$class eq "data"} {
      if {$launch eq ""} {
        set launch [source_of [[$inst findITerm A] getNet]]
      }
      if {$logic || $launch eq "logic"} {
        set class logic
      } elseif {$launch eq "flop"} {
        set class flop
      } elseif {$launch in {port macro}} {
        set class entry
      } else {
        error "$name serves $pin, launched from a $launch"
      }
    }
    dict set served $class 1
  }
  set key {}
  foreach class [dict keys $classes] {
    if {[dict exists $served $class]} {
      lappend key $class
    }
  }
  if {![dict exists $table $key]} {
    dict set table $key [list 0 0.0 0.0]
  }
  lassign [dict get $table $key] cells area wire
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set wire [expr {$wire + [length $net]}]
  dict set table $key [list $cells $area $wire]
}
if {!$count} {
  error "no hold repair cells in $::env(DATABASE)"
}

# single classes first, then combinations by count
set rows {}
foreach class [dict keys $classes] {
  if {![dict exists $table $class]} {
    dict set table $class [list 0 0.0 0.0]
  }
  lappend rows $class
}
set combinations {}
dict for {key figures} $table {
  if {[llength $key] > 1} {
    lappend combinations [list $key [lindex $figures 0]]
  }
}
foreach combination [lsort -integer -decreasing -index 1 $combinations] {
  lappend rows [lindex $combination 0]
}
puts [format "%-58s %6s %9s %10s" class cells "area um2" "HPWL um"]
set total_area 0.0
set total_wire 0.0
foreach key $rows {
  set titles {}
  foreach class $key {
    lappend titles [dict get $classes $class]
  }
  lassign [dict get $table $key] cells area wire
  puts [format "%-58s %6d %9.2f %10.1f" [join $titles " + "] $cells $area $wire]
  set total_area [expr {$total_area + $area}]
  set total_wire [expr {$total_wire + $wire}]
}
puts [format "%-58s %6d %9.2f %10.1f" total $count $total_area $total_wire]
puts "HPWL is the half perimeter of the pins of each cell's output net"
