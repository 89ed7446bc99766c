# chains are stitched by location once the cells are placed. Chains 0 to 7
# take the vclk flip-flops and chain 8 the cfgclk ones. SDFH has only QN, so
# every stage of a chain inverts.
set block [ord::get_db_block]

# the clock port that reaches a clock pin through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set net [[$driver findITerm CLK] getNet] }
      BUF* - INV* - CKINV* - HB* { set net [[$driver findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# orders flip-flops as a snake over columns of equal count, north in the
# first column and south in the next, so that a chain starts and ends at
# the south edge when the column count is even.
proc snake {flops columns} {
  set by_x [lsort -real -index 1 $flops]
  set size [expr {double([llength $by_x]) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {round($column * $size)}] [expr {round(($column + 1) * $size) - 1}]]
    if {$column % 2} {
      lappend order {*}[lsort -real -decreasing -index 2 $part]
    } else {
      lappend order {*}[lsort -real -index 2 $part]
    }
  }
  return $order
}

# connects one chain from its scan_in port to its scan_out port, each
# through a buffer at its pin. The scan_out port's driver in the netlist is
# a buffer of the tie-low cell, which then takes the last stage instead, or
# a new buffer is added.
proc stitch {chain flops} {
  global block
  set input [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$input getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$input getNet]
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set output [$port getNet]
  set driver ""
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $previous
    return
  }
  # the tie cell goes with its net, since a net left under the port's name
  # would be written to the netlist as a second driver of the port
  if {$driver ne ""} {
    $port disconnect
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
    set output [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $output
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# scan flip-flops by clock
set by_clock [dict create vclk {} cfgclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $by_clock $clock]} {
    error "scan flip-flop [$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list $inst $x $y]
}

# chains 0 to 7 over strips of equal count from west to east
set vclk_flops [lsort -real -index 1 [dict get $by_clock vclk]]
set size [expr {double([llength $vclk_flops]) / $vclk_chains}]
for {set chain 0} {$chain < $vclk_chains} {incr chain} {
  set strip [lrange $vclk_flops [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
  stitch $chain [snake $strip 4]
  puts "scan: chain $chain on vclk, [llength $strip] flip-flops"
}
stitch $vclk_chains [snake [dict get $by_clock cfgclk] 2]
puts "scan: chain $vclk_chains on cfgclk, [llength [dict get $by_clock cfgclk]] flip-flops"
