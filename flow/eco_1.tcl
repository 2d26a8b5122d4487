# ECO 1 on the release 1.0 database of pamlico_tx: the power-up start fix and
# spare-cell groups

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
read_db build/final/$design.odb
set block [ord::get_db_block]
set eco_dir build/eco1/patched
file mkdir $eco_dir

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

# Every cell of the release stays where it is. Only what the patch adds, the
# spares and the repair may move.
set signed_off {}
foreach inst [$block getInsts] {
  dict set signed_off [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# functional patch
# scripts/eco_patch.py lists the new and changed registers, the gates of
# their data cones in the new netlist, and where each input comes from.
source build/eco1/patch.tcl
set touched_nets {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 60 "The patch names $name, which the database lacks."
  }
  return $inst
}

proc patch_name {name} {
  if {[regexp {^_[0-9]+_$} $name]} {
    return "eco1$name"
  }
  return $name
}

# A new register takes a leaf of its neighbour's clock tree that has room
# under the fanout limit, the nearest to the neighbour.
proc clock_leaf {sibling} {
  set net [[$sibling findITerm CLK] getNet]
  if {[clock_loads $net] < 8} {
    return $net
  }
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root]} {
    utl::error FLW 61 "The clock net [$net getName] is not a leaf of a built tree."
  }
  lassign [$sibling getLocation] x y
  set best NULL
  set best_distance 1e12
  foreach candidate [$::block getNets] {
    if {![string match "clknet_leaf_*_$root" [$candidate getName]]} continue
    if {[clock_loads $candidate] >= 7} continue
    foreach term [$candidate getITerms] {
      if {![$term isOutputSignal]} continue
      lassign [[$term getInst] getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 62 "No leaf of $root has room for another register."
  }
  return $best
}

proc clock_loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

set new_insts {}
foreach item [concat $eco_gates $eco_new_registers] {
  lassign $item name master_name
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master [patch_name $name]]
  lappend new_insts $inst
}

set rewired_nets {}
foreach item $eco_connections {
  lassign $item name pin kind reference reference_pin
  set inst [find_inst [patch_name $name]]
  set term [$inst findITerm $pin]
  switch $kind {
    new {
      set net [eco_net [patch_name $reference]]
    }
    driver {
      set net [output_net [find_inst $reference] $reference_pin]
    }
    port {
      set net [[$block findBTerm $reference] getNet]
    }
    sibling {
      set sibling [find_inst $reference]
      if {$pin eq "CLK"} {
        set net [clock_leaf $sibling]
      } else {
        set net [[$sibling findITerm $reference_pin] getNet]
      }
    }
    default {
      utl::error FLW 63 "Unknown source $kind for $name/$pin."
    }
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} continue
    lappend rewired_nets [$old getName]
    $term disconnect
  }
  $term connect $net
  lappend touched_nets [$net getName]
}

# the new registers' outputs, named as in the new netlist
foreach item $eco_outputs {
  lassign $item name pin net_name
  set term [[find_inst $name] findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    $term connect [eco_net [patch_name $net_name]]
  }
}

# dead logic
# Gates and buffers whose outputs nothing reads any more go, back through
# their inputs; registers, clock cells, macros and pads stay.
proc unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue $rewired_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || ![unread $net]} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {sg13g2_(s?df|dl[hl]|s?lgcp|IOPad)|RM_IHPSG13} $master]} continue
    set inputs {}
    set read 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && ![unread [$other getNet]]} {
        set read 1
      }
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [[$other getNet] getName]
      }
    }
    if {$read} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend touched_nets {*}$inputs
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $new_insts] cells added by the patch, [llength $removed] removed"

# first places: the mean of the placed standard cells that share a net
proc neighbour_mean {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {![[$neighbour getMaster] isCore]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set unplaced $new_insts
while {[llength $unplaced] > 0} {
  set left {}
  foreach inst $unplaced {
    set point [neighbour_mean $inst]
    if {$point eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    utl::error FLW 64 "[llength $left] patch cells share no net with a placed cell."
  }
  set unplaced $left
}

# A few rounds of means among the new cells themselves pull each cone
# together before legalization.
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set point [neighbour_mean $inst]
    if {$point ne {}} {
      $inst setLocation {*}$point
    }
  }
}

# spare-cell groups
source flow/eco_spares.tcl
place_spare_groups $eco_dir/spares.txt

# Unchanged cells are locked while the new ones are legalized.
proc lock_signed_off {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::signed_off [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}
lock_signed_off LOCKED
detailed_placement
lock_signed_off PLACED
check_placement -verbose

# Nets of the moved and new cells lose their wires, and the router routes them
# again inside the incremental session.
foreach inst $new_insts {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend touched_nets [[$term getNet] getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter 64 -verbose 1

# No cell of the release may have moved.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $signed_off $name] && [dict get $signed_off $name] ne [$inst getLocation]} {
    puts "moved: $name [dict get $signed_off $name] -> [$inst getLocation]"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 65 "$moved cells of release 1.0 moved."
}

set removed_file [open $eco_dir/removed.txt w]
puts $removed_file "# cells of release 1.0 removed by the ECO, written by flow/eco_1.tcl"
foreach name [lsort $removed] {
  puts $removed_file $name
}
close $removed_file

global_connect
check_placement -verbose
write_db $eco_dir/$design.odb
