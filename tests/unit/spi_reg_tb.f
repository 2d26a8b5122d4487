--timescale 1ns/1ps
rtl/sync_2ff.sv
rtl/spi_target.sv
rtl/reg_file.sv
tests/unit/spi_reg_tb.sv
