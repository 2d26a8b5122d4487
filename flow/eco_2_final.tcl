# ECO 2: checks and extracted timing of the spliced layout

source flow/settings.tcl
source flow/checks.tcl
source flow/extract.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def build/eco2/final/$design.def
set eco_dir build/eco2/final

# No antenna diode can be added in metal, so a violation stops the stage.
set violations [check_antennas -report_file $eco_dir/antenna.rpt]
puts "ECO2 antenna violations: $violations"
if {$violations > 0} {
  utl::error FLW 77 "$violations antenna violations after the ECO route."
}

# the antenna values of each changed net, for the record
set file [open build/eco2/patched/touched.txt]
set touched [split [string trim [read $file]] \n]
close $file
foreach name $touched {
  check_antennas -net $name -verbose -report_file $eco_dir/antenna_$name.rpt
}
check_placement -verbose

write_db $eco_dir/$design.odb
write_verilog $eco_dir/$design.v

# extracted timing of every mode and corner, as at sign-off; the scenes take
# the corners' wires when they are made
read_corner_extraction $eco_dir/$design
set_mode func
set clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/modes.tcl
add_test_modes
source flow/reports.tcl
source $platform/setRC.tcl
report_stage $eco_dir

# the paths through the rewired spares, in every mode and corner
set file [open build/eco2/patched/spares_used.txt]
set spare_pins {}
foreach line [split [string trim [read $file]] \n] {
  set inst [[ord::get_db_block] findInst [lindex $line 0]]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend spare_pins "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
close $file
set report [open $eco_dir/spare_paths.rpt w]
puts $report [format "%-18s %-34s %9s %9s" scene pin setup hold]
foreach scene $::scene_names {
  foreach pin $spare_pins {
    set setup [get_property [lindex [find_timing_paths -scene $scene -through [get_pins $pin] -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -scene $scene -through [get_pins $pin] -path_delay min] 0] slack]
    puts $report [format "%-18s %-34s %9.3f %9.3f" $scene $pin $setup $hold]
  }
}
close $report
