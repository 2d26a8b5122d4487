# Floorplan of revision B: die, pad ring, L-shaped core, macros with their own halos, grid and scan flops

source flow/b/settings.tcl
source flow/checks.tcl
source flow/b/checks.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $synth_netlist
link_design $design
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc align {value origin pitch up} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

# macros by unit
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_core\.(\w+)\.u_macro$} [$inst getName] -> unit]} {
    utl::error FLP 904 "Macro [$inst getName] belongs to no unit."
  }
  if {![dict exists $macro_halos $unit]} {
    utl::error FLP 905 "Macro [$inst getName] has no halos in the settings."
  }
  dict set macros $unit $inst
}
dict for {unit halos} $macro_halos {
  if {![dict exists $macros $unit]} {
    utl::error FLP 903 "Macro u_core.$unit.u_macro is not in the netlist."
  }
}

# cell area after scan
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    regexp {^u_core\.(\w+)\.u_macro$} [$inst getName] -> unit
    lassign [dict get $macro_halos $unit] pin back west east
    set width [expr {[um [$master getWidth]] + $west + $east}]
    set height [expr {[um [$master getHeight]] + $pin + $back}]
    set macro_area [expr {$macro_area + $width * $height}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
      set twin [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
      set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
  }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $place_growth)}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set core_site [$lib findSite $site]
  }
}
set row_height [um [$core_site getHeight]]
set site_width [um [$core_site getWidth]]

