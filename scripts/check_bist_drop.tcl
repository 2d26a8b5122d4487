# Static drop of VDD and VSS with the memory test running on every macro

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set limit_pct [expr {[info exists ::env(DROP_LIMIT_PCT)] ? $::env(DROP_LIMIT_PCT) : 1.6}]
set logic_activity [expr {[info exists ::env(LOGIC_ACTIVITY)] ? $::env(LOGIC_ACTIVITY) : 0.1}]
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/final/$design.def"}]
set layout_spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "build/final/$design.spef"}]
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

# activity of the memory test
# This is an estimate, not a simulation. The clocks toggle at their SDC
# periods through every gate. Each macro makes one access a cycle on its
# port A, which is the phase in which all 11 run together, and port B rests.
# March C- writes in half of its accesses. REN is the complement of WEN at
# the macro, but power weighs the two as if they were independent, so we hold
# REN high and let a write count as a write with a read (47.6 pJ against
# 42.3 pJ at the typical corner). The functional ports are disabled. Every
# other net toggles in a share of the cycles given by LOGIC_ACTIVITY, which
# overstates the datapath, since it is held in reset.
set core_period [get_property [get_clocks clk_core] period]
set_power_activity -global -density [expr {$logic_activity / $core_period}] -duty 0.5
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach macro $macros {
  set name [get_full_name $macro]
  set_power_activity -pins [get_pins $name/A_BIST_EN] -density 0 -duty 1
  set_power_activity -pins [get_pins $name/A_BIST_MEN] -density 0 -duty 1
  set_power_activity -pins [get_pins $name/A_BIST_REN] -density 0 -duty 1
  set_power_activity -pins [get_pins $name/A_BIST_WEN] -density [expr {0.5 / $core_period}] -duty 0.5
  foreach pin {A_MEN A_WEN A_REN B_MEN B_WEN B_REN B_BIST_MEN B_BIST_WEN B_BIST_REN} {
    set pins [get_pins -quiet $name/$pin]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density 0 -duty 0
    }
  }
}

# The pads draw their own current from outside the grid, so they are left out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}

with_output_to_variable power_text {
  report_power
}
puts $power_text
set power_file [open $out_dir/power.rpt w]
puts $power_file $power_text
close $power_file
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total
regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> pad_power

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
  set drop_pct [expr {100.0 * $drop / $supply}]
  if {$drop_pct > $limit_pct} {
    incr faults
  }
  lappend results $net_name $sources $drop $drop_pct
}

set report [open $out_dir/drop.rpt w]
puts $report [format "BIST power (estimate): %.1f mW without the pads' own %.1f mW, logic activity %.2f" \
  [expr {($total - $pad_power) * 1e3}] [expr {$pad_power * 1e3}] $logic_activity]
puts $report [format "%-4s %7s %9s %7s %7s  %s" net pads drop_mv drop_% limit verdict]
foreach {net_name sources drop drop_pct} $results {
  puts $report [format "%-4s %7d %9.2f %7.3f %7.2f  %s" $net_name $sources [expr {$drop * 1e3}] $drop_pct \
    $limit_pct [expr {$drop_pct > $limit_pct ? "over" : "ok"}]]
}
close $report
puts [exec cat $out_dir/drop.rpt]

if {$faults} {
  puts "Static drop over $limit_pct% on $faults nets with the memory test running."
  exit 1
}
