diff -ru a/tb/pamlico_tb.sv b/tb/pamlico_tb.sv
--- a/tb/pamlico_tb.sv
+++ b/tb/pamlico_tb.sv
@@ -36,7 +36,7 @@
   localparam logic [3:0]  IR_BIST_CTRL   = 4'b0100;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
   localparam logic [3:0]  IR_BYPASS      = 4'b1111;
-  localparam logic [31:0] IDCODE         = 32'h1505_4001;
+  localparam logic [31:0] IDCODE         = 32'h3505_4001;
 
   // Figures from the specification
   localparam int SYMBOL_CYCLES_MAX = 4800;
@@ -1207,7 +1207,7 @@
     foreach (reset_value[i])
       reset_value[i] = 16'd0;
     reset_value[REG_ID] = 16'h5054;
-    reset_value[REG_VERSION] = 16'h0001;
+    reset_value[REG_VERSION] = 16'h0005;
     reset_value[REG_CONTROL] = 16'h0003;
     spi_read_burst(REG_ID, 22);
     for (int i = 0; i < 22; i++) begin
@@ -1934,6 +1934,8 @@
     note("TAP reset by TMS");
     tap_reset();
     check_idcode();
+    // the revision that tells release 1.2 from 1.0 and 1.1, read over SPI
+    expect_register(REG_VERSION, 16'h0005);
     read_bist_status_tap(status);
     if (status != 16'h0000)
       fail($sformatf("BIST_STATUS over JTAG reads %04h after the TAP reset, expected 0000", status));
diff -ru a/tb/unit/jtag_tap_tb.sv b/tb/unit/jtag_tap_tb.sv
--- a/tb/unit/jtag_tap_tb.sv
+++ b/tb/unit/jtag_tap_tb.sv
@@ -209,9 +209,9 @@
 
     // IDCODE after reset, also when read in two parts around Pause-DR
     shift_dr(32'h0, 32, 0, dr);
-    check("IDCODE", dr, 32'h15054001);
+    check("IDCODE", dr, 32'h35054001);
     shift_dr(32'h0, 32, 13, dr);
-    check("IDCODE across a pause", dr, 32'h15054001);
+    check("IDCODE across a pause", dr, 32'h35054001);
 
     // instruction capture and BYPASS
     shift_ir(4'b1111, ir_captured);
@@ -229,7 +229,7 @@
     // Test-Logic-Reset through TMS brings back IDCODE
     reset_by_tms();
     shift_dr(32'h0, 32, 0, dr);
-    check("IDCODE after TMS reset", dr, 32'h15054001);
+    check("IDCODE after TMS reset", dr, 32'h35054001);
     for (int state = 0; state < 16; state++) begin
       if (!visited[state]) begin
         $error("controller state %0d never reached", state);
@@ -286,7 +286,7 @@
     trst_n = 1'b1;
     idle(1);
     shift_dr(32'h0, 32, 0, dr);
-    check("IDCODE after TRST", dr, 32'h15054001);
+    check("IDCODE after TRST", dr, 32'h35054001);
 
     $display("jtag_tap: %0d errors", errors);
     if (errors == 0) begin
diff -ru a/tb/unit/spi_reg_tb.sv b/tb/unit/spi_reg_tb.sv
--- a/tb/unit/spi_reg_tb.sv
+++ b/tb/unit/spi_reg_tb.sv
@@ -348,7 +348,7 @@
     // reset values in one burst, 0x0000 to 0x000A
     spi_read(16'h0000, 11);
     check("ID", read_words[0], 16'h5054);
-    check("VERSION", read_words[1], 16'h0001);
+    check("VERSION", read_words[1], 16'h0005);
     check("CONTROL", read_words[2], 16'h0003);
     check("STATUS", read_words[3], 16'h0300);
     check("IRQ_ENABLE", read_words[4], 16'h0000);
