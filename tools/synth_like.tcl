# Synthesis by tools/synth.tcl, with the operator choices written or followed:
#
#   gatesyn tools/synth_like.tcl OUT_DIR write  CHOICES RTL_FILE...
#       runs tools/synth.tcl and writes report_choices to CHOICES after the
#       synthesize step (the netlist must equal the plain run's, byte for byte)
#   gatesyn tools/synth_like.tcl OUT_DIR follow CHOICES RTL_FILE...
#       runs tools/synth.tcl with synthesize -like CHOICES, so that operators
#       whose text is unchanged are built as in the run that wrote CHOICES,
#       and writes this run's own choices to OUT_DIR/choices.txt
#
# tools/synth.tcl is read as it stands: only its synthesize command is
# wrapped here, so both modes keep every other setting of the plain run.
# With SYNTH_KEEP_IN_PLACE set to module names (a trial of the release 1.2
# reference, not the flow), those modules are kept, each built in place, and
# the netlist is written flat.

set like_mode [lindex $argv 1]
set like_file [lindex $argv 2]
if {$like_mode ni {write follow}} {
  error "synth_like.tcl: mode must be write or follow, not '$like_mode'"
}
if {$like_mode eq "follow" && ![file readable $like_file]} {
  error "synth_like.tcl: no choices file $like_file"
}
set argv [list [lindex $argv 0] {*}[lrange $argv 3 end]]

rename synthesize synthesize_as_written
proc synthesize {args} {
  global like_mode like_file
  if {$like_mode eq "follow"} {
    synthesize_as_written {*}$args -like $like_file
    report_choices > [file join [lindex $::argv 0] choices.txt]
  } else {
    synthesize_as_written {*}$args
    report_choices > $like_file
  }
}

if {[info exists ::env(SYNTH_KEEP_IN_PLACE)] && $::env(SYNTH_KEEP_IN_PLACE) ne ""} {
  rename read_rtl read_rtl_as_written
  proc read_rtl {args} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_IN_PLACE)
    read_rtl_as_written {*}$args
  }
  rename write_netlist write_netlist_as_written
  proc write_netlist {args} {
    write_netlist_as_written -flat {*}$args
  }
}

source [file join [file dirname [info script]] synth.tcl]
