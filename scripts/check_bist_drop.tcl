# Static drop of VDD and VSS with the memory test running on every macro

source flow/settings.tcl
package require json
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set limit_pct [env_or DROP_LIMIT_PCT 1.6]
set scale [env_or DROP_SCALE 1.25]
set scaled_limit_pct [env_or DROP_SCALED_LIMIT_PCT 2.0]
set annotated_min [env_or ANNOTATED_MIN_PCT 95.0]
set layout_def [env_or LAYOUT_DEF build/final/$design.def]
set layout_spef [env_or LAYOUT_SPEF build/final/$design.spef]
set saif_file $::env(BIST_SAIF)
set saif_scope $::env(BIST_SAIF_SCOPE)
set sim_log $::env(BIST_SIM_LOG)
set out_dir $::env(DROP_DIR)
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# typical corner, as for the workload's drop
set supply 1.2
set libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $ram_masters {
  lappend libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach lib $libs {
  read_liberty $lib
}

read_def $layout_def
read_sdc -mode bist constraints/bist.sdc
set_mode bist
set_propagated_clock [all_clocks]
define_scene bist_typ -mode bist -liberty $libs
read_spef $layout_spef
set core_period [get_property [get_clocks clk_core] period]

# simulated window
# The activity must cover the march alone, at the clk_core period of the
# constraints, so the bench's window is compared with the SAIF duration.
set log [open $sim_log]
set log_text [read $log]
close $log
if {![regexp -line {^WINDOW start_ns (\S+) end_ns (\S+) cycles (\d+) period_ns (\S+)} $log_text \
      -> window_start window_end window_cycles sim_period]} {
  utl::error FLW 42 "No WINDOW line in $sim_log."
}
if {![regexp -line {^BIST_POWER PASS} $log_text]} {
  utl::error FLW 43 "The memory test did not pass in $sim_log."
}
if {abs($sim_period - $core_period) > 1e-3 * $core_period} {
  utl::error FLW 44 "The bench ran clk_core at $sim_period ns, the constraints at $core_period ns."
}

set saif [open $saif_file rb]
if {[string match *.gz $saif_file]} {
  zlib push gunzip $saif
}
set duration ""
while {[gets $saif line] >= 0 && [string match "(*" $line] && ![string match "(INSTANCE*" $line]} {
  regexp {^\(TIMESCALE (\d+) (\w+)\)} $line -> scale_count scale_unit
  regexp {^\(DURATION (\d+)\)} $line -> duration
}
close $saif
array set unit_ns {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
if {$duration eq "" || ![info exists scale_unit] || ![info exists unit_ns($scale_unit)]} {
  utl::error FLW 45 "No DURATION or TIMESCALE in $saif_file."
}
set saif_ns [expr {$duration * $scale_count * $unit_ns($scale_unit)}]
set window_ns [expr {$window_end - $window_start}]
if {abs($saif_ns - $window_ns) > 1e-3 * $window_ns} {
  utl::error FLW 46 "The SAIF covers $saif_ns ns, the memory test $window_ns ns."
}

# activity
read_saif -scope $saif_scope $saif_file
with_output_to_variable annotation_text {
  report_activity_annotation
}
if {![regexp -line {^saif\s+(\d+)} $annotation_text -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation_text -> unannotated]} {
  utl::error FLW 47 "No annotation counts from the SAIF."
}
# The count of unannotated pins is unsigned, and it wraps where the SAIF also
# annotates pins that the total leaves out (the supply pads' bond pads).
if {$unannotated >= 2**63} {
  set unannotated [expr {$unannotated - 2**64}]
}
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {100.0 * min($annotated, $pins) / $pins}]
set annotation_line [format "annotated_pins %d of %d (%.2f%%) minimum %.2f%% %s" $annotated $pins \
  $annotated_pct $annotated_min [expr {$annotated_pct < $annotated_min ? "low" : "ok"}]]
if {$annotated_pct < $annotated_min} {
  set report [open $out_dir/drop.rpt w]
  puts $report "# Static drop with the memory test on every macro, written by scripts/check_bist_drop.tcl"
  puts $report "activity $saif_file"
  puts $report $annotation_line
  close $report
  puts $annotation_line
  puts [format "Only %.2f%% of the pins have simulated activity, %.2f%% are needed." $annotated_pct $annotated_min]
  exit 1
}

set clock_pin [get_pins [pad clk_core]/p2c]
set clock_density [lindex [get_property $clock_pin activity] 0]
if {abs($clock_density * $core_period * 1e-9 - 2.0) > 0.01} {
  utl::error FLW 51 "clk_core toggles [expr {$clock_density * 1e-9}] times a ns in the SAIF."
}

# power at the annotated activity
proc power_json {args} {
  with_output_to_variable text [list report_power -format json -digits 6 {*}$args]
  return [json::json2dict $text]
}

set groups [power_json]
set pad_power [dict get $groups Pad total]
set clock_power [dict get $groups Clock total]
set logic_power [expr {[dict get $groups Sequential total] + [dict get $groups Combinational total]}]

# Energy of each access state of a macro clock pin, from its Liberty, in J
proc clock_energies {lib_file pin} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]
      || ![regexp {voltage_unit\s*:\s*"1V"} $text]} {
    utl::error FLW 48 "$lib_file: energies are not in pJ."
  }
  if {![regexp -indices "pin\\($pin\\)" $text start]} {
    utl::error FLW 49 "$lib_file has no pin $pin."
  }
  set start [lindex $start 1]
  if {[regexp -start $start -indices {\m(pin|bus)\s*\(} $text next]} {
    set block [string range $text $start [lindex $next 0]]
  } else {
    set block [string range $text $start end]
  }
  set number {([-0-9.eE+]+)}
  set pattern "when\\s*:\\s*\"(\[^\"\]*)\"\\s*;\\s*rise_power\\(\"scalar\"\\)\\s*\\{\\s*values\\s*\\(\\s*$number\\s*\\)\\s*;\\s*\\}\\s*fall_power\\(\"scalar\"\\)\\s*\\{\\s*values\\s*\\(\\s*$number\\s*\\)\\s*;\\s*\\}"
  set energies {}
  foreach {match when rise fall} [regexp -all -inline $pattern $block] {
    lappend energies [string map {" " ""} $when] [expr {0.5 * ($rise + $fall) * 1e-12}]
  }
  if {[llength $energies] / 2 != [regexp -all {internal_power\s*\(} $block]} {
    utl::error FLW 50 "$lib_file: $pin has internal power that is not a scalar per state."
  }
  return $energies
}

# Macro power
# The macros' access energy sits on their clock pins, weighed by states of
# MEN, WEN and REN. Power evaluation takes the three as independent, while
# every macro has REN = !WEN, so a state with both or neither never occurs.
# We evaluate the clock pins again with REN tied to !WEN and add the
# difference to each macro. MEN and WEN are still taken as independent, so
# the write share of the accesses is the duty of WEN.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_rows {}
set macro_sta 0.0
set macro_power 0.0
foreach row [power_json -instances $macros] {
  set inst_power([dict get $row name]) [dict get $row total]
}
foreach macro $macros {
  set name [get_full_name $macro]
  set master [get_property $macro ref_name]
  set lib_file $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  set correction 0.0
  foreach clock_pin {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set clock [get_pins -quiet $name/$clock_pin]
    if {![llength $clock]} {
      continue
    }
    set prefix [string range $clock_pin 0 end-3]
    set density [lindex [get_property $clock activity] 0]
    foreach signal {MEN WEN REN} {
      set duty($signal) [lindex [get_property [get_pins $name/$prefix$signal] activity] 1]
    }
    if {![info exists energies($master,$clock_pin)]} {
      set energies($master,$clock_pin) [clock_energies $lib_file $clock_pin]
    }
    set complementary [expr {abs($duty(WEN) + $duty(REN) - 1.0) < 0.01}]
    set independent 0.0
    set tied 0.0
    foreach {when energy} $energies($master,$clock_pin) {
      set probability 1.0
      set rest 1.0
      array unset level
      foreach literal [split $when &] {
        set signal [string range [string trimleft $literal !] [string length $prefix] end]
        set level($signal) [expr {[string index $literal 0] ne "!"}]
        set share [expr {$level($signal) ? $duty($signal) : 1.0 - $duty($signal)}]
        set probability [expr {$probability * $share}]
        if {$signal ne "REN"} {
          set rest [expr {$rest * $share}]
        }
      }
      if {![info exists level(WEN)] || ![info exists level(REN)]} {
        set tied_probability $probability
      } elseif {$level(WEN) == $level(REN)} {
        set tied_probability 0.0
      } else {
        set tied_probability $rest
      }
      set independent [expr {$independent + $energy * $probability}]
      set tied [expr {$tied + $energy * $tied_probability}]
    }
    if {$complementary} {
      set correction [expr {$correction + $density * ($tied - $independent)}]
    }
    lappend macro_rows [list $name $clock_pin [expr {0.5 * $density * $core_period * 1e-9}] $duty(MEN) \
      $duty(WEN) $complementary [expr {$density * $tied * 1e3}]]
  }
  set power [expr {$inst_power($name) + $correction}]
  set macro_sta [expr {$macro_sta + $inst_power($name)}]
  set macro_power [expr {$macro_power + $power}]
  set_pdnsim_inst_power -inst $name -power $power
}
set total [expr {$logic_power + $clock_power + $macro_power}]

# The pads draw their own current from outside the grid, so they are left out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}

set power_file [open $out_dir/power.rpt w]
puts $power_file "Power of the memory test at the typical corner, written by scripts/check_bist_drop.tcl"
puts $power_file "Activity: $saif_file, $window_cycles cycles of clk_core\n"
with_output_to_variable power_text {
  report_power
}
puts $power_file $power_text
puts $power_file "Clock holds the tree's cells and nets. The flops' own clock pins count under Sequential.\n"
puts $power_file [format "Macro power with REN = !WEN: %.3f mW (power evaluation alone %.3f mW)\n" \
  [expr {$macro_power * 1e3}] [expr {$macro_sta * 1e3}]]
puts $power_file [format "%-28s %-10s %8s %6s %6s %6s %9s" macro clock rises/cyc men wen tied access_mW]
foreach row $macro_rows {
  lassign $row name clock_pin rises men wen complementary access
  puts $power_file [format "%-28s %-10s %8.3f %6.3f %6.3f %6s %9.3f" $name $clock_pin $rises $men $wen \
    [expr {$complementary ? "yes" : "no"}] $access]
}
close $power_file

# Each net is fed at its block pins, which lie on the bond pads of the six
# core supply pads of its kind.
set results {}
set faults 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sources 0
  foreach bterm [$net getBTerms] {
    incr sources [llength [$bterm getBPins]]
  }
  if {$sources != 6} {
    utl::warn FLW 40 "$net_name has $sources pad pins, not 6."
  }

  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  utl::teeStringBegin
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
  set text [utl::teeStringEnd]
  if {![regexp -line {Worstcase IR drop:\s+(\S+)\s+V} $text -> drop]} {
    utl::error FLW 41 "No drop figure for $net_name."
  }

  # The grid is linear, so the drop scales with the power.
  foreach {factor limit} [list 1.0 $limit_pct $scale $scaled_limit_pct] {
    set drop_pct [expr {100.0 * $factor * $drop / $supply}]
    set over [expr {$drop_pct > $limit}]
    incr faults $over
    lappend results [list $net_name $sources $factor [expr {$factor * $total}] [expr {$factor * $drop}] \
      $drop_pct $limit $over]
  }
}

