--timescale 1ns/1ps
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/sync_2ff.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/jtag_tap.sv
tests/unit/jtag_tap_tb.sv
