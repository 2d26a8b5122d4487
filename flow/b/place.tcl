# Placement of revision B with the scan chains, timed at the slow corner in func and bist

source flow/b/settings.tcl
source flow/checks.tcl
source flow/b/checks.tcl
source flow/b/scan.tcl
source flow/b/timing.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design.odb
set_mode func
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

# timing-driven placement with the chains, in func and bist
define_place_scenes
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose
check_macros
check_supplies

set out $build_dir/place
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat $bond_pad $io_fillers $io_corner] $out/$design.v

# timing of the placed cells in each mode
report_modes $out
