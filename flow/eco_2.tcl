# ECO 2 on the release 1.1 database of pamlico_tx: the revision of IDCODE and
# VERSION on spare cells, in metal only. This session rewires the spares and
# writes the patched DEF, whose changed nets have lost their wires.

source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/eco1/final/$design.odb
set block [ord::get_db_block]
set eco_dir build/eco2/patched
file mkdir $eco_dir

# every cell of release 1.1, with its master, place and orientation
set signed_off {}
foreach inst [$block getInsts] {
  dict set signed_off [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# spares of release 1.1
set spares {}
set spare_file [open eco/spares-1.1.txt]
foreach line [split [read $spare_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 70 "Spare $name ($master) is not in the database."
  }
  dict set spares $name $master
}
close $spare_file

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 71 "The ECO names $name, which the database lacks."
  }
  return $inst
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  utl::error FLW 72 "[$inst getName] has no output."
}

# the net on a driver's output, made if the output is open
proc output_net {inst name} {
  set term [output_term $inst]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# Each gate takes the free spare of its master nearest to the cells that it
# joins, so that the new wires stay short: a long new wire could break the
# antenna rule, and no diode can be added.
source flow/eco_2_logic.tcl

set used {}
set purposes {}
set touched {}
foreach gate $eco2_gates {
  lassign $gate role master inputs loads purpose
  dict set purposes $role $purpose

  set points {}
  foreach {pin source} $inputs {
    lassign $source kind name
    if {$kind eq "cell"} {
      lappend points [center [find_inst $name]]
    } else {
      lappend points [center [dict get $used $name]]
    }
  }
  foreach load $loads {
    lappend points [center [find_inst [lindex $load 0]]]
  }
  set best NULL
  set best_cost 0
  foreach name [lsort [dict keys $spares]] {
    if {[dict get $spares $name] ne $master} continue
    set inst [$block findInst $name]
    set cost 0
    foreach point $points {
      set cost [expr {$cost + [distance [center $inst] $point]}]
    }
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 73 "No spare $master is left for $role."
  }
  dict unset spares [$best getName]
  dict set used $role $best

  # inputs leave their tie cells
  foreach {pin source} $inputs {
    lassign $source kind name pin_name
    if {$kind eq "cell"} {
      set net [[[find_inst $name] findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 74 "$name/$pin_name drives no net."
      }
    } else {
      set net [output_net [dict get $used $name] eco2_$name]
    }
    set term [$best findITerm $pin]
    lappend touched [[$term getNet] getName] [$net getName]
    $term disconnect
    $term connect $net
  }

  # the loads move to the gate's output
  set output [output_net $best eco2_$role]
  lappend touched [$output getName]
  foreach load $loads {
    lassign $load name pin
    set term [[find_inst $name] findITerm $pin]
    lappend touched [[$term getNet] getName]
    $term disconnect
    $term connect $output
  }
  puts [format "ECO2 %-20s %-16s %s at %s, %.0f um of pin distance" $role $master [$best getName] \
    [lmap value [center $best] {format %.2f [expr {$value / 1000.0}]}] [expr {$best_cost / 1000.0}]]
}

# A tapped net must stay within the fanout limit of the library.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  puts "ECO2 net $name: $loads loads"
  if {$loads > 8} {
    utl::error FLW 75 "$name has $loads loads, over the limit of 8."
  }
}

# The touched nets lose their wires, to be routed again while every other
# net is held.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $eco_dir/touched.txt w]
puts $file [join $touched \n]
close $file
puts "ECO2: [llength $touched] nets to route again"

# Metal only: every cell of release 1.1 stays, with its master and place,
# and none is added.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $signed_off $name]} {
    puts "added: $name"
    incr changed
  } elseif {[dict get $signed_off $name] ne $now} {
    puts "changed: $name [dict get $signed_off $name] -> $now"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $signed_off]} {
  utl::error FLW 76 "$changed cells of release 1.1 changed; the ECO must leave every cell as it was."
}

# spares used and left; the layout picture marks the used ones
set file [open $eco_dir/spares.txt w]
set marks [open $eco_dir/spares_used.txt w]
puts $file "# Spare cells of release 1.1 after the release 1.2 ECO: instance, master, x and y in um"
puts $file "# used: role and what the cell now does"
foreach role [dict keys $used] {
  set inst [dict get $used $role]
  lassign [$inst getLocation] x y
  set place [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  puts $file "$place $role \"[dict get $purposes $role]\""
  puts $marks $place
}
close $marks
set left {}
foreach name [lsort [dict keys $spares]] {
  dict lappend left [dict get $spares $name] $name
}
foreach master [lsort [dict keys $left]] {
  puts $file "# left: $master, [llength [dict get $left $master]] cells"
  foreach name [dict get $left $master] {
    lassign [[$block findInst $name] getLocation] x y
    puts $file [format "%s %s %.3f %.3f free" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $file

write_def $eco_dir/$design.def
