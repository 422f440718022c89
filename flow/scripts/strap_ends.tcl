# M7 strap ends over a V7 array
#
# pdngen ends an M7 strap at the edge of the M8 strap that it meets last, so the last V7 cut there has 4 nm of
# M7 beyond it, where the rules want 11 nm on two opposite sides (V7.M7.EN.1). Those ends are lengthened by
# 40 nm past the via along their own track, which is a free track.
proc lengthen_strap_ends {} {
  set m7 [$::tech findLayer M7]
  set reach 40
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      set straps {}
      set vias {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "M7"} {
            lappend vias $box
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend straps $box
        }
      }
      foreach strap $straps {
        set bottom [$strap yMin]
        set top [$strap yMax]
        foreach via $vias {
          if {[$via xMax] < [$strap xMin] || [$via xMin] > [$strap xMax]} continue
          if {[$via yMin] <= $bottom + 11 && [$via yMax] > $bottom} {
            set bottom [expr {min($bottom, [$via yMin] - $reach)}]
          }
          if {[$via yMax] >= $top - 11 && [$via yMin] < $top} {
            set top [expr {max($top, [$via yMax] + $reach)}]
          }
        }
        if {$bottom == [$strap yMin] && $top == [$strap yMax]} continue
        odb::dbSBox_create $swire $m7 [$strap xMin] $bottom [$strap xMax] $top [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        incr count
      }
    }
  }
  return $count
}
