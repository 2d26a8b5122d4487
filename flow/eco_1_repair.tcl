# ECO 1, second round: repair on the extracted wires of the patched layout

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
read_db build/eco1/patched/$design.odb
set block [ord::get_db_block]

file mkdir build/eco1/final/patched
read_corner_extraction build/eco1/final/patched/$design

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
report_stage build/eco1/final/patched

# Repair may change only the patch's cells and the nets that reach them.
# Release 1.0 met every limit, and without this the electrical repair also
# resized buffers of the release that the patch does not reach. Setup is
# mended to zero slack, since a margin would reach the memory test's port B
# reads, which met by 0.034 ns.
source build/eco1/patch.tcl
set patch_cells {}
foreach item [concat $eco_gates $eco_new_registers] {
  set name [lindex $item 0]
  if {[regexp {^_[0-9]+_$} $name]} {
    set name "eco1$name"
  }
  dict set patch_cells $name 1
}
set placed {}
set held 0
foreach inst [$block getInsts] {
  lappend placed $inst
  if {![dict exists $patch_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
set open_nets {}
foreach name [dict keys $patch_cells] {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set open_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "ECO repair: [dict size $patch_cells] patch cells and [dict size $open_nets] nets open, $held cells held"
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0 -skip_size_down
repair_timing -hold -hold_margin 0.03
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_route -end_incremental
detailed_route -output_drc build/eco1/final/drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc build/eco1/final/drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file build/eco1/final/antenna.rpt
check_supplies

# The database and DEF are written before extraction, which would drop the
# router's patches.
write_db build/eco1/final/$design.odb
write_def build/eco1/final/$design.def
write_verilog build/eco1/final/$design.v
