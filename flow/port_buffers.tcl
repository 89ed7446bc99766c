# every port that switches meets buffers, inverters or delay cells alone.
# A buffer is placed at the pin of each port that meets anything else. The
# clock ports start their trees with a buffer, tie cells drive the constant
# outputs, and a port with no cell yet (scan_in before stitching) is left to
# the stitch.
proc buffer_ports_at_pins {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {vclk cfgclk}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -regexp -not $masters {^(BUF|INV|HB)}]] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [string match TIE* [lindex $masters 0]]} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] portbuf_$name]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block portnet_$name]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    incr count
  }
  return $count
}
