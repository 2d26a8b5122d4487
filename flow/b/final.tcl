# Final database of revision B: checks, the database, DEF and netlist, and timing on extracted wires

source flow/b/settings.tcl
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
read_db $build_dir/eco/$design.odb
set out $build_dir/final
file mkdir $out

check_placement -verbose
check_antennas -report_file $out/antenna.rpt
check_supplies

# The database and DEF are written before extraction, which would drop the
# router's patches.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# extracted as sign-off extracts: 1.12 and 0.88 times the nominal capacitance
read_corner_extraction $out/$design

set_mode func
set clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/b/modes.tcl
add_test_modes
source flow/reports.tcl
report_stage $out
