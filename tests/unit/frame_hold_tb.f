+define+FUNCTIONAL
--timescale 1ns/1ps
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
+incdir+rtl
rtl/sram_1p_512x64.sv
rtl/clock_gate.sv
rtl/mac_rx.sv
rtl/mapper_point.sv
rtl/mapper_count.sv
rtl/mapper.sv
tests/unit/frame_hold_tb.sv
