# ECO 1: extracted timing of the final database, as at sign-off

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
read_db build/eco1/final/$design.odb

read_corner_extraction build/eco1/final/$design
set_mode func
set clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/modes.tcl
add_test_modes
source flow/reports.tcl
source $platform/setRC.tcl
report_stage build/eco1/final
