# Clock trees of revision B, then timing repair on the built trees

source flow/b/settings.tcl
source flow/checks.tcl
source flow/b/checks.tcl
source flow/b/scan.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/place/$design.odb
set_mode func
read_constraints $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set out $build_dir/cts
file mkdir $out

# scan_en tree, as in the released clock-tree stage
# Placement repair buffered scan_en in chains up to 20 stages deep. We take
# those cells out and build the tree again by place: the loads are cut into
# strips across x, each strip is sorted along y and taken eight at a time, and
# the new buffers' inputs are the loads of the next level.
set block [ord::get_db_block]
set scan_enable [pad_core_net [pad scan_en] p2c]
set tree_cells {}
set tree_nets {}
set loads {}
set nets [list [list $scan_enable 0]]
while {[llength $nets]} {
  set next {}
  foreach item $nets {
    lassign $item net inverted
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match rebuffer* [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend tree_cells $inst
        set flip [string match sg13g2_inv_* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend tree_nets [$output getNet]
            lappend next [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {$inverted} {
        utl::error FLW 40 "[$inst getName] takes scan_en inverted through repair cells."
      } else {
        lappend loads $term
      }
    }
  }
  set nets $next
}
foreach term $loads {
  $term disconnect
  $term connect $scan_enable
}
foreach inst $tree_cells {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
puts "SCAN_EN [llength $tree_cells] repair cells out, [llength $loads] loads"

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level 0
while {[llength $loads] > 8} {
  set placed {}
  foreach term $loads {
    lassign [$term getAvgXY] valid x y
    lappend placed [list $term $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set strips [expr {int(ceil(sqrt([llength $placed] / 8.0)))}]
  set per_strip [expr {int(ceil([llength $placed] / double($strips)))}]
  set per_strip [expr {int(ceil($per_strip / 8.0)) * 8}]
  set next {}
  for {set first 0} {$first < [llength $placed]} {incr first $per_strip} {
    set strip [lsort -integer -index 2 [lrange $placed $first [expr {$first + $per_strip - 1}]]]
    for {set index 0} {$index < [llength $strip]} {incr index 8} {
      set group [lrange $strip $index [expr {$index + 7}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry term x y
        lappend pins [string map {[ \\[ ] \\]} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
      set buffer_cell [expr {$level ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location $location \
        -buffer_name scan_en_buf -net_name scan_en_net]
      set inst [$block findInst [get_full_name $buffer]]
      lappend next [$inst findITerm A]
    }
  }
  puts "SCAN_EN level $level, [llength $next] buffers"
  set loads $next
  incr level
}
detailed_placement

# spare cells
# The released spare groups (flow/eco_spares.tcl), spread over the logic by
# unit and tied low, go in ahead of the trees, so that clock and repair
# buffers are placed round them and the next metal-only change finds them.
source flow/eco_spares.tcl
place_spare_groups $out/spares.txt

# trees
# IHP's Liberty allows a fanout of 8, clock nets included, so leaf clusters
# hold 8 sinks at most. Skew is bounded at 0.5 ns, which leaves 0.1 ns of the
# 0.6 ns budget for the difference between estimated and extracted wires.
# The clock gates of revision B stand between the roots and most sinks; the
# tree builder balances the gated branches with the free ones.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.5
report_cts -out_file $out/cts.rpt

# constraints again, now with the trees
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/b/modes.tcl
source flow/reports.tcl

# setup repair in every mode: revision B times the memory test's port-B
# reads on the core clock, into the collars and, bounded as a crossing, into
# the reader's read registers, and those paths are the layout's to meet
add_test_modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.2

# hold repair in every mode and corner, with the released stage's margin
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage $out

write_db $out/$design.odb
write_def $out/$design.def
