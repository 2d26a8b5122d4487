# Pamlico-TX revision B die: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the 33,000-cell estimate
cells = 66000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% at 1.25 times the worse workload's power, since a static drop scales with current
ir_drop_pct = 1.6

# Signals run on Metal1 to Metal5. The routing check's top layer counts ports,
# and this die's ports are its bond pads on TopMetal2, so the signal-layer rule
# is the goal on signal wire above Metal5 at the end of this file.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

# clocks, functional and memory BIST
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.695

[[timing.clock]]
name = ["clk_mac"]
modes = ["func", "bist"]
period_ns = 26.085

[[timing.clock]]
name = ["clk_sample"]
modes = ["func", "bist"]
period_ns = 13.333

# clocks, scan shift and capture
[[timing.clock]]
name = ["clk_core", "clk_sample"]
modes = ["scan_shift", "scan_capture"]
period_ns = 50.0

[[timing.clock]]
name = ["clk_tck"]
period_ns = 50.0

# uncertainty
[[timing.clock]]
name = ["clk_sample", "clk_dac_out"]
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# MAC port on the forwarded core/3 clock
[[timing.port]]
name = ["mac_*"]
modes = ["func", "bist"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 10.0]
against = "pin"

# DAC port on the forwarded sample clock
[[timing.port]]
name = ["dac_*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.3]
against = "pin"

# JTAG: TCK runs at 20 MHz in every mode, and TDO leaves on the falling edge
[[timing.port]]
name = ["jtag_*"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 15.0]
against = "pin"

# every other port in scan shift and capture
[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# board drive and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# throughput and test time
[[goal]]
figure = "bench_symbol_cycles"
max = 4800

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# signal routing on Metal1 to Metal5: the signal wire on TopMetal1 and
# TopMetal2 is the total less that on the five lower layers (the margin
# covers the rounding of six figures)
[[goal]]
figure = "signal_wire_above_metal5_um"
value = "wire_length_um - wire_length_Metal1_um - wire_length_Metal2_um - wire_length_Metal3_um - wire_length_Metal4_um - wire_length_Metal5_um"
max = 5.0

# die outline at RTL freeze: 54% utilization outside macros, halos and the
# notch gives 3,048.96 by 2,400.30 um (439 rows)
[[goal]]
figure = "die_area_um2"
max = 7318419

# workload power at the typical corner: 55.09 mW on the routed freeze
# trial, and 5% for hold and repair buffers, the ECO stage, fill and spares
[[goal]]
figure = "power_mw"
max = 57.8
