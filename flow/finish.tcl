# Final database of pamlico_tx: checks, hand-off files and extracted timing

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
read_db build/eco/$design.odb

check_placement -verbose
check_antennas -report_file build/final/antenna.rpt
check_supplies

# The database and DEF are written before extraction, which would drop the
# router's patches.
write_db build/final/$design.odb
write_def build/final/$design.def
write_verilog build/final/$design.v

# extracted timing, as at sign-off
read_corner_extraction build/final/$design
set_mode func
set clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/modes.tcl
add_test_modes
source flow/reports.tcl
source $platform/setRC.tcl
report_stage build/final
