# Spare-cell groups for later metal-only fixes, laid into free sites around the signed-off cells

# one group: kind, master, count
set spare_group {
  inverter  sg13g2_inv_2     2
  buffer    sg13g2_buf_2     2
  nand      sg13g2_nand2_1   2
  nor       sg13g2_nor2_1    2
  and_or    sg13g2_a21oi_1   1
  or_and    sg13g2_o21ai_1   1
  mux       sg13g2_mux2_1    1
  flop      sg13g2_dfrbpq_1  2
}
# every spare input on a low tie
# RESET_B low holds each spare flop in reset, so its Q is a known 0 that never toggles.
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_loads 8

# spread over the logic
set spare_share 0.01
set spare_dense_units {u_mapper u_fft u_out_copy}
set spare_dense_weight 2.0
set spare_bin 100.0

proc place_spare_groups {report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($::spare_bin * $dbu)}]

  # masters of a group
  set group_area 0
  set group_inputs 0
  foreach {kind name count} $::spare_group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 70 "Spare master $name is not in the library."
    }
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        utl::error FLW 71 "Spare master $name is on the dont_use list."
      }
    }
    set pins($name) {}
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
        lappend pins($name) [$term getName]
      }
    }
    incr group_area [expr {$count * [$master getWidth] * [$master getHeight]}]
    incr group_inputs [expr {$count * [llength $pins($name)]}]
  }
  set tie_master [$db findMaster $::spare_tie]
  if {$tie_master eq "NULL"} {
    utl::error FLW 70 "Spare master $::spare_tie is not in the library."
  }
  set ties [expr {($group_inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  set tie_size [expr {($group_inputs + $ties - 1) / $ties}]
  incr group_area [expr {$ties * [$tie_master getWidth] * [$tie_master getHeight]}]

  # Logic cells carry their unit in the name only where synthesis kept one
  # (registers mostly), so each bin of the core gives its whole logic area to
  # the units named in it, in proportion to their named area there.
  set logic_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![$inst isPlaced]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr logic_area $area
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    incr bin_area($key) $area
    if {[regexp {^u_core\.(u_[^.]+)\.} [$inst getName] -> unit]} {
      incr named($key,$unit) $area
      incr named_total($key) $area
      if {![info exists anchor($key,$unit)]} {
        set anchor($key,$unit) [$inst getLocation]
      }
    }
  }
  foreach name [array names named] {
    lassign [split $name ,] column row unit
    set part [expr {double($bin_area($column,$row)) * $named($name) / $named_total($column,$row)}]
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $part : $part}]
    lappend unit_bins($unit) [list $column $row $part]
  }

  # groups by unit, largest remainder of the weighted areas
  set group_count [expr {max(1, round($::spare_share * $logic_area / $group_area))}]
  set weight_total 0.0
  foreach unit [array names unit_area] {
    set weight($unit) [expr {$unit_area($unit) * ($unit in $::spare_dense_units ? $::spare_dense_weight : 1.0)}]
    set weight_total [expr {$weight_total + $weight($unit)}]
  }
  set remainders {}
  set given 0
  foreach unit [array names unit_area] {
    set exact [expr {$group_count * $weight($unit) / $weight_total}]
    set groups($unit) [expr {int($exact)}]
    incr given $groups($unit)
    lappend remainders [list $unit [expr {$exact - $groups($unit)}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$group_count - $given - 1}]] {
    incr groups([lindex $entry 0])
  }

  # A unit's groups sit at even steps of its area along a serpentine walk
  # through its bins, each on a named cell of the unit in that bin.
  set targets {}
  foreach unit [lsort [array names groups]] {
    if {$groups($unit) == 0} continue
    set walk {}
    foreach entry $unit_bins($unit) {
      lassign $entry column row part
      lappend walk [list [expr {$row * 100000 + ($row % 2 ? -$column : $column)}] $column $row $part]
    }
    set step [expr {$unit_area($unit) / $groups($unit)}]
    set next [expr {$step / 2.0}]
    set sum 0.0
    set group 0
    foreach entry [lsort -integer -index 0 $walk] {
      lassign $entry order column row part
      set sum [expr {$sum + $part}]
      while {$group < $groups($unit) && $sum >= $next} {
        incr group
        lappend targets [list $unit $group {*}$anchor($column,$row,$unit)]
        set next [expr {$next + $step}]
      }
    }
  }

  # every placed cell locked in place
  set existing {}
  foreach inst [$block getInsts] {
    lappend existing [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }

  # groups in a line from their target, each tie cell ahead of its loads
  set spares {}
  set gates {}
  set tie_nets {}
  foreach target $targets {
    lassign $target unit group x y
    set prefix spare_[string range $unit 2 end]_$group
    set tie_stem spare_tie_[string range $unit 2 end]_$group
    set line {}
    set inputs {}
    set tie_index 0
    foreach {kind name count} $::spare_group {
      for {set n 1} {$n <= $count} {incr n} {
        while {$tie_index < $ties && [llength $inputs] + [llength $pins($name)] > $tie_index * $tie_size} {
          incr tie_index
          lappend line ${prefix}_tie_$tie_index $::spare_tie
        }
        set inst ${prefix}_${kind}_$n
        lappend line $inst $name
        foreach pin $pins($name) {
          lappend inputs $inst/$pin
        }
        if {$kind ne "flop"} {
          lappend gates $inst
        }
      }
    }
    foreach {inst name} $line {
      place_inst -name $inst -cell $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr x [[$db findMaster $name] getWidth]
      lappend spares $inst
      if {$name eq $::spare_tie} {
        set net ${tie_stem}_[lindex [split $inst _] end]
        make_net $net
        connect_pin $net $inst/$::spare_tie_pin
        lappend gates $inst
        lappend tie_nets $net
      }
    }
    set index 0
    foreach pin $inputs {
      connect_pin ${tie_stem}_[expr {$index / $tie_size + 1}] $pin
      incr index
    }
  }
  global_connect

  # only the spares move
  detailed_placement
  set moved {}
  foreach entry $existing {
    lassign $entry inst location orient status
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved]} {
    utl::error FLW 72 "[llength $moved] placed instances moved while the spares were placed: [lrange $moved 0 9]"
  }

  # clear of macros, their halos, blockages and the pad ring
  set core [$block getCoreArea]
  set keep_out {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set faults 0
  foreach name $spares {
    set box [[$block findInst $name] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set inside [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
    foreach area $keep_out {
      lassign $area ax0 ay0 ax1 ay1
      if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
        set inside 0
      }
    }
    if {!$inside} {
      utl::warn FLW 73 "$name lies outside the core, or on a macro, its halo or a hard blockage."
      incr faults
    }
  }
  if {$faults} {
    utl::error FLW 74 "$faults spare cells lie outside the core, or on a macro, its halo or a hard blockage."
  }

  # The gates, ties and tie nets are dont_touch, so repair neither sizes,
  # merges nor removes them. The flops stay free of it, so that a clock tree
  # can take one in once a fix wires it to a clock. Every flop pin is on a
  # dont_touch tie net, and that alone keeps repair and dead-logic removal
  # off the flops.
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets $tie_nets]

  # report and counts
  set lines {}
  set spare_area 0
  foreach name $spares {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %.3f %.3f" $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr counts([$master getName])
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out "# Spare cells placed in the ECO stage: instance, master, x and y in um"
  puts $out [join [lsort -dictionary $lines] \n]
  close $out

  set spare_um2 [expr {double($spare_area) / $dbu / $dbu}]
  set logic_um2 [expr {double($logic_area) / $dbu / $dbu}]
  puts [format "Spares: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2 of logic" \
    [llength $targets] [llength $spares] $spare_um2 [expr {100.0 * $spare_um2 / $logic_um2}] $logic_um2]
  set unit_total 0.0
  foreach unit [array names unit_area] {
    set unit_total [expr {$unit_total + $unit_area($unit)}]
  }
  puts [format "  %.1f%% of the logic lies in bins with named cells and is shared among the units" [expr {100.0 * $unit_total / $logic_area}]]
  foreach unit [lsort [array names groups]] {
    if {$groups($unit)} {
      puts [format "  %-16s %3d groups, %10.1f um2 of logic" $unit $groups($unit) [expr {$unit_area($unit) / $dbu / $dbu}]]
    }
  }
  foreach master [lsort [array names counts]] {
    puts [format "  %-16s %5d" $master $counts($master)]
  }
  return [list groups [llength $targets] cells [array get counts] area $spare_um2 logic_area $logic_um2]
}
