diff -ru a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -16,7 +16,8 @@
   localparam logic [3:0]  IR_IDCODE      = 4'b0001;
   localparam logic [3:0]  IR_BIST_CTRL   = 4'b0100;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
-  localparam logic [31:0] IDCODE         = 32'h15054001;
+  // version field (bits 31:28): 1 in releases 1.0 and 1.1, 3 from release 1.2
+  localparam logic [31:0] IDCODE         = 32'h35054001;
 
   // controller
   typedef enum logic [3:0] {
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -247,7 +247,8 @@
   always_comb begin
     case (reg_addr)
       ADDR_ID:            read_data = 16'h5054;
-      ADDR_VERSION:       read_data = 16'h0001;
+      // 0x0001 in releases 1.0 and 1.1, 0x0005 from release 1.2
+      ADDR_VERSION:       read_data = 16'h0005;
       ADDR_CONTROL:       read_data = {14'd0, control};
       ADDR_STATUS:        read_data = {5'd0, frame_open, out_busy, dp_busy, 2'd0, status};
       ADDR_IRQ_ENABLE:    read_data = {10'd0, irq_enable};
