# Supply connections between the core ring and the pad ring on the north and
# south edges.
#
# Every pad cell carries the pad ring's core supply buses across its width on
# TopMetal1: vdd 140 to 158 um and vss 160 to 178 um from its outer edge, with
# the core side at 180 um. The grid generator connects the ring to them on the
# west and east edges, where its connections run on TopMetal2 across the
# upright TopMetal1 ring lines. On the north and south edges the ring lines
# are TopMetal2 and the connections would have to be upright TopMetal1, which
# would cross the pads' vss bus, so none are made there. We draw them:
#   VDD (the outer ring line): TopMetal2 from the vdd bus to the ring line,
#     with a TopVia2 array onto the bus;
#   VSS (the inner ring line): TopMetal1 from the vss bus to the ring line,
#     under the VDD ring line, with a TopVia2 array onto the ring line.
# Each connection keeps 3 um from every other supply wire and via on its
# layer, of either net, so that it adds no via to one that the grid generator
# drew and leaves no narrow gap.

namespace eval pad_connect {
  variable width 30.0
  variable least_width 8.0
  variable clearance 3.0
}

# free parts of the interval lo..hi after taking out the given intervals
proc pad_connect::free_parts {lo hi taken} {
  set parts [list [list $lo $hi]]
  foreach interval $taken {
    lassign $interval t0 t1
    set next {}
    foreach part $parts {
      lassign $part p0 p1
      if {$t1 <= $p0 || $t0 >= $p1} {
        lappend next $part
        continue
      }
      if {$t0 > $p0} {
        lappend next [list $p0 $t0]
      }
      if {$t1 < $p1} {
        lappend next [list $t1 $p1]
      }
    }
    set parts $next
  }
  return $parts
}

# the widest free part of lo..hi, at most width wide and centred in that part
proc pad_connect::place_span {lo hi taken} {
  variable width
  variable least_width
  set best {}
  set best_size 0
  foreach part [free_parts $lo $hi $taken] {
    lassign $part p0 p1
    if {$p1 - $p0 > $best_size} {
      set best_size [expr {$p1 - $p0}]
      set best $part
    }
  }
  if {$best_size < $least_width} {
    return {}
  }
  lassign $best p0 p1
  set size [expr {min($width, $p1 - $p0)}]
  set mid [expr {($p0 + $p1) / 2.0}]
  return [list [expr {$mid - $size / 2.0}] [expr {$mid + $size / 2.0}]]
}

# x intervals (um, widened by the clearance) of both nets' wires and vias on
# a layer that come within the clearance of the band y0..y1; skip is the ring
# line that the connection ends on, which it may overlap
proc pad_connect::taken_x {layer y0 y1 {skip {}}} {
  variable clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taken {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[$layer getName] ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[$box getTechLayer] ne $layer} {
          continue
        }
        set bx0 [expr {[$box xMin] / double($dbu)}]
        set by0 [expr {[$box yMin] / double($dbu)}]
        set bx1 [expr {[$box xMax] / double($dbu)}]
        set by1 [expr {[$box yMax] / double($dbu)}]
        if {$skip ne "" && ![$box isVia] && $by0 == [lindex $skip 0] && $by1 == [lindex $skip 1] \
            && $bx0 == [lindex $skip 2] && $bx1 == [lindex $skip 3]} continue
        if {$by1 <= $y0 - $clearance || $by0 >= $y1 + $clearance} continue
        lappend taken [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]]
      }
    }
  }
  return $taken
}

# a TopVia2 array that fills w x h um
proc pad_connect::via {w h} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set name [format "pamlico_pad_via_%d_%d" [expr {round($w * $dbu)}] [expr {round($h * $dbu)}]]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set rule [$tech findViaGenerateRule viagen67]
  set cut 900
  set space 1060
  set least_enclosure 500
  set w_dbu [expr {round($w * $dbu)}]
  set h_dbu [expr {round($h * $dbu)}]
  set cols [expr {($w_dbu - 2 * $least_enclosure + $space) / ($cut + $space)}]
  set rows [expr {($h_dbu - 2 * $least_enclosure + $space) / ($cut + $space)}]
  set x_enclosure [expr {($w_dbu - $cols * $cut - ($cols - 1) * $space) / 2}]
  set y_enclosure [expr {($h_dbu - $rows * $cut - ($rows - 1) * $space) / 2}]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

