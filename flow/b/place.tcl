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

# rows clear of the macros' wells
# The kit's rule NW.b1 wants 1.8 um of PWell between a macro's NWell, which
# reaches its west and east edges, and a cell's, which reaches 0.24 um past
# the cell, so no site starts or ends within 2.04 um of such a side, in the
# rows beside the macro and in a row that meets its corner. The
# halos of 1.44 and 1.92 um on three sides left 89 markers. The rows are
# trimmed only after global placement, since any change of the rows redraws
# the whole placement, and the memory test's port-B reads, which have 0.4 ns
# between the SRAM's read time and the crossing bound, moved from +0.12 to
# -0.17 ns in such a draw (run record b-closure). Detailed placement then
# moves the few cells that stood on the trimmed sites.
set well_clearance [expr {round(2.04 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set step [$row getSpacing]
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$my1 + $well_clearance <= [$box yMin] || $my0 - $well_clearance >= [$box yMax]} continue
    if {$x0 >= $mx1 && $x0 < $mx1 + $well_clearance} {
      set x0 [expr {$x0 + int(ceil(double($mx1 + $well_clearance - $x0) / $step)) * $step}]
    }
    if {$x1 <= $mx0 && $x1 > $mx0 - $well_clearance} {
      set x1 [expr {$x1 - int(ceil(double($x1 - $mx0 + $well_clearance) / $step)) * $step}]
    }
  }
  if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $step}] $step
  incr trimmed
}
puts "Rows trimmed clear of the macros' wells: $trimmed"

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