set report [open $out_dir/drop.rpt w]
puts $report "# Static drop with the memory test on every macro, written by scripts/check_bist_drop.tcl"
puts $report "layout $layout_def"
puts $report "parasitics $layout_spef"
puts $report [format "activity %s window %.3f-%.3f ns cycles %d period_ns %.3f clk_core_toggles_per_ns %.4f" \
  $saif_file $window_start $window_end $window_cycles $core_period [expr {$clock_density * 1e-9}]]
puts $report $annotation_line
puts $report [format "power_mw total %.2f macro %.2f logic %.2f clock %.2f pads_excluded %.2f" \
  [expr {$total * 1e3}] [expr {$macro_power * 1e3}] [expr {$logic_power * 1e3}] [expr {$clock_power * 1e3}] \
  [expr {$pad_power * 1e3}]]
puts $report [format "%-4s %5s %6s %9s %8s %7s %7s  %s" net pads scale power_mw drop_mv drop_% limit verdict]
foreach row $results {
  lassign $row net_name sources factor power drop drop_pct limit over
  puts $report [format "%-4s %5d %6.2f %9.2f %8.2f %7.3f %7.2f  %s" $net_name $sources $factor \
    [expr {$power * 1e3}] [expr {$drop * 1e3}] $drop_pct $limit [expr {$over ? "over" : "ok"}]]
}
close $report
puts [exec cat $out_dir/drop.rpt]

if {$faults} {
  puts "Static drop over its limit in $faults cases with the memory test running."
  exit 1
}