# the horizontal TopMetal2 ring line of a net nearest the pad's side that
# overlaps x0..x1 by 10 um or more: {y0 y1 x0 x1}
proc pad_connect::ring_line {net x0 x1 south} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top2 [[[ord::get_db] getTech] findLayer TopMetal2]
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $top2} continue
      if {[$box xMax] - [$box xMin] <= [$box yMax] - [$box yMin]} continue
      set rx0 [expr {[$box xMin] / double($dbu)}]
      set rx1 [expr {[$box xMax] / double($dbu)}]
      if {$rx1 - 10.0 < $x0 || $rx0 + 10.0 > $x1} continue
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      # the line nearest the pads on this side
      if {$best eq "" || ($south && $y0 < [lindex $best 0]) || (!$south && $y0 > [lindex $best 0])} {
        set best [list $y0 $y1 $rx0 $rx1]
      }
    }
  }
  return $best
}

proc pad_connect::connect {pads_south pads_north} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set top1 [$tech findLayer TopMetal1]
  set top2 [$tech findLayer TopMetal2]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set vdd_wire [lindex [$vdd getSWires] 0]
  set vss_wire [lindex [$vss getSWires] 0]
  set made 0
  set skipped {}

  foreach {side names} [list south $pads_south north $pads_north] {
    set south [expr {$side eq "south"}]
    foreach name $names {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 60 "No pad instance $name."
      }
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set outer [expr {($south ? [$box yMin] : [$box yMax]) / double($dbu)}]
      set step [expr {$south ? 1.0 : -1.0}]
      # pad-local heights, counted from the outer edge
      set vdd_bus [lsort -real [list [expr {$outer + $step * 141.5}] [expr {$outer + $step * 156.5}]]]
      set vss_bus_edge [expr {$outer + $step * 160.0}]

      set vdd_ring [ring_line $vdd $x0 $x1 $south]
      set vss_ring [ring_line $vss $x0 $x1 $south]
      if {$vdd_ring eq "" || $vss_ring eq ""} {
        utl::error FLW 61 "No ring line beside pad $name."
      }

      # VDD on TopMetal2, from the bus to the far edge of its ring line
      set far [expr {$south ? [lindex $vdd_ring 1] : [lindex $vdd_ring 0]}]
      lassign [lsort -real [list [lindex $vdd_bus [expr {$south ? 0 : 1}]] $far]] y0 y1
      set lo [expr {max($x0, [lindex $vdd_ring 2]) + 2.0}]
      set hi [expr {min($x1, [lindex $vdd_ring 3]) - 2.0}]
      set span [place_span $lo $hi [taken_x $top2 $y0 $y1 $vdd_ring]]
      if {$span eq ""} {
        lappend skipped "$name VDD"
      } else {
        lassign $span c0 c1
        odb::dbSBox_create $vdd_wire $top2 [expr {round($c0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($c1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
        lassign $vdd_bus b0 b1
        set via [via [expr {$c1 - $c0}] [expr {$b1 - $b0}]]
        odb::dbSBox_create $vdd_wire $via [expr {round(($c0 + $c1) / 2.0 * $dbu)}] \
          [expr {round(($b0 + $b1) / 2.0 * $dbu)}] STRIPE
        incr made
      }

      # VSS on TopMetal1, from the bus to the far edge of its ring line
      set far [expr {$south ? [lindex $vss_ring 1] : [lindex $vss_ring 0]}]
      lassign [lsort -real [list $vss_bus_edge $far]] y0 y1
      set lo [expr {max($x0, [lindex $vss_ring 2]) + 2.0}]
      set hi [expr {min($x1, [lindex $vss_ring 3]) - 2.0}]
      set span [place_span $lo $hi [taken_x $top1 $y0 $y1]]
      if {$span eq ""} {
        lappend skipped "$name VSS"
      } else {
        lassign $span c0 c1
        odb::dbSBox_create $vss_wire $top1 [expr {round($c0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($c1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
        lassign $vss_ring r0 r1
        set via [via [expr {$c1 - $c0}] [expr {$r1 - $r0}]]
        odb::dbSBox_create $vss_wire $via [expr {round(($c0 + $c1) / 2.0 * $dbu)}] \
          [expr {round(($r0 + $r1) / 2.0 * $dbu)}] STRIPE
        incr made
      }
    }
  }
  utl::info FLW 62 "Pad ring connections on the north and south edges: $made drawn, [llength $skipped] left out ([join $skipped {, }])."
}
