# Every pin of revision B in scan shift and capture, timed against the scan clock

set scan_inputs [get_ports {rst_n mac_data[*] mac_valid mac_last spi_sck spi_cs_n spi_mosi test_mode scan_en}]
set_input_delay -clock clk_core -max 20.0 $scan_inputs
set_input_delay -clock clk_core -min 0.0 $scan_inputs

# mac_clk forwards the core clock in scan (clk_mac_out), so it has no delay here.
set scan_outputs [get_ports {mac_ready dac_data[5] dac_data[6] dac_data[7] spi_miso spi_irq}]
set_output_delay -clock clk_core -max 20.0 $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs

# The reader's flops drive the upper DAC pins and dac_txen, and in revision
# B's placement chains 0 to 4 end on its flops, so these pins count against
# clk_sample. A placement that ends a chain elsewhere moves its pin to the
# list above (scan chain description).
set sample_outputs [get_ports {dac_data[0] dac_data[1] dac_data[2] dac_data[3] dac_data[4] dac_data[8] dac_data[9] dac_data[10] dac_data[11] dac_txen}]
set_output_delay -clock clk_sample -max 20.0 $sample_outputs
set_output_delay -clock clk_sample -min 0.0 $sample_outputs

# The TAP stays on its own clock in scan, so its pins count against TCK.
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock clk_tck -max 20.0 $jtag_inputs
set_input_delay -clock clk_tck -min 0.0 $jtag_inputs

set_output_delay -clock clk_tck -max 15.0 [get_ports jtag_tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports jtag_tdo]
