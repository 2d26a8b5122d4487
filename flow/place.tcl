# Placement of pamlico_tx, timed at the slow corner in the functional mode

source flow/settings.tcl
source flow/checks.tcl
source flow/scan.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/floorplan/$design.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# notch outline, as the floorplan wrote it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# first placement, then the chains by location
global_placement -density $place_density -skip_io
stitch_scan_chains
check_constraints

# timing-driven placement with the chains
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose
check_macros
check_supplies

file mkdir build/place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > build/place/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 > build/place/timing_hold.rpt
report_tns > build/place/summary.rpt
report_worst_slack -max >> build/place/summary.rpt
report_worst_slack -min >> build/place/summary.rpt
report_design_area >> build/place/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/place/electrical.rpt

write_db build/place/$design.odb
write_def build/place/$design.def
write_verilog -remove_cells [concat $bond_pad $io_fillers $io_corner] build/place/$design.v
