# Supply vias over pad cells that join their bus to TopMetal2 themselves.
#
# The pad-ring connections (flow/pad_connect.tcl, on the north and south
# edges) put a TopVia2 array onto a pad's vdd bus under their TopMetal2 wire.
# The kit's core-supply pad carries TopMetal2 of its vdd pin over that bus,
# 141.5 to 156.5 um from its outer edge, with its own TopVia2 cuts on a 2 um
# pitch beneath it. An array of ours there cuts beside the cell's cuts: the
# merged cuts are wider than 0.9 um (TV2.a) and closer than 1.06 um (TV2.b).
# Over such a pad the wire lands on the pad's own TopMetal2, which the cell's
# cuts already join to its bus, so the array is taken out here and the wire
# kept.
#
# A TopMetal1-to-TopMetal2 via of a supply net is taken out when TopMetal2 of
# a pin of the same net of a pad cell under it covers the whole via.

namespace eval pad_vias {}

# TopMetal2 boxes (dbu, die coordinates) of the pins of pad cell inst on net
proc pad_vias::pin_top2 {inst net} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$net getName]} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "TopMetal2"} continue
        set rect [$geometry getBox]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

proc pad_vias::drop_covered {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
      lappend pads $inst
    }
  }
  set dropped {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
        set vx0 [$box xMin]
        set vy0 [$box yMin]
        set vx1 [$box xMax]
        set vy1 [$box yMax]
        set covered 0
        foreach inst $pads {
          set bbox [$inst getBBox]
          if {[$bbox xMax] <= $vx0 || [$bbox xMin] >= $vx1 || [$bbox yMax] <= $vy0 || [$bbox yMin] >= $vy1} continue
          foreach pin [pin_top2 $inst $net] {
            lassign $pin px0 py0 px1 py1
            if {$px0 <= $vx0 && $py0 <= $vy0 && $px1 >= $vx1 && $py1 >= $vy1} {
              set covered 1
              lappend dropped [format "%s %s (%.2f %.2f %.2f %.2f)" $net_name [$inst getName] \
                [expr {$vx0 / double($dbu)}] [expr {$vy0 / double($dbu)}] [expr {$vx1 / double($dbu)}] \
                [expr {$vy1 / double($dbu)}]]
              break
            }
          }
          if {$covered} break
        }
        if {$covered} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  utl::info FLW 90 "Supply vias taken out over pads' own TopMetal2: [llength $dropped] ([join $dropped {; }])."
  return [llength $dropped]
}
