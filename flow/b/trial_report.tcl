# Timing of revision B's trial route on extracted wires, in every mode and
# corner (the skew of each domain is make b-skew's, from this extraction)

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
read_db $build_dir/route/$design.odb

# the routed netlist with the pad ring's every cell, for the tables of power by
# unit, which take each instance of the power run's table
set out $build_dir/trial
file mkdir $out
write_verilog $out/$design.v

# extracted as sign-off extracts: 1.12 and 0.88 times the nominal capacitance
read_corner_extraction $out/$design

set_mode func
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/b/modes.tcl
add_test_modes
source flow/reports.tcl
report_stage $out