# core width from the bottom band
proc macro_width {unit} { return [um [[[dict get $::macros $unit] getMaster] getWidth]] }
proc macro_height {unit} { return [um [[[dict get $::macros $unit] getMaster] getHeight]] }
proc halo {unit side} { return [lindex [dict get $::macro_halos $unit] [lsearch {pin back west east} $side]] }
proc stack_height {units} {
  set height 0.0
  foreach unit $units {
    set height [expr {$height + [macro_height $unit] + [halo $unit pin] + [halo $unit back]}]
  }
  return $height
}
set core_width [expr {[halo u_fft_ram2 west] + [macro_width u_fft_ram2] + $west_gap + [macro_width u_fft_ram3] \
  + $east_gap + [macro_width u_ob_ram0] + [halo u_ob_ram0 east]}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

# core height from the utilization target
set notch_share [expr {$notch_width_share * $notch_height_share}]
set core_height [expr {($placed_area / $core_utilization + $macro_area) / ($core_width * (1.0 - $notch_share))}]
set cell_height $core_height

# The macro stacks and the pads east of the lower band set a floor: the west
# column of the upper band holds two macros and a channel, and the east column
# of the lower band holds three.
set upper_floor [expr {([stack_height {u_tc_ram u_tm_ram}] + 60.0) / $notch_height_share}]
set lower_floor [expr {([stack_height {u_ob_ram0 u_ob_ram1 u_ob_ram2}] + 120.0) / (1.0 - $notch_height_share)}]
set pad_pitch [expr {[um [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]] + 2.0}]
set ring_start [expr {$io_offset + $io_height}]
set core_start [expr {$io_offset + $io_height + $core_to_io}]
set pad_floor [expr {([llength $pads_east] * $pad_pitch + $ring_start - $core_start) / (1.0 - $notch_height_share)}]
set floor_height [expr {max($upper_floor, $lower_floor, $pad_floor)}]
if {$core_height < $floor_height} {
  utl::warn FLP 901 "Core height [format %.1f $core_height] um from the cell area is below the macro floor of [format %.1f $floor_height] um; the floor is used."
  set core_height $floor_height
}
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
puts [format "Floorplan: cells %.0f um2, scan %.0f um2, placed estimate %.0f um2, macros with halos %.0f um2" \
  $cell_area $scan_area $placed_area $macro_area]
puts [format "Floorplan: height %.1f um from the cells, floors %.1f um (upper stack), %.1f um (lower stack), %.1f um (east pads)" \
  $cell_height $upper_floor $lower_floor $pad_floor]

# die and core
set core_x0 [expr {ceil(($io_offset + $io_height + $core_to_io) / $site_width) * $site_width}]
set core_y0 [expr {ceil(($io_offset + $io_height + $core_to_io) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {2 * $core_x0 + $core_width}]
set die_height [expr {2 * $core_y0 + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" $die_width $die_height $core_width $core_height \
  [expr {round($core_height / $row_height)}]]

# notch, northeast
set notch_x [expr {$core_x0 + round((1.0 - $notch_width_share) * $core_width / $site_width) * $site_width}]
set notch_y [expr {$core_y0 + round((1.0 - $notch_height_share) * $core_height / $row_height) * $row_height}]
set notch [list $notch_x $notch_y $core_x1 $core_y1]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring
# The platform's corner cell names the pad site, so the corner rows get a site of their own.
make_fake_io_site -name $io_corner_site -width $io_height -height $io_height
make_io_sites -horizontal_site $io_site -vertical_site $io_site -corner_site $io_corner_site -offset $io_offset
set pad_spans [dict create \
  IO_SOUTH [list $ring_start [expr {$die_width - $ring_start}] $pads_south] \
  IO_WEST [list $ring_start [expr {$die_height - $ring_start}] $pads_west] \
  IO_NORTH [list $ring_start $notch_x $pads_north] \
  IO_EAST [list $ring_start $notch_y $pads_east]]
dict for {row span} $pad_spans {
  lassign $span first last names
  set pitch [expr {($last - $first) / [llength $names]}]
  set index 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLP 902 "Pad $name is not in the netlist."
    }
    set width [um [[$inst getMaster] getWidth]]
    set location [expr {round($first + ($index + 0.5) * $pitch - $width / 2.0)}]
    place_pad -row $row -location $location [string map {[ \\[ ] \\]} $name]
    incr index
  }
}
place_corners $io_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
set all_pads [string map {[ \\[ ] \\]} [concat $pads_south $pads_east $pads_north $pads_west]]
place_bondpad -bond $bond_pad -offset {5.0 -70.0} {*}$all_pads
# one terminal a port, on its bond pad, where the package connects
place_io_terminals IO_BOND_*/pad
remove_io_rows

# macros
# Each macro is placed by the rule of the unit that it serves: a column, an
# edge of a band that it keeps its halo from, and an orientation that turns
# its pins (on its south edge in R0) towards that unit's logic.
set west_x [expr {$core_x0 + [halo u_fft_ram2 west]}]
set middle_x [expr {$west_x + [macro_width u_fft_ram2] + $west_gap}]
set lower_height [expr {$notch_y - $core_y0}]
# The transform's lower macros stand on the core's bottom edge with their
# pins north, so that all of the lower band's free height lies between the
# two rows of transform macros, where their pins face. Release 1.0 raised them
# by 40% of that height, and the cells below them reached the rest only
# through the channels between the macro columns: in revision B's first
# placement the transform put its 256-bit vector register there, and global
# routing ran 8,257 tracks over capacity, 5,104 of them beside u_fft_ram2,
# u_fft_ram3 and u_ob_ram1 (run record b-overflow).
set fft_floor $core_y0
set out_floor [expr {$core_y0 + [stack_height u_ob_ram0] + ($lower_height - [stack_height {u_ob_ram0 u_ob_ram1 u_ob_ram2}]) / 2.0}]

# unit         column          vertical rule                    orientation
set macro_rules {
  u_tc_ram     west            {top $core_y1}                   R0
  u_tm_ram     west            {bottom $notch_y}                MX
  u_ci_ram0    notch_west      {top $core_y1}                   R0
  u_ci_ram1    notch_west      {bottom $notch_y}                MX
  u_fft_ram0   west            {top $notch_y}                   R0
  u_fft_ram1   middle          {top $notch_y}                   R0
  u_fft_ram2   west            {bottom $fft_floor}              MX
  u_fft_ram3   middle          {bottom $fft_floor}              MX
  u_ob_ram2    east            {top $notch_y}                   R0
  u_ob_ram1    east            {bottom $out_floor}              MX
  u_ob_ram0    east            {bottom $core_y0}                MX
}
set placed_units {}
foreach {unit column vertical orientation} $macro_rules {
  set inst [dict get $macros $unit]
  set width [macro_width $unit]
  set height [macro_height $unit]
  lassign [dict get $macro_halos $unit] pin back west east
  # halo boxes follow the orientation: pins south in R0, north in MX
  if {$orientation eq "R0"} {
    set below $pin
    set above $back
  } else {
    set below $back
    set above $pin
  }
  switch $column {
    west { set x [expr {$core_x0 + $west}] }
    middle { set x $middle_x }
    east { set x [expr {$core_x1 - $east - $width}] }
    notch_west { set x [expr {$notch_x - $east - $width}] }
  }
  lassign [subst $vertical] edge line
  if {$edge eq "top"} {
    set y [expr {$line - $above - $height}]
  } else {
    set y [expr {$line + $below}]
  }
  # rounded towards the anchor's inside, so the halo stays whole
  set x [align $x $core_x0 $site_width [expr {$column in {west middle}}]]
  set y [align $y $core_y0 $row_height [expr {$edge eq "bottom"}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set halo_sides $unit [list $west $below $east $above]
  lappend placed_units $unit
}
if {[llength $placed_units] != [dict size $macros]} {
  utl::error FLP 906 "[expr {[dict size $macros] - [llength $placed_units]}] macros have no placement rule."
}

# Channels between macro columns: where macros stand on both sides of a
# channel, global placement keeps cells out of it (soft blockages, which
# legalization and repair may still use). Packed with logic, these channels
# and their mouths overflowed in global routing and stretched the nets through
# them. The limit takes in every gap between the macro columns; a west gap
# left open to cells overflowed far more.
set channel_limit 200.0
set macro_boxes {}
dict for {unit inst} $macros {
  set box [$inst getBBox]
  lassign [dict get $halo_sides $unit] west below east above
  lappend macro_boxes [list [expr {[um [$box xMin]] - $west}] [expr {[um [$box yMin]] - $below}] \
    [expr {[um [$box xMax]] + $east}] [expr {[um [$box yMax]] + $above}]]
}
set channel_blockages 0
foreach left $macro_boxes {
  lassign $left lx0 ly0 lx1 ly1
  foreach right $macro_boxes {
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    if {$gap <= 0.0 || $gap > $channel_limit} continue
    set y0 [expr {max($ly0, $ry0)}]
    set y1 [expr {min($ly1, $ry1)}]
    if {$y1 <= $y0} continue
    set soft [odb::dbBlockage_create $block [dbu $lx1] [dbu $y0] [dbu $rx0] [dbu $y1]]
    $soft setSoft
    incr channel_blockages
  }
}
puts "Floorplan: $channel_blockages soft blockages over channels between macros"

# rows: none in the notch, none under macros and their halos
# Each halo has sides of its own, so the rows are cut here rather than by a
# uniform halo.
set row_min_sites 10
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [um [$box xMin]]
  set row_x1 [um [$box xMax]]
  set row_y0 [um [$box yMin]]
  set row_y1 [um [$box yMax]]
  if {$row_y1 > $notch_y + 1e-6} {
    set row_x1 [expr {min($row_x1, $notch_x)}]
  }
  set free [list [list $row_x0 $row_x1]]
  foreach halo_box $macro_boxes {
    lassign $halo_box hx0 hy0 hx1 hy1
    if {$hy1 <= $row_y0 + 1e-6 || $hy0 >= $row_y1 - 1e-6} continue
    set next {}
    foreach part $free {
      lassign $part p0 p1
      if {$hx1 <= $p0 || $hx0 >= $p1} {
        lappend next $part
        continue
      }
      if {$hx0 > $p0} {
        lappend next [list $p0 $hx0]
      }
      if {$hx1 < $p1} {
        lappend next [list $hx1 $p1]
      }
    }
    set free $next
  }
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  set index 0
  foreach part $free {
    lassign $part p0 p1
    set first [expr {ceil(($p0 - $core_x0) / $site_width - 1e-6)}]
    set last [expr {floor(($p1 - $core_x0) / $site_width + 1e-6)}]
    set sites [expr {int($last - $first)}]
    if {$sites < $row_min_sites} continue
    odb::dbRow_create $block ${name}_$index $row_site [dbu [expr {$core_x0 + $first * $site_width}]] $origin_y \
      $orient HORIZONTAL $sites [dbu $site_width]
    incr index
  }
}

# The notch keeps out cells and signal wires too.
odb::dbBlockage_create $block [dbu $notch_x] [dbu $notch_y] [dbu $core_x1] [dbu $core_y1]
set tech [ord::get_db_tech]
foreach layer $blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $notch_x] [dbu $notch_y] [dbu $core_x1] [dbu $core_y1]
}

# scan flops before the grid
source flow/scan.tcl
swap_scan_flops

source flow/pdn.tcl
source flow/b/pad_vias.tcl
pad_vias::drop_covered

# The grid generator reads an instance's halo sides sorted by size, which
# turns uneven halos, so each macro gets its halo only once the grid is drawn.
# The rows are already cut around the true halos.
dict for {unit inst} $macros {
  lassign [dict get $halo_sides $unit] west below east above
  odb::dbBox_create $inst [dbu $west] [dbu $below] [dbu $east] [dbu $above]
}

check_macros
check_supplies

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
puts [format "FLOORPLAN notch %.2f %.2f %.2f %.2f" {*}$notch]
