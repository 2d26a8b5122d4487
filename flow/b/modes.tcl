# Timing scenes of revision B after the clock trees: the functional mode
# first, the test modes on call, each from revision B's own constraints

set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $ram_masters {
  lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib $fast_libs {
  read_liberty $lib
}

# Once the wires are extracted, each scene takes the copy of its corner
# (read_corner_extraction of flow/extract.tcl), read before the scenes.
proc corner_parasitics {corner} {
  if {[info exists ::corner_spef]} {
    return [list -spef [dict get $::corner_spef $corner]]
  }
  return {}
}

define_scene func_slow -mode func -liberty $slow_libs {*}[corner_parasitics slow]
define_scene func_fast -mode func -liberty $fast_libs {*}[corner_parasitics fast]
set scene_names {func_slow func_fast}

# The test modes join for hold, since scan shift times the chains across the
# trees, and bist for setup as well: its port-B reads into the collars run on
# the core clock.
proc add_test_modes {} {
  foreach mode {bist scan_shift scan_capture} {
    read_sdc -mode $mode [dict get $::mode_sdc $mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs {*}[corner_parasitics slow]
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs {*}[corner_parasitics fast]
    lappend ::scene_names ${mode}_slow ${mode}_fast
  }
  set_mode func
}
