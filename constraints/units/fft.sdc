# Transform built apart, at the core clock of constraints/clocks.tcl

create_clock -name clk_core -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# control and load words from the mapper and the output copy
set core_inputs [get_ports {rst_n clear load_valid load_bin* load_data* load_use1 load_last load_gi* load_burst_* copy_req copy_index* stash_req stash_write stash_addr* stash_wdata* sym_release}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $core_inputs
set_input_delay 2.0 -clock clk_core $core_inputs

# The bank read data come from the memories, whose slow-corner access time
# is about 6.6 ns. They go straight into bank_q.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports bank_a_rdata*]
set_input_delay 6.8 -clock clk_core [get_ports bank_a_rdata*]

# Grants and read words feed logic in the mapper and the output copy, so
# half the period is left to them. Bank pins go to the memories, the enables
# through the wrapper's scan hold gate, and the memories' setup time is below
# zero.
set_output_delay 4.0 -clock clk_core [get_ports {load_ready load_first_write sym_avail sym_gi* sym_burst_* copy_gnt copy_rdata* copy_rvalid stash_gnt stash_rdata* stash_rvalid}]
set_output_delay 1.5 -clock clk_core [get_ports {bank_a_enable* bank_a_addr* bank_b_*}]
set_load 0.02 [all_outputs]
