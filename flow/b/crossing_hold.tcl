# Hold on the out_reader and out_copy crossings in scan capture, final database

source flow/b/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
set layout [expr {[info exists ::env(CROSSING_LAYOUT)] ? $::env(CROSSING_LAYOUT) : "$build_dir/final"}]
read_db $layout/$design.odb

# the extraction that the final stage wrote
foreach corner {slow fast} {
  read_spef -name $corner $layout/$design.$corner.spef
  dict set ::corner_spef $corner $corner
}

set_mode func
set clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/b/modes.tcl
add_test_modes
set_mode scan_capture

# crossing_endpoints comes from constraints/b/crossings.sdc
set report [open $layout/crossing_hold.rpt w]
puts $report [format "%-18s %-10s %-22s %9s %9s" scene from to endpoints worst_hold]
foreach scene {scan_capture_slow scan_capture_fast} {
  foreach {from unit} {clk_sample u_out_copy clk_core u_out_reader} {
    set ends [crossing_endpoints u_core.$unit.*]
    with_output_to_variable text {
      report_checks -scene $scene -path_delay min -from [get_clocks $from] -to $ends \
        -group_path_count 100000 -endpoint_path_count 1 -format end
    }
    set slacks {}
    foreach line [split $text \n] {
      if {[regexp {^\s*\S+.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
        lappend slacks $slack
      }
    }
    if {[llength $slacks] == 0} {
      error "no hold path from $from to $unit in $scene"
    }
    puts $report [format "%-18s %-10s %-22s %9d %9.3f" $scene $from $unit [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks]]
    report_checks -scene $scene -path_delay min -from [get_clocks $from] -to $ends \
      -group_path_count 3 -format full_clock_expanded > $layout/crossing_hold_${scene}_$unit.rpt
  }
}
close $report
