--timescale 1ns/1ps
rtl/fft_radix8.sv
tests/unit/fft_radix8_tb.sv
