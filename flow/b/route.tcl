# Routing of revision B: global route, antennas, filler cells and detailed route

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
read_db $build_dir/cts/$design.odb
set_mode func
set clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/b/modes.tcl
source flow/reports.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set out $build_dir/route
file mkdir $out/global

# global route
# Metal2 holds most pin access under the rails and Metal3 the short hops, so
# their capacity is cut hardest. Metal4 and Metal5 keep most of theirs, less
# what the macro straps on Metal5 take.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# Detailed routing starts only when global routing has left timing within
# reach: a functional setup miss deeper than this stops the stage, as any
# overflow has already stopped global routing.
set setup_floor -0.3
set global_setup [worst_slack -max -scene func_slow]
if {$global_setup < $setup_floor} {
  utl::error FLW 30 "Setup slack at global route is [format %.3f $global_setup] ns, below $setup_floor ns."
}

# hold on the global routes
# The routed clock nets spread the arrivals more than the placement estimate
# did, by up to 0.25 ns on short paths, so hold is repaired again here. The
# test modes wait for the repair on extracted wires.
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $out/global

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Filler cells go in before detailed routing, so that the router sees their
# Metal1 rails.
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $out/$design.global.odb

# detailed route
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

check_placement -verbose
check_antennas -report_file $out/antenna.rpt
check_supplies
write_db $out/$design.odb
write_def $out/$design.def
