# Clock-domain crossings of every mode, revision B

# Revision B gates most register groups through the clock-gate wrapper, and
# an enable that reads another clock's data is as much a crossing as a data
# pin. Each bound below therefore ends at the data pins of the unit's
# registers and at the GATE pins of its clock-gate cells. Two enables read an
# unrelated clock, both in out_reader and both from out_copy's held
# descriptor (sym_desc[2], through accept): u_sample_gate and u_n_row_gate.
# Run record b-crossings tells how they were found.
#
# In scan capture the tester pulses clk_core and clk_sample together, on one
# waveform (test description, tester waveforms), so the paths between
# out_reader and out_copy are synchronous there: their hold is timed and
# repaired like any other path. In scan shift the flops take their scan inputs
# and scan_en holds the clock gates open, so the cuts below stand there as in
# the other modes. The mode file sets scan_capture.
proc crossing_endpoints {pattern} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match $pattern/D [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" $pattern.u_cell] {
    lappend pins [get_pins [get_full_name $gate]/GATE]
  }
  return $pins
}

# out_reader to out_copy: the Gray count, the toggles and the reset acknowledge
# pass two-flop synchronizers, and the start count is held until the next
# acknowledge. A bound under one core period keeps the Gray bits in order.
set copy_inputs [crossing_endpoints u_core.u_out_copy.*]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sample] -to $copy_inputs
if {!$scan_capture} {
  set_false_path -hold -from [get_clocks clk_sample] -to $copy_inputs ;# the synchronizer or the held data takes care of hold
}

# out_copy and the register file to out_reader: the request toggle, the held
# descriptor, the reset request and the datapath reset level. The descriptor
# also reaches the enables of the sample count's and the row address's clock
# gates, which open only on a pending request, while it is held. In BIST mode
# the output buffer's port-B reads come across here too.
set reader_inputs [crossing_endpoints u_core.u_out_reader.*]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $reader_inputs
if {!$scan_capture} {
  set_false_path -hold -from [get_clocks clk_core] -to $reader_inputs ;# the synchronizer or the held data takes care of hold
}

# TAP to the memory test: the start toggle into its synchronizer.
set bist_inputs [crossing_endpoints u_core.u_mbist.*]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_tck] -to $bist_inputs
set_false_path -hold -from [get_clocks clk_tck] -to $bist_inputs ;# the synchronizer or the held data takes care of hold

# Outside BIST the output buffer's port B runs on clk_sample, and its read data
# still reach the BIST collars, which use them only in BIST mode. We bound them
# like a crossing rather than cut them.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sample] -to $bist_inputs
set_false_path -hold -from [get_clocks clk_sample] -to $bist_inputs ;# the collars ignore these data outside BIST

# memory test to the TAP: the status word, captured only while its
# synchronized done and running bits are steady
set tap_inputs [crossing_endpoints u_core.u_jtag_tap.*]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $tap_inputs
set_false_path -hold -from [get_clocks clk_core] -to $tap_inputs ;# the synchronizer or the held data takes care of hold
