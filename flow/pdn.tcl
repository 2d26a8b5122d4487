# Power grid of the L-shaped core

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails and Metal5 both run east-west here, so the rails go straight
# up to TopMetal1. Metal5 carries the macro straps.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths [dict get $ring width] -spacings [dict get $ring spacing] \
  -core_offsets [dict get $ring offset] -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width [dict get $top1_strap width] \
  -pitch [dict get $top1_strap pitch] -offset [dict get $top1_strap offset] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width [dict get $top2_strap width] \
  -pitch [dict get $top2_strap pitch] -offset [dict get $top2_strap offset] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grids
# The macros' supply pins are upright Metal4 bars, VDD! low and VDDARRAY! high
# on each column, so the Metal5 straps must be dense enough to cross both.
define_pdn_grid -name ram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid ram_grid -layer Metal5 -width [dict get $macro_strap width] \
  -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset]
add_pdn_connect -grid ram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid ram_grid -layers {Metal5 TopMetal1}

pdngen

# The grid generator draws a rectangle. We take the straps, vias and ring
# corner out of the notch and close each ring along the notch edges, so that
# the ring follows the L.
set dbu_per_um [$block getDbUnitsPerMicron]
lassign [lmap value $notch {expr {round($value * $dbu_per_um)}}] notch_x0 notch_y0 notch_x1 notch_y1
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # this net's ring line: distance from the core edge and width
  set ring_line {}
  set corner_via NULL
  foreach box [$swire getWires] {
    if {[$box getWireShapeType] ne "RING"} continue
    if {[$box isVia]} {
      set corner_via $box
      continue
    }
    if {[$box getTechLayer] eq $top2 && [$box yMin] >= $notch_y1} {
      set ring_line [list [expr {([$box yMin] + [$box yMax]) / 2 - $notch_y1}] [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  lassign $ring_line offset width
  set half [expr {$width / 2}]
  set inner_x [expr {$notch_x0 + $offset}]
  set inner_y [expr {$notch_y0 + $offset}]

  # cut everything of this net that lies beyond the L ring line
  foreach box [$swire getWires] {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x1 <= $inner_x - $half || $y1 <= $inner_y - $half} continue
    if {[$box isVia]} {
      if {$x0 >= $inner_x - $half && $y0 >= $inner_y - $half} {
        odb::dbSBox_destroy $box
      }
      continue
    }
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
    odb::dbSBox_destroy $box
    if {$horizontal && $x0 < $inner_x - $half} {
      odb::dbSBox_create $swire $layer $x0 $y0 [expr {$inner_x + $half}] $y1 $shape
    } elseif {!$horizontal && $y0 < $inner_y - $half} {
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 [expr {$inner_y + $half}] $shape
    }
  }

  # ring lines along the notch edges, TopMetal1 upright and TopMetal2 across
  odb::dbSBox_create $swire $top1 [expr {$inner_x - $half}] [expr {$inner_y - $half}] \
    [expr {$inner_x + $half}] [expr {$notch_y1 + $offset + $half}] RING
  odb::dbSBox_create $swire $top2 [expr {$inner_x - $half}] [expr {$inner_y - $half}] \
    [expr {$notch_x1 + $offset + $half}] [expr {$inner_y + $half}] RING
  set via [$corner_via getBlockVia]
  foreach {x y} [list $inner_x $inner_y $inner_x [expr {$notch_y1 + $offset}] [expr {$notch_x1 + $offset}] $inner_y] {
    odb::dbSBox_create $swire $via $x $y RING
  }
}

# A strap that runs inside the notch between its edge and the ring lines
# crosses the other net's ring line there. Straps of the ring lines' own
# layer in that band stop at the notch edge, and no other via stays inside.
set band_top [expr {$notch_y0 + round(40.0 * $dbu_per_um)}]
set band_right [expr {$notch_x0 + round(40.0 * $dbu_per_um)}]

foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box getWireShapeType] eq "RING"} continue
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$box isVia]} {
      if {$x0 >= $notch_x0 && $y0 >= $notch_y0} {
        odb::dbSBox_destroy $box
      }
      continue
    }
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    if {$layer eq $top2 && $y0 >= $notch_y0 && $y1 <= $band_top && $x1 > $notch_x0} {
      odb::dbSBox_destroy $box
      if {$x0 < $notch_x0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $notch_x0 $y1 $shape
      }
    } elseif {$layer eq $top1 && $x0 >= $notch_x0 && $x1 <= $band_right && $y1 > $notch_y0} {
      odb::dbSBox_destroy $box
      if {$y0 < $notch_y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $notch_y0 $shape
      }
    }
  }
}

# The grid generator joins the ring to the pad ring's supply buses on the west
# and east edges only; the north and south edges get connections of our own.
source flow/pad_connect.tcl
pad_connect::connect $pads_south $pads_north
