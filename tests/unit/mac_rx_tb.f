--timescale 1ns/1ps
+incdir+rtl
rtl/mac_rx.sv
tests/unit/mac_rx_tb.sv
