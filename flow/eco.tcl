# ECO on the routed database of pamlico_tx: repair on extracted wires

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
read_db build/route/$design.odb

# Long routed nets can load a small driver far beyond its estimate (0.21 pF
# on a size-1 flop cost 0.25 ns), so the routed wires are extracted as
# sign-off extracts them, at 1.12 times the nominal capacitance for the slow
# corner and 0.88 times for the fast.
file mkdir build/eco/before
read_corner_extraction build/eco/before/$design

set_mode func
set clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/modes.tcl
add_test_modes
source flow/reports.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
report_stage build/eco/before

# The fillers make way while cells change.
remove_fillers
global_route -start_incremental

# electrical
# A net just under a limit here came out over it at sign-off (296 fF here,
# 331.6 fF against 300 there, run full3), so 15% of each capacitance and
# slew limit is kept in hand.
repair_design -cap_margin 15 -slew_margin 15

# setup
# Sized down freely, the repair slowed the transform's multiplier paths by
# 0.36 ns to mend 24 ends in the memory test's port B and the output reader
# (run final-9, +0.390 before and +0.026 ns after at the slow corner).
repair_timing -setup -setup_margin 0.05 -skip_size_down

# hold
repair_timing -hold -hold_margin 0.03

# The router finishes the nets that changed and keeps the rest.
detailed_placement
global_route -end_incremental
detailed_route -output_drc build/eco/drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect

check_placement -verbose
check_antennas -report_file build/eco/antenna.rpt
check_supplies
write_db build/eco/$design.odb
