set input $::env(BUILD_DIR)/2_2_macros.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# track offset and pitch of each pin layer, in um
array set track {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}

# places pins one after another along an edge from a start coordinate,
# alternating between two layers, each pin on a track of its own layer.
proc place_along {edge names layers start pitch} {
  global track die_width die_height
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign $track($layer) offset step
    set snapped [expr {$offset + $step * round(($position - $offset) / $step)}]
    switch $edge {
      north { set location [list $snapped [expr {$die_height - 0.096}]] }
      south { set location [list $snapped 0.096] }
      east { set location [list [expr {$die_width - 0.096}] $snapped] }
      west { set location [list 0.096 $snapped] }
    }
    if {$edge in {north south}} {
      set size {0.032 0.192}
    } else {
      set size {0.192 0.032}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
    incr index
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# north: VRF write ports in byte order, port 0 on the west half and port 1
# on the east half
foreach port {vrf0 vrf1} half {0 1} {
  set names {}
  for {set byte 0} {$byte < 64} {incr byte} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend names "${port}_wr_data\[$bit\]"
    }
    lappend names "${port}_wr_be\[$byte\]"
  }
  lappend names {*}[bits ${port}_wr_reg 5] ${port}_wr_valid
  set span [expr {$die_width / 2 - 4.0}]
  set pitch [expr {$span / [llength $names]}]
  set start [expr {$half * $die_width / 2 + 2.0 + $pitch / 2}]
  place_along north $names {M5 M7} $start $pitch
}

# east: line fill on the southern part, above the macro row, and the line
# request on the northern part
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set fill [concat [bits l1_fill_data 512] l1_fill_valid [bits l1_fill_tag 7] l1_fill_ready]
set request [concat l1_req_valid l1_req_ready [bits l1_req_tag 7] [bits l1_req_addr 48]]
set bottom [expr {$macro_top + 2.0}]
set pitch [expr {($die_height - 4.0 - $bottom) / ([llength $fill] + [llength $request] + 8)}]
place_along east $fill {M4 M6} $bottom $pitch
place_along east $request {M4 M6} [expr {$bottom + $pitch * ([llength $fill] + 8)}] $pitch

# west: register port low, near its synchronizers, load request and
# completion above it
set register_port [concat cfgclk cfgrst_n cfg_req cfg_we [bits cfg_addr 8] [bits cfg_wdata 32] cfg_ack [bits cfg_rdata 32]]
place_along west $register_port {M4 M6} 8.0 0.256
set issue [concat vi_req_valid vi_req_ready [bits vi_req_base 48] [bits vi_req_stride 32] [bits vi_req_nf 3] \
  [bits vi_req_eew 2] [bits vi_req_emul 2] [bits vi_req_vl 10] [bits vi_req_vd 5] vi_req_strided [bits vi_req_id 5] \
  vi_cpl_valid [bits vi_cpl_id 5] vi_cpl_err vi_credit]
place_along west $issue {M4 M6} [expr {$macro_top + 4.0}] 0.256

# south: the clock at the south-west corner with its reset, the scan enable
# and chain 8 beside them
place_along south {vclk vrst_n scan_en {scan_in[8]} {scan_out[8]}} {M5} 3.0 0.48

# chain k of the vclk chains covers the k-th of eight strips from west to
# east, so its pins go to the channel nearest the middle of that strip.
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend channels [expr {double([[$inst getBBox] xMin]) / $dbu - $macro_channel / 2}]
  }
}
set core [$block getCoreArea]
for {set chain 0} {$chain < $vclk_chains} {incr chain} {
  set middle [expr {([$core xMin] + ($chain + 0.5) * [$core dx] / $vclk_chains) / $dbu}]
  set nearest [lindex $channels 0]
  foreach channel $channels {
    if {abs($channel - $middle) < abs($nearest - $middle)} {
      set nearest $channel
    }
  }
  place_along south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {M5} [expr {$nearest - 0.5}] 1.0
}

# pin order by edge, west to east on the north and south edges and south to
# north on the east and west ones
set rows {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y == [$die yMax] - round(0.096 * $dbu)} {
    set edge north
    set position $x
  } elseif {$y == [$die yMin] + round(0.096 * $dbu)} {
    set edge south
    set position $x
  } elseif {$x == [$die xMax] - round(0.096 * $dbu)} {
    set edge east
    set position $y
  } else {
    set edge west
    set position $y
  }
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  lappend rows [list $edge $position [$bterm getName] [$layer getName] [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}
set order [open $build/pin_order.csv w]
puts $order "edge,index,pin,layer,x_um,y_um"
foreach edge {north east south west} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name layer x y
    puts $order "$edge,$index,$name,$layer,$x,$y"
    incr index
  }
}
close $order

write_db $build/2_3_pins.odb
