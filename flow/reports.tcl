# Stage reports: slack in every scene, clock latency, limits

proc report_stage {dir} {
  set summary [format "%-18s %8s %9s %6s %8s %9s %6s" scene setup tns ends hold hold_tns ends]
  foreach scene $::scene_names {
    append summary \n [format "%-18s %8.3f %9.2f %6d %8.3f %9.2f %6d" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [failing_endpoints $scene max] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] \
      [failing_endpoints $scene min]]
  }
  with_output_to_variable area {
    report_design_area
  }
  append summary \n [string trim $area]

  # The latency report holds early and late derates on either side, so its
  # skew is wider than the tree's own by about a tenth of the latency.
  set file [open $dir/clocks.rpt w]
  foreach scene $::scene_names {
    set_scene $scene
    with_output_to_variable latency {
      report_clock_latency -scenes $scene
    }
    puts $file "Scene $scene\n$latency"
    report_checks -scene $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} > $dir/setup_$scene.rpt
    report_checks -scene $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_$scene.rpt
  }
  close $file
  set_scene func_slow
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt

  # The output pads drive the board's 10 pF beyond their Liberty limits,
  # which sign-off allows, so they are counted apart.
  set core 0
  set pads 0
  set file [open $dir/electrical.rpt]
  foreach line [split [read $file] \n] {
    if {![string match "*VIOLATED*" $line]} continue
    if {[regexp {/pad\s} $line]} {incr pads} else {incr core}
  }
  close $file
  append summary "\nelectrical violations: $core in the core, $pads at output pads"
  set file [open $dir/summary.rpt w]
  puts $file $summary
  close $file
}

proc failing_endpoints {scene min_max} {
  with_output_to_variable text {
    report_checks -scene $scene -path_delay $min_max -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -format end
  }
  return [regexp -all -line {VIOLATED} $text]
}
