diff -ru a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -9,6 +9,7 @@
   input  logic        tdi,
   output logic        tdo,
   output logic        bist_start_toggle,
+  output logic        test_logic_reset,
   input  logic [15:0] bist_status
 );
 
@@ -38,10 +39,11 @@
   } state_t;
 
   state_t state;
+  state_t tap_state;
   state_t state_next;
 
   always_comb begin
-    case (state)
+    case (tap_state)
       TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
       RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
       SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
@@ -62,14 +64,22 @@
     endcase
   end
 
+  // Test-Logic-Reset has a flop of its own, which overrides the other state
+  // bits. The core reads it through a synchronizer, and because it is part of
+  // the state, no power-up value can show Test-Logic-Reset while the
+  // controller acts as if it were elsewhere.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       state <= TEST_LOGIC_RESET;
+      test_logic_reset <= 1'b1;
     end else begin
       state <= state_next;
+      test_logic_reset <= state_next == TEST_LOGIC_RESET;
     end
   end
 
+  assign tap_state = test_logic_reset ? TEST_LOGIC_RESET : state;
+
   // instruction register
   logic [3:0] ir_shift;
   logic [3:0] instruction;
@@ -79,7 +89,7 @@
       ir_shift <= 4'd0;
       instruction <= IR_IDCODE;
     end else begin
-      case (state)
+      case (tap_state)
         TEST_LOGIC_RESET: instruction <= IR_IDCODE;
         CAPTURE_IR:       ir_shift <= 4'b0001;
         SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
@@ -138,9 +148,9 @@
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       dr_shift <= 32'd0;
-    end else if (state == CAPTURE_DR) begin
+    end else if (tap_state == CAPTURE_DR) begin
       dr_shift <= dr_capture;
-    end else if (state == SHIFT_DR) begin
+    end else if (tap_state == SHIFT_DR) begin
       dr_shift <= {dr_in_31, dr_shift[31:17], dr_in_15, dr_shift[15:2], dr_in_0};
     end
   end
@@ -151,7 +161,7 @@
     if (!trst_n) begin
       bist_start_toggle <= 1'b0;
     end else begin
-      bist_start_toggle <= state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift[0];
+      bist_start_toggle <= tap_state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift[0];
     end
   end
 
@@ -173,9 +183,9 @@
   always_ff @(negedge tck or negedge tdo_rst_n) begin
     if (!tdo_rst_n) begin
       tdo <= 1'b0;
-    end else if (state == SHIFT_IR) begin
+    end else if (tap_state == SHIFT_IR) begin
       tdo <= ir_shift[0];
-    end else if (state == SHIFT_DR) begin
+    end else if (tap_state == SHIFT_DR) begin
       tdo <= dr_shift[0];
     end else begin
       tdo <= 1'b0;
diff -ru a/rtl/mbist.sv b/rtl/mbist.sv
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -8,6 +8,7 @@
   input  logic         rst_n,
   input  logic         test_mode,
   input  logic         start_toggle,
+  input  logic         tap_reset,
   output logic         bist_active,
   output logic         bist_done,
   output logic [15:0]  bist_status,
@@ -55,7 +56,29 @@
     end
   end
 
-  assign start = start_sync && !start_last && !test_mode;
+  // TAP reset seen since rst_n
+  // The TAP keeps its state through rst_n and its flops power up at random, so
+  // a request is taken only after the controller has been in Test-Logic-Reset
+  // with no request pending. A level or pulse left from power-up is ignored.
+  logic tap_reset_sync;
+  logic tap_reset_seen;
+
+  sync_2ff u_sync_tap_reset (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (tap_reset),
+    .q     (tap_reset_sync)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tap_reset_seen <= 1'b0;
+    end else if (tap_reset_sync && !start_sync) begin
+      tap_reset_seen <= 1'b1;
+    end
+  end
+
+  assign start = start_sync && !start_last && tap_reset_seen && !test_mode;
 
   // sequence
   typedef enum logic [3:0] {
diff -ru a/rtl/pamlico_core.sv b/rtl/pamlico_core.sv
--- a/rtl/pamlico_core.sv
+++ b/rtl/pamlico_core.sv
@@ -111,6 +111,7 @@
   wire        bist_done;
   wire [15:0] bist_status;
   wire        bist_start_toggle;
+  wire        tap_test_logic_reset;
   wire [5:0]  map_valid_set;
   wire [5:0]  map_valid_clear;
   wire [5:0]  map_valid;
@@ -611,6 +612,7 @@
     .tdi               (jtag_tdi),
     .tdo               (jtag_tdo),
     .bist_start_toggle (bist_start_toggle),
+    .test_logic_reset  (tap_test_logic_reset),
     .bist_status       (bist_status)
   );
 
@@ -619,6 +621,7 @@
     .rst_n            (rst_core_n),
     .test_mode        (test_mode),
     .start_toggle     (bist_start_toggle),
+    .tap_reset        (tap_test_logic_reset),
     .bist_active      (bist_active),
     .bist_done        (bist_done),
     .bist_status      (bist_status),
