# Multiplier lane built apart, at the core clock of constraints/clocks.tcl

create_clock -name clk_core -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The operand comes from the butterfly registers through the issue decode
# and an eight-way choice, which is given about a quarter of the period. The
# twiddle comes straight from the twiddle unit's registers.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {operand* twiddle*}]
set_input_delay 2.2 -clock clk_core [get_ports operand*]
set_input_delay 0.4 -clock clk_core [get_ports twiddle*]

# The product is a register, read by the delay line and the write-back choice.
set_output_delay 2.0 -clock clk_core [all_outputs]
set_load 0.02 [all_outputs]
