# ECO 2: the changed nets routed with every other net held

source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def build/eco2/patched/$design.def
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set touched {}
set file [open build/eco2/patched/touched.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

# The router rips up neighbours to clear its own violations, and holding
# their wires as fixed changes nothing. So every other net becomes special,
# with its shapes as special wires, which the router keeps as obstacles. Its
# own wiring is taken back from the patched DEF afterwards.
set shapes [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shapes]} {
      if {[$shapes isVia]} {
        set via [$shapes getTechVia]
        if {$via eq "NULL"} {
          set via [$shapes getVia]
        }
        odb::dbSBox_create $special $via {*}[$shapes getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shapes getTechLayer] \
          [$shapes xMin] [$shapes yMin] [$shapes xMax] [$shapes yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "ECO2 route: [dict size $touched] nets to route, [llength $held] held"

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file build/eco2/patched/congestion.rpt
detailed_route -output_drc build/eco2/patched/drc.rpt -droute_end_iter 64 -verbose 1

# Only the routed nets are written back, so the held copies go. Some of their
# patches are too small for a special wire in DEF.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def build/eco2/patched/routed.def
