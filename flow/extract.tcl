# Extraction of the routed wires, read back for timing

# Each bond pad reaches its I/O cell through abutting pin shapes and no wire,
# and extraction counts its stacked plates as 1.6 pF of load. We leave these
# nets out of the SPEF, as an extraction of wires alone does. Options that the
# layout tool needs beyond OpenROAD's come from the PRE_EXTRACT_TCL hook.
proc extract_wires {spef} {
  set extract_args {}
  if {[info exists ::env(PRE_EXTRACT_TCL)]} {
    source $::env(PRE_EXTRACT_TCL)
  }
  set block [ord::get_db_block]
  set pad_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bond_pad} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend pad_nets [[$term getNet] getName]
      }
    }
  }
  set wired_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $pad_nets} continue
    lappend wired_nets [$net getName]
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$extract_args
  write_spef -nets [get_nets $wired_nets] $spef
}

proc read_extraction {spef} {
  extract_wires $spef
  read_spef $spef
}

# Sign-off extracts the nominal capacitance and times the slow corner with
# 1.12 times it and the fast corner with 0.88 times it. The scenes take
# these copies when they are made, so this comes before flow/modes.tcl.
proc read_corner_extraction {stem} {
  extract_wires $stem.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/scale_spef.py $stem.spef $factor $stem.$corner.spef
    read_spef -name $corner $stem.$corner.spef
    dict set ::corner_spef $corner $corner
  }
}
