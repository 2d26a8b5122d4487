diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,7 +13,17 @@
 before. DAC pins are sampled on the falling edge of dac_clk. scan_en is held
 low, and test_mode is held low outside the test-mode checks. jtag_trst_n
 starts high and falls at 1 ns, because the simulator applies the TAP reset
-only on an edge of the pin while TCK is stopped.
+only on an edge of the pin while TCK is stopped. The powerup run is the
+exception and never pulls it low.
+
+The TAP keeps its state through rst_n, so the memory test takes a start only
+after the TAP has been in Test-Logic-Reset since rst_n released, with no
+request pending. That reset comes from jtag_trst_n or from five TCK cycles
+with TMS high, and a start requested before it is ignored. The bench keeps
+to this rule: after every rst_n it resets the TAP before a BIST_CTRL update.
+Because an RTL simulation starts the TAP's flops at zero, the powerup run
+meets a start request left from power-up only when the flops start at
+random, as in a simulation of the netlist.
 
 A case run writes the mask and the maps that its frames name from
 tonemap.hex in SPI bursts. ROBO frames read only the mask, so the robo case
@@ -55,6 +65,14 @@
    * - host
      - blocks, frame 2
      - The steps in the table below, in its order
+   * - powerup
+     - blocks, frame 2
+     - The TAP is left as it powered up, with jtag_trst_n high and TCK
+       still, while the frame is written, sent and compared sample by
+       sample. BIST_STATUS, STATUS, CONTROL and MAP_VALID must then show
+       that no memory test ran. The TAP is reset by TMS alone, IDCODE is
+       read, and BIST_STATUS read through the TAP must be 0x0000 (not done,
+       not running). The SPI registers are read again after it
 
 The host run sends frame 2 of the blocks case, a single symbol on a map
 with every modulation. It writes that map and the mask once before the memory
@@ -79,7 +97,9 @@
      - CONTROL.dp_reset is set in mid-symbol and held past the end of the
        period. No burst starts, and the cut symbol is not counted
    * - TAP
-     - IDCODE after reset, BYPASS for every other code
+     - IDCODE after reset, BYPASS for every other code, and IDCODE again
+       after a reset by TMS. That reset is the one that both memory tests
+       need after the last rst_n
    * - BIST in mid-frame
      - The ports close, MAP_VALID is 0 and CONTROL.dp_reset stays set
        afterwards, and frames are refused until the maps are written again
@@ -97,10 +117,11 @@
        tests
    * - Test mode
      - Entered and left with rst_n low. mac_clk follows clk_core, SPI and
-       the TAP work, a tone-map write is lost, a BIST start is ignored, and
-       the MAC port takes a frame on clk_core and refuses it (no map is
-       valid). A word written to the tone map before test mode reads back
-       unchanged afterwards
+       the TAP work, a tone-map write is lost, and the MAC port takes a
+       frame on clk_core and refuses it (no map is valid). A BIST start is
+       ignored, and the TAP is reset by TMS before it so that only test_mode
+       holds it back. A word written to the tone map before test mode reads
+       back unchanged afterwards
 
 ``+seed`` sets the clk_sample phase and the sub-sample part of each reset
 step.
@@ -128,6 +149,7 @@
 
 The kit's pad model declares its pad pin inout, which Verilator rejects on
 rtl/pad_in.sv, so a direct run needs a plain model of the pad cells.
-Sign-off runs the eight runs from design.json. The team simulator's command
-is in tools/README.rst. That simulator starts registers unknown, and the MAC
-clock divider has no reset, so it needs registers started at zero there.
+Sign-off runs every run that the design description lists. The team
+simulator's command is in tools/README.rst. That simulator starts registers
+unknown, and the MAC clock divider has no reset, so it needs registers
+started at zero there.
diff -ru a/tb/pamlico_tb.sv b/tb/pamlico_tb.sv
--- a/tb/pamlico_tb.sv
+++ b/tb/pamlico_tb.sv
@@ -540,6 +540,7 @@
   localparam int TAP_SHIFT = 1;
   localparam int TAP_IR    = 2;
   localparam int TAP_DR    = 3;
