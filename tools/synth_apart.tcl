# tools/synth.tcl with chosen modules built apart and read back as netlists
#
#   gatesyn synth_apart.tcl SYNTH_TCL unit OUT_DIR MODULE UNIT_SDC FIGURES RTL_FILE...
#   gatesyn synth_apart.tcl SYNTH_TCL top OUT_DIR UNITS RTL_FILE...

set synth_tcl [lindex $argv 0]
set apart_mode [lindex $argv 1]
set out_dir [lindex $argv 2]

# SYNTH_THREADS replaces the thread count, which does not change the netlist.
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} {
  rename set_thread_count set_thread_count_as_written
  proc set_thread_count {count} {
    set_thread_count_as_written $::env(SYNTH_THREADS)
  }
}

switch -- $apart_mode {
  unit {
    # MODULE alone under UNIT_SDC, written to OUT_DIR/MODULE.v. Only read_rtl,
    # read_sdc and write_netlist are wrapped, so the unit keeps the libraries,
    # cell choices and register rules of the chip.
    set unit_module [lindex $argv 3]
    set unit_sdc [file normalize [lindex $argv 4]]
    set unit_figures [lindex $argv 5]
    set argv [list $out_dir {*}[lrange $argv 6 end]]

    # A unit alone is placed on a far smaller die than the chip's, so its
    # wires come out short and its heavy nets too weak once the chip holds
    # them. Scale the wires up with FIGURES (such as "wires 1.6").
    rename read_rtl read_rtl_as_written
    proc read_rtl {args} {
      if {$::unit_figures ne ""} {
        set_layout_estimate -figures $::unit_figures
      }
      set top [lsearch -exact $args -top]
      if {$top < 0} {
        error "synth_apart.tcl: read_rtl of $::synth_tcl names no -top"
      }
      lset args [expr {$top + 1}] $::unit_module
      read_rtl_as_written {*}$args
    }

    # The chip's constraints name objects of the top, so the unit gets its own.
    rename read_sdc read_sdc_as_written
    proc read_sdc {args} {
      read_sdc_as_written {*}[lrange $args 0 end-1] $::unit_sdc
    }

    rename write_netlist write_netlist_as_written
    proc write_netlist {args} {
      write_netlist_as_written {*}[lrange $args 0 end-1] \
        [file join [file dirname [lindex $args end]] $::unit_module.v]
    }
  }

  top {
    # pamlico_tx with each {MODULE NETLIST INSTANCES} of UNITS read as NETLIST
    # in place of rtl/MODULE.sv, and held at INSTANCES if that pattern is
    # given. An empty UNITS is the plain run.
    set unit_list [lindex $argv 3]
    set argv [list $out_dir {*}[lrange $argv 4 end]]

    rename read_rtl read_rtl_as_written
    proc read_rtl {args} {
      foreach unit $::unit_list {
        lassign $unit module netlist
        set source [lsearch -all -regexp $args "(^|/)${module}\\.sv\$"]
        if {[llength $source] != 1} {
          error "synth_apart.tcl: no single source of $module among the files of read_rtl"
        }
        if {![file readable $netlist]} {
          error "synth_apart.tcl: no netlist $netlist for $module"
        }
        lset args [lindex $source 0] [file normalize $netlist]
      }
      read_rtl_as_written {*}$args
    }

    # Hold the units' cells and nets. Without dont_touch on the nets the top
    # puts inverter pairs on heavy nets of a unit, and not the same ones from
    # one run to the next.
    rename read_sdc read_sdc_as_written
    proc read_sdc {args} {
      read_sdc_as_written {*}$args
      foreach unit $::unit_list {
        lassign $unit module netlist instances
        if {$instances eq ""} {
          continue
        }
        set cells [get_cells -quiet $instances]
        if {[llength $cells] == 0} {
          error "synth_apart.tcl: no instance of $module is named $instances"
        }
        set_dont_touch $cells
        set_dont_touch [get_nets $instances.*]
      }
    }
  }

  default {
    error "synth_apart.tcl: mode must be unit or top, not '$apart_mode'"
  }
}

source $synth_tcl
