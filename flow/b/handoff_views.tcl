# Hand-off views of revision B: netlist, abstract and the constraints of each mode

source flow/b/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT)
set out $::env(HANDOFF_DIR)

# netlist and abstract
# Bond pads, pad fillers and corner cells carry no logic and have no timing
# view, and the kit has no model of the bond pad, so they are left out.
write_verilog -remove_cells [concat $bond_pad $io_fillers $io_corner] $out/$design.v
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# constraints of every mode on the built trees
set_mode func
read_constraints $func_sdc
set_propagated_clock [all_clocks]
foreach mode {bist scan_shift scan_capture} {
  read_sdc -mode $mode [dict get $mode_sdc $mode]
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# The timer writes each library cell under its slow-corner library. We
# replace the library's name with a wildcard, so that the files read at
# every corner.
foreach mode [dict keys $mode_sdc] {
  write_sdc -mode $mode $out/$mode.sdc
  set file [open $out/$mode.sdc]
  set text [read $file]
  close $file
  set file [open $out/$mode.sdc w]
  puts -nonewline $file [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]
  close $file
}
