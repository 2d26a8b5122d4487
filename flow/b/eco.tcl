# ECO stage of revision B: repair on the routed database, extracted as sign-off extracts

source flow/b/settings.tcl
source flow/checks.tcl
source flow/extract.tcl
source flow/scan.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/route/$design.odb
set out $build_dir/eco
file mkdir $out/before

# extracted wires, 1.12 and 0.88 times the nominal capacitance
read_corner_extraction $out/before/$design

set_mode func
set clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/b/modes.tcl
add_test_modes
source flow/reports.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
report_stage $out/before

# The fillers make way while cells change.
remove_fillers
global_route -start_incremental

# TDO clock
# The TAP's TDO flop takes TCK's falling edge through an inverter at the end
# of a leaf of the TCK tree. The pad's input cell passes a falling edge about
# 0.5 ns later than a rising one, so that flop's clock came about 0.58 ns
# after every other TCK sink at the slow corner, against the skew limit of
# 0.6 ns. Taken straight from the pad it came 0.77 ns early on a deeper tree.
# The inverter therefore moves up its branch to the net whose arrival brings
# the flop closest to the middle of the other TCK sinks, by the extracted
# slow-corner timing, and the buffers left without a load go.
set block [ord::get_db_block]
set tck_root [pad_core_net [pad jtag_tck] p2c]
set tdo_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_jtag_tap.tdo$_DFF_N*} [$inst getName]]} {
    lappend tdo_flops $inst
  }
}
if {[llength $tdo_flops] != 1} {
  utl::error FLW 80 "Expected one falling-edge TDO flop, found [llength $tdo_flops]."
}
set tdo_clock [[[lindex $tdo_flops 0] findITerm CLK] getNet]
set inverter [[$tdo_clock getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
  utl::error FLW 81 "The TDO flop's clock comes from [$inverter getName], not an inverter."
}
set leaf [[$inverter findITerm A] getNet]

# the branch from the leaf up to the pad, each net with the pin it feeds on the way down
set branch [list $leaf "[$inverter getName]/A"]
set net $leaf
while {$net ne $tck_root} {
  set buffer [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    utl::error FLW 83 "[$buffer getName] on the TDO flop's branch is not a buffer."
  }
  set net [[$buffer findITerm A] getNet]
  lappend branch $net "[$buffer getName]/A"
}

# latencies as the skew check counts them, the falling-edge flop from the fall
set tck [get_clocks clk_tck]
lassign [lmap time [$tck waveform] {sta::time_sta_ui $time}] rise_edge fall_edge
set others {}
set tdo_latency ""
foreach pin [all_registers -clock $tck -clock_pins] {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set edge [expr {$fall < $rise ? $fall_edge : $rise_edge}]
  if {[string match {u_core.u_jtag_tap.tdo$_DFF_N*} [get_full_name [get_cells -of_objects $pin]]]} {
    set tdo_latency [expr {$rise - $edge}]
  } else {
    lappend others [expr {$rise - $edge}]
  }
}
if {$tdo_latency eq "" || ![llength $others]} {
  utl::error FLW 84 "No TCK latency for the TDO flop or for the other sinks."
}
set target [expr {([tcl::mathfunc::min {*}$others] + [tcl::mathfunc::max {*}$others]) / 2.0}]
set leaf_arrival [get_property [get_pins [lindex $branch 1]] arrival_max_rise]
set tap ""
foreach {net pin} $branch {
  set latency [expr {$tdo_latency - $leaf_arrival + [get_property [get_pins $pin] arrival_max_rise]}]
  puts [format "TDO_CLOCK %s: %.3f ns against %.3f" [$net getName] $latency $target]
  if {$tap eq "" || abs($latency - $target) < $best} {
    set tap $net
    set best [expr {abs($latency - $target)}]
  }
}

if {$tap ne $leaf} {
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $tap
  if {[$tap getWire] ne "NULL"} {
    odb::dbWire_destroy [$tap getWire]
  }
}
proc input_loads {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
set net $leaf
while {$net ne $tap && [input_loads $net] == 0} {
  set buffer [[$net getFirstOutput] getInst]
  set upper [[$buffer findITerm A] getNet]
  puts "TDO_CLOCK [$buffer getName] removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set net $upper
}
puts "TDO_CLOCK [$inverter getName] on [$tap getName]"

# electrical
# Sign-off extracts after this stage's routing, so 15% of each capacitance
# and slew limit is kept in hand, as in the released ECO stage.
repair_design -cap_margin 15 -slew_margin 15

# setup
# The margin covers the memory test's port-B reads into the reader's read
# registers (+0.117 ns on the trial) and what the new routes of this stage
# take back. Sizing down stays off, since it slows the transform's
# multiplier paths to mend a few ends elsewhere (released ECO stage).
repair_timing -setup -setup_margin 0.2 -skip_size_down

# hold
# The trial left the fast corner's worst hold at 0.000 ns, on u_ob_ram2's
# port A data, after a margin of 0.05 ns on global routes. The margin here
# is taken on extracted wires and leaves room for the incremental routes.
repair_timing -hold -hold_margin 0.1

# The router finishes the nets that changed and keeps the rest.
detailed_placement
check_placement -verbose
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
filler_placement $filler_cells
global_connect
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

check_placement -verbose
check_antennas -report_file $out/antenna.rpt
check_supplies
write_db $out/$design.odb
write_def $out/$design.def
