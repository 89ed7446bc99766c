# register clock pins whose slew at the slow corner is over a limit leave
# their clock net for a copy of its buffer, placed among them and fed from
# the same net as the original, so that they keep their depth in the tree.
# A buffer added in series would delay them by a stage and widen the skew.
proc split_slow_clock_pins {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend nets [$iterm getNet] $iterm
  }
  set count 0
  dict for {net iterms} $nets {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "clock slew: [llength $iterms] slow pins on [$net getName], which no buffer drives, left as they are"
      continue
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set name [string map {. _ \\ {} [ {} ] {} \$ _} [$driver getName]]_split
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
    puts "clock slew: [llength $iterms] pins of [$net getName] moved to $name"
    incr count
  }
  return $count
}
