# Parasitics and timing model of the finished die at one corner

source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# corner libraries
# The pads name a corner by both supplies, and the memories' fast corner is
# at -55 C.
set io_corners {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
}
set corner $::env(HANDOFF_CORNER)
set libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
  $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $corner].lib]
foreach master $ram_masters {
  lappend libs $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
}
foreach lib $libs {
  read_liberty $lib
}

read_db $::env(HANDOFF_LAYOUT)

# parasitics
set out $::env(HANDOFF_DIR)
# The extraction rules are nominal. The corner's copy carries 1.12 times the
# capacitance at the slow corner and 0.88 times at the fast one, as sign-off
# times them.
source flow/extract.tcl
set factors {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
extract_wires $out/${design}_nominal_$corner.spef
exec python3 scripts/scale_spef.py $out/${design}_nominal_$corner.spef [dict get $factors $corner] \
  $out/${design}_$corner.spef
file delete $out/${design}_nominal_$corner.spef
read_spef $out/${design}_$corner.spef

# timing model of the functional mode
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
