# Workload power of revision B's placed netlist at the typical corner, as a
# placement stage would estimate it, for comparison with the sign-off's
# figure on the trial's routed layout

source flow/b/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set typical_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $ram_masters {
  lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $build_dir/place/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The activity is the workload's, as the sign-off's power check simulated it
# on the trial's routed netlist. The placed netlist has the same registers
# and logic under the same names but no clock tree, so its clocks stay ideal.
# Each line of that file sets a pin's toggle density (per second) and duty;
# its closing loop is the power check's own and is not run here.
set file [open $::env(TRIAL_ACTIVITY)]
set activity [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity $name [list $density $duty]
  }
}
close $file
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "ACTIVITY $annotated pins and ports of [dict size $activity] annotated"

set out $build_dir/place_power
file mkdir $out
report_power > $out/power.rpt
