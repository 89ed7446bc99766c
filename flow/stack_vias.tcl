# pdngen joins M5 to M8 with stacks of via arrays as tall as the M8 strap
# (1.2 um), and their M6 pads break the deck's 0.64 um limit on the width of
# M6 across its direction (M6.W.2). Each M5-M6 and M6-M7 array in such a
# stack is cut down to the rows that fit in 0.6 um, about its centre, and
# the M6 fill between them with it. The M7-M8 array is cut down as well,
# since its cuts rely on the M7 pad of the array below for their enclosure
# (V7.M7.EN.1).
proc shorten_stack_vias {block} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round(0.6 * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ![$via hasParams]} {
            continue
          }
          set params [$via getViaParams]
          set layers [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
          if {$layers ni {{M5 M6} {M6 M7} {M7 M8}} || [$box getDY] <= $limit} {
            continue
          }
          set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
          set rows [expr {($limit - [$params getYCutSize] - 2 * max([$params getYBottomEnclosure], [$params getYTopEnclosure])) / $pitch + 1}]
          set name [$via getName]_rows$rows
          set short [$block findVia $name]
          if {$short eq "NULL"} {
            set short [odb::dbVia_create $block $name]
            if {[$via getViaGenerateRule] ne "NULL"} {
              $short setViaGenerateRule [$via getViaGenerateRule]
            }
            $params setNumCutRows $rows
            $short setViaParams $params
          }
          lassign [$box getViaXY] x y
          set type [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $short $x $y $type
          incr count
        } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getDY] > $limit && [$box getDX] < [$box getDY]} {
          set middle [expr {([$box yMin] + [$box yMax]) / 2}]
          set x0 [$box xMin]
          set x1 [$box xMax]
          set type [$box getWireShapeType]
          set layer [$box getTechLayer]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $x0 [expr {$middle - $limit / 2}] $x1 [expr {$middle + $limit / 2}] $type
          incr count
        }
      }
    }
  }
  return $count
}
