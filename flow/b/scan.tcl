# Scan stitching of revision B: the released rules of flow/scan.tcl, with
# one change in stitch_scan_chains. Where a chain's last flop was the first
# stage of a synchronizer, the released rule swapped it with the flop before
# it, which may sit in the other clock domain: the chain then changed clock
# twice and its second lockup latch took the first one's name (a placement of
# revision B's floorplan stopped there). Here the last flop changes places
# with the nearest flop of its own domain; where the chain has none, the
# released swap stands and each lockup latch gets a name of its own.

source flow/scan.tcl

# Chains run west to east in bands of equal count, in columns of 50 um with
# the direction turning from column to column. Core flops come before sample
# flops in each chain, so a chain changes clock at most once.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {50 * $dbu}]
  set flops {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [scan_domain $inst] $x $y]
  }
  set count [llength $flops]
  set flops [lsort -integer -index 3 $flops]
  set test_mode [pad_core_net [pad test_mode] p2c]
  set lengths {}
  set lockups 0

  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst domain x y
      set slot [expr {$x / $column}]
      set rank [expr {$domain eq "clk_core" ? 0 : 1}]
      set height [expr {$slot % 2 ? -$y : $y}]
      lappend ordered [list $inst $rank $slot $height $domain]
    }
    set ordered [lsort -integer -index 3 $ordered]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    # A chain never ends on the first stage of a synchronizer. The last flop
    # changes places with the nearest one before it in its own clock domain
    # that is no first stage, so the chain still changes clock at most once.
    set tail [lindex $ordered end]
    if {[string match *.stage1* [[lindex $tail 0] getName]]} {
      set swap -1
      for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
        set entry [lindex $ordered $index]
        if {[lindex $entry 4] eq [lindex $tail 4] && ![string match *.stage1* [[lindex $entry 0] getName]]} {
          set swap $index
          break
        }
      }
      if {$swap < 0} {
        # no such flop: the released swap, and the chain changes clock twice
        set swap [expr {[llength $ordered] - 2}]
        set entry [lindex $ordered $swap]
      }
      set ordered [lreplace $ordered $swap $swap $tail]
      set ordered [lreplace $ordered end end $entry]
    }

    set previous [pad_core_net [bus_pad mac_data $chain] p2c]
    set previous_inst NULL
    set chain_lockups 0
    set previous_domain ""
    foreach entry $ordered {
      lassign $entry inst rank slot height domain
      if {$previous_inst ne "NULL" && $domain ne $previous_domain} {
        set suffix [expr {$chain_lockups ? "_[expr {$chain_lockups + 1}]" : ""}]
        set latch [new_cell $::lockup_latch "scan_lockup_$chain$suffix" $previous_inst]
        set tie [new_cell sg13g2_tiehi "scan_lockup_tie_$chain$suffix" $previous_inst]
        incr chain_lockups
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [output_net $tie L_HI]
        set previous [output_net $latch Q]
        incr lockups
      }
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
      set previous_inst $inst
      set previous_domain $domain
    }
    lappend lengths [llength $ordered]

    # scan_out shares the DAC pin: a mux under test_mode in front of the pad
    set pad [$block findInst [bus_pad dac_data $chain]]
    set functional [[$pad findITerm c2p] getNet]
    set mux [new_cell $::scan_mux "scan_out_mux_$chain" $pad]
    set pin_net [new_net "scan_out_pad_$chain"]
    [$pad findITerm c2p] disconnect
    [$pad findITerm c2p] connect $pin_net
    [$mux findITerm X] connect $pin_net
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    set box [$pad getBBox]
    $mux setLocation [expr {[[$block getCoreArea] xMax] - 20 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  puts "SCAN chains [join $lengths { }] flops, $lockups lockup latches"
}