+  localparam int TAP_RESET = 4;
 
   int          tap_operation = TAP_IDLE;
   logic [31:0] tap_data = 32'd0;
@@ -567,6 +568,12 @@
         tap_tms[2] = 1'b0;
         tap_length = 3;
       end
+      TAP_RESET: begin
+        for (int i = 0; i < 5; i++)
+          tap_tms[i] = 1'b1;
+        tap_tms[5] = 1'b0;
+        tap_length = 6;
+      end
       default: begin
         tap_tms[0] = 1'b1;
         tap_length = 1;
@@ -617,6 +624,11 @@
     tap_run(TAP_IDLE, 32'd0, 0);
   endtask
 
+  // Test-Logic-Reset by TMS alone, from any state, then Run-Test/Idle
+  task automatic tap_reset;
+    tap_run(TAP_RESET, 32'd0, 0);
+  endtask
+
   // From Run-Test/Idle to Shift-DR, where the TAP stays while TMS is low
   task automatic tap_enter_shift_dr;
     tap_run(TAP_SHIFT, 32'd0, 0);
@@ -676,7 +688,10 @@
   logic rst_n_early = 1'b0;
 
   // mac_ready as it stood half a core period before each mac_clk edge
+  // It is read 1 ps after the falling edge, so that a reset applied on that
+  // edge has reached mac_ready as well as rst_n.
   always @(negedge clk_core) begin
+    #0.001;
     mac_ready_early = mac_ready;
     rst_n_early = rst_n;
   end
@@ -1003,7 +1018,8 @@
     return SAMPLE_PERIOD * (burst_stop[frame] - burst_first[frame]) + 150000.0;
   endfunction
 
-  // Power-up with both reset pins low from time zero
+  // Power-up with rst_n low from time zero, and jtag_trst_n low from 1 ns in
+  // every run but the power-up one
   task automatic power_up(input realtime length);
     mac_blocked = 1'b1;
     dac_blocked = 1'b1;
@@ -1695,7 +1711,9 @@
   always @(posedge spi_irq)
     irq_rise_time = $realtime;
 
-  // IDCODE after reset, then each instruction
+  // IDCODE after reset, each instruction, then IDCODE again after a reset by
+  // TMS. The memory test takes a start only once the TAP has been reset since
+  // the last rst_n, and this reset is that one for both memory tests below.
   task automatic check_tap;
     note("TAP instructions");
     tap_idle();
@@ -1710,6 +1728,8 @@
     check_bypass(4'b0110);
     tap_instruction(4'b1010);
     check_bypass(4'b1010);
+    tap_reset();
+    check_idcode();
   endtask
 
   // The memory test in mid-frame runs on the maps that the earlier checks
@@ -1779,8 +1799,10 @@
     if (mac_clk_rises - rises < 31 || mac_clk_rises - rises > 33)
       fail($sformatf("mac_clk rose %0d times in 32 core cycles of test mode", mac_clk_rises - rises));
 
-    // SPI and the TAP work, the tone-map write is lost, and BIST does not start
-    tap_idle();
+    // SPI and the TAP work, the tone-map write is lost, and BIST does not
+    // start. The TAP is reset after the rst_n of the mode change, so that only
+    // test_mode holds the start back.
+    tap_reset();
     check_idcode();
     expect_register(REG_ID, 16'h5054);
     expect_register(REG_CONTROL, 16'h0003);
@@ -1887,10 +1909,52 @@
     check_test_mode();
   endtask
 
+  // The TAP is left as it powered up, with jtag_trst_n high and TCK still,
+  // until the short frame has gone out. A start request held in its flops
+  // must not start the memory test at rst_n, nor may a reset by TMS alone.
+  task automatic run_powerup;
+    logic [15:0] status;
+
+    load_case(SHORT_CASE);
+    deadline = 4.0e6;
+    short_time = frame_time(SHORT_FRAME);
+    power_up(300.0);
+    setup_short();
+
+    note("short frame with the TAP as it powered up");
+    arm_short();
+    stream_clear();
+    stream_frame(SHORT_FRAME);
+    mac_go();
+    wait_mac_idle(50000.0);
+    wait_dac_done(short_time);
+    check_counters(1, 0, burst_symbols(SHORT_FRAME));
+    check_no_bist();
+
+    note("TAP reset by TMS");
+    tap_reset();
+    check_idcode();
+    read_bist_status_tap(status);
+    if (status != 16'h0000)
+      fail($sformatf("BIST_STATUS over JTAG reads %04h after the TAP reset, expected 0000", status));
+    #(RESET_SETTLE);
+    check_no_bist();
+  endtask
+
+  // A memory test would have set bist_done, asserted the datapath reset and
+  // cleared the maps.
+  task automatic check_no_bist;
+    expect_register(REG_BIST_STATUS, 16'h0000);
+    expect_register(REG_STATUS, 16'h0000, STATUS_EVENTS);
+    expect_register(REG_CONTROL, 16'h0000);
+    expect_register(REG_MAP_VALID, short_map_valid());
+  endtask
+
   // Each test runs in a process of its own.
-  localparam int TEST_NONE = 0;
-  localparam int TEST_CASE = 1;
-  localparam int TEST_HOST = 2;
+  localparam int TEST_NONE    = 0;
+  localparam int TEST_CASE    = 1;
+  localparam int TEST_HOST    = 2;
+  localparam int TEST_POWERUP = 3;
 
   int test_started = TEST_NONE;
   bit test_finished = 1'b0;
@@ -1912,6 +1976,14 @@
     end
   end
 
+  initial begin
+    wait (test_started != TEST_NONE);
+    if (test_started == TEST_POWERUP) begin
+      run_powerup();
+      test_finished = 1'b1;
+    end
+  end
+
   // Main
   initial begin
     clk_core = 1'b0;
@@ -1947,15 +2019,19 @@
     join_none
 
     // TCK does not run at power-up, so the simulator applies the TAP reset
-    // only on an edge of jtag_trst_n. The pin starts high and falls at 1 ns.
+    // only on an edge of jtag_trst_n. The pin starts high and falls at 1 ns,
+    // except in the power-up run, which never resets the TAP through it.
     #(1.0);
-    jtag_trst_n = 1'b0;
+    if (test_name != "powerup")
+      jtag_trst_n = 1'b0;
 
     case (test_name)
       "workload", "qam917", "refused", "robo", "blocks", "mapswitch", "long_gi":
         test_started = TEST_CASE;
       "host":
         test_started = TEST_HOST;
+      "powerup":
+        test_started = TEST_POWERUP;
       default:
         fail({"unknown test '", test_name, "'"});
     endcase
diff -ru a/tb/unit/jtag_tap_tb.sv b/tb/unit/jtag_tap_tb.sv
--- a/tb/unit/jtag_tap_tb.sv
+++ b/tb/unit/jtag_tap_tb.sv
@@ -4,11 +4,12 @@
 module jtag_tap_tb;
 
   logic        tck = 1'b0;
-  logic        trst_n = 1'b0;
+  logic        trst_n = 1'b1;
   logic        tms = 1'b1;
   logic        tdi = 1'b0;
   logic        tdo;
   logic        bist_start_toggle;
+  logic        test_logic_reset;
   logic [15:0] bist_status = 16'd0;
 
   // the status comes from the core clock
@@ -28,6 +29,7 @@
     .tdi               (tdi),
     .tdo               (tdo),
     .bist_start_toggle (bist_start_toggle),
+    .test_logic_reset  (test_logic_reset),
     .bist_status       (bist_status)
   );
 
@@ -60,6 +62,74 @@
     if (bist_start_toggle) start_high++;
   end
 
+  // reference controller, stepped by the TMS that the bench drives
+  localparam int TEST_LOGIC_RESET = 0;
+  localparam int RUN_TEST_IDLE    = 1;
+  localparam int SELECT_DR        = 2;
+  localparam int CAPTURE_DR       = 3;
+  localparam int SHIFT_DR         = 4;
+  localparam int EXIT1_DR         = 5;
+  localparam int PAUSE_DR         = 6;
+  localparam int EXIT2_DR         = 7;
+  localparam int UPDATE_DR        = 8;
+  localparam int SELECT_IR        = 9;
+  localparam int CAPTURE_IR       = 10;
+  localparam int SHIFT_IR         = 11;
+  localparam int EXIT1_IR         = 12;
+  localparam int PAUSE_IR         = 13;
+  localparam int EXIT2_IR         = 14;
+  localparam int UPDATE_IR        = 15;
+
+  function automatic int next_state(input int state, input logic tms_value);
+    case (state)
+      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
+      RUN_TEST_IDLE:    return tms_value ? SELECT_DR : RUN_TEST_IDLE;
+      SELECT_DR:        return tms_value ? SELECT_IR : CAPTURE_DR;
+      CAPTURE_DR:       return tms_value ? EXIT1_DR : SHIFT_DR;
+      SHIFT_DR:         return tms_value ? EXIT1_DR : SHIFT_DR;
+      EXIT1_DR:         return tms_value ? UPDATE_DR : PAUSE_DR;
+      PAUSE_DR:         return tms_value ? EXIT2_DR : PAUSE_DR;
+      EXIT2_DR:         return tms_value ? UPDATE_DR : SHIFT_DR;
+      UPDATE_DR:        return tms_value ? SELECT_DR : RUN_TEST_IDLE;
+      SELECT_IR:        return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
+      CAPTURE_IR:       return tms_value ? EXIT1_IR : SHIFT_IR;
+      SHIFT_IR:         return tms_value ? EXIT1_IR : SHIFT_IR;
+      EXIT1_IR:         return tms_value ? UPDATE_IR : PAUSE_IR;
+      PAUSE_IR:         return tms_value ? EXIT2_IR : PAUSE_IR;
+      EXIT2_IR:         return tms_value ? UPDATE_IR : SHIFT_IR;
+      default:          return tms_value ? SELECT_DR : RUN_TEST_IDLE;
+    endcase
+  endfunction
+
+  int expected_state = TEST_LOGIC_RESET;
+  bit visited [16];
+
+  always @(posedge tck or negedge trst_n) begin
+    if (!trst_n)
+      expected_state = TEST_LOGIC_RESET;
+    else
+      expected_state = next_state(expected_state, tms);
+  end
+
+  // test_logic_reset is high in Test-Logic-Reset and in no other state
+  task automatic check_test_logic_reset(input string when);
+    if (test_logic_reset !== (expected_state == TEST_LOGIC_RESET)) begin
+      $error("test_logic_reset is %b %s, with the controller in state %0d",
+             test_logic_reset, when, expected_state);
+      errors++;
+    end
+  endtask
+
+  always @(negedge tck) begin
+    visited[expected_state] = 1'b1;
+    check_test_logic_reset("after a TCK edge");
+  end
+
+  always @(negedge trst_n) begin
+    #1;
+    check_test_logic_reset("in jtag reset");
+  end
+
   // one TCK cycle: TMS and TDI change after the falling edge, TDO is read at the rising edge
   task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
     tms = tms_value;
@@ -76,6 +146,13 @@
     repeat (cycles) clock(1'b0, 1'b0, ignored);
   endtask
 
+  // sixteen TCK cycles with this TMS, bit 0 first
+  task automatic walk(input logic [15:0] pattern);
+    logic ignored;
+    for (int i = 0; i < 16; i++)
+      clock(pattern[i], 1'b0, ignored);
+  endtask
+
   task automatic reset_by_tms();
     logic ignored;
     repeat (5) clock(1'b1, 1'b0, ignored);
@@ -121,8 +198,12 @@
   logic [3:0]  ir_captured;
   logic [31:0] dr;
 
+  // The simulator applies the TAP reset only on an edge of trst_n, so the
+  // pin starts high and falls at 1 ns.
   initial begin
-    #120;
+    #1;
+    trst_n = 1'b0;
+    #119;
     trst_n = 1'b1;
     idle(2);
 
@@ -141,10 +222,20 @@
     shift_dr(32'h0000_00C3, 9, 0, dr);
     check("unused code as BYPASS", dr, 32'h0000_0186);
 
+    // both columns with their pauses, from Run-Test/Idle back to it; TDI
+    // stays low, so Update-IR loads 0b0000 (BYPASS)
+    walk(16'b0110_1001_1110_1001);
+
     // Test-Logic-Reset through TMS brings back IDCODE
     reset_by_tms();
     shift_dr(32'h0, 32, 0, dr);
     check("IDCODE after TMS reset", dr, 32'h15054001);
+    for (int state = 0; state < 16; state++) begin
+      if (!visited[state]) begin
+        $error("controller state %0d never reached", state);
+        errors++;
+      end
+    end
 
     // BIST_CTRL: a 1 starts the test with one request of one TCK period
     shift_ir(4'b0100, ir_captured);
diff -ru a/tb/unit/mbist_tb.sv b/tb/unit/mbist_tb.sv
--- a/tb/unit/mbist_tb.sv
+++ b/tb/unit/mbist_tb.sv
@@ -10,6 +10,7 @@
   logic rst_n = 1'b0;
   logic test_mode = 1'b0;
   logic start_toggle = 1'b0;
+  logic tap_reset = 1'b0;
 
   always #(CORE_PERIOD / 2) clk = ~clk;
 
@@ -47,6 +48,7 @@
     .rst_n            (rst_n),
     .test_mode        (test_mode),
     .start_toggle     (start_toggle),
+    .tap_reset        (tap_reset),
     .bist_active      (bist_active),
     .bist_done        (bist_done),
     .bist_status      (bist_status),
@@ -306,6 +308,22 @@
     start_toggle = 1'b0;
   endtask
 
+  // Test-Logic-Reset for three TCK periods, as five TCK cycles with TMS high
+  // give from Run-Test/Idle
+  task automatic reset_tap();
+    tap_reset = 1'b1;
+    #150;
+    tap_reset = 1'b0;
+  endtask
+
+  task automatic expect_idle(input string name);
+    repeat (50) @(negedge clk);
+    if (bist_active !== 1'b0 || bist_status !== 16'h0000) begin
+      $error("%s: BIST started (status %h)", name, bist_status);
+      errors++;
+    end
+  endtask
+
   int cycles;
 
   task automatic run_bist(input string name, input logic [15:0] want);
@@ -340,15 +358,33 @@
   endtask
 
   initial begin
+    // The TAP powers up in Test-Logic-Reset with a start request held, and
+    // TCK stopped. Neither may start the test when rst_n releases.
+    tap_reset = 1'b1;
+    start_toggle = 1'b1;
     repeat (4) @(negedge clk);
     rst_n = 1'b1;
     repeat (4) @(negedge clk);
     traffic = 1'b1;
-    repeat (50) @(negedge clk);
-    if (bist_status !== 16'h0000 || bist_active !== 1'b0) begin
-      $error("status after reset %h", bist_status);
-      errors++;
-    end
+    expect_idle("request held from power-up");
+
+    // a TAP reset that only ever saw a request pending does not count
+    tap_reset = 1'b0;
+    start_toggle = 1'b0;
+    repeat (4) @(negedge clk);
+    request_start();
+    expect_idle("start after a reset with a request pending");
+
+    // rst_n clears an earlier TAP reset
+    reset_tap();
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+    request_start();
+    expect_idle("start after rst_n, before the TAP reset");
+    reset_tap();
+    expect_idle("TAP reset");
 
     // clean run, started in the middle of functional traffic
     run_bist("clean", 16'h8000);
