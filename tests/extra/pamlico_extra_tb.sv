// Pamlico-TX extra testbench: SPI at the edges of the start-up window, and
// tone-map writes while a frame is open
`timescale 1ns/1ps

module pamlico_extra_tb;

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0002;
  localparam logic [15:0] REG_STATUS        = 16'h0003;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0004;
  localparam logic [15:0] REG_MAP_VALID     = 16'h0005;
  localparam logic [15:0] REG_FRAME_COUNT   = 16'h0007;
  localparam logic [15:0] REG_SYMBOL_COUNT  = 16'h0008;
  localparam logic [15:0] REG_REFUSED_COUNT = 16'h0009;
  localparam logic [15:0] REG_MAP_BITS      = 16'h0010;
  localparam logic [15:0] REG_ROBO_BITS     = 16'h0015;
  localparam logic [15:0] REG_TONE_MAP      = 16'h1000;

  localparam int FRAME_REFUSED     = 0;
  localparam int MAP_WRITE_REFUSED = 3;
  localparam int FRAME_OPEN        = 10;

  localparam logic [15:0] STATUS_EVENTS = 16'h003F;
  localparam logic [15:0] STATUS_BUSY   = 16'h0300;

  // part number, manufacturer and marker bit of IDCODE, the same in every release
  localparam logic [27:0] IDCODE_PART = 28'h5054001;

  localparam real SAMPLE_PERIOD = 13.333;
  localparam real TCK_PERIOD    = 50.0;
  localparam real SCK_PERIOD    = 100.0;
  localparam real CS_GAP        = 250.0;
  localparam real RSTN_LENGTH   = 150.0;
  localparam real TRSTN_LENGTH  = 100.0;

  // tone-map layout and the frame of the maps run
  localparam int MASK_BASE     = 400;
  localparam int MAP_WORDS     = 73;
  localparam int GUARD         = 417;
  localparam int ROLL_OFF      = 372;
  localparam int SYMBOLS       = 2;
  localparam int PAYLOAD_WORDS = 8;

  logic        clk_core;
  logic        rst_n;
  wire         mac_clk;
  logic [15:0] mac_data;
  logic        mac_valid;
  logic        mac_last;
  wire         mac_ready;
  logic        clk_sample;
  wire         dac_clk;
  wire  [11:0] dac_data;
  wire         dac_txen;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         spi_irq;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_trst_n;
  wire         jtag_tdo;
  logic        test_mode;
  logic        scan_en;

  pamlico_tx dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .mac_clk     (mac_clk),
    .mac_data    (mac_data),
    .mac_valid   (mac_valid),
    .mac_last    (mac_last),
    .mac_ready   (mac_ready),
    .clk_sample  (clk_sample),
    .dac_clk     (dac_clk),
    .dac_data    (dac_data),
    .dac_txen    (dac_txen),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_irq     (spi_irq),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  string   test_name = "";
  int      seed = 1;
  real     core_period = 8.695;
  int      errors = 0;
  realtime deadline = 2.0e6;

  // reporting
  task automatic finish_run;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endtask

  // watchdog
  always begin
    #10000.0;
    if ($realtime > deadline) begin
      fail("watchdog: the run is past its time limit");
      finish_run();
    end
  end

  // SPI, mode 0, with spi_cs_n falling when the task is called
  logic [15:0] spi_data [512];

  task automatic spi_access(input logic [7:0] command, input logic [15:0] address, input int words);
    int length;
    logic [7:0] head [3];
    logic bit_out;
    head[0] = command;
    head[1] = address[15:8];
    head[2] = address[7:0];
    length = (command == 8'h03 ? 32 : 24) + 16 * words;
    spi_cs_n = 1'b0;
    for (int index = 0; index < length; index++) begin
      if (index < 24)
        bit_out = head[index / 8][7 - index % 8];
      else if (command == 8'h02)
        bit_out = spi_data[(index - 24) / 16][15 - (index - 24) % 16];
      else
        bit_out = 1'b0;
      spi_mosi = bit_out;
      #(SCK_PERIOD / 2.0);
      if (command == 8'h03 && index >= 32)
        spi_data[(index - 32) / 16][15 - (index - 32) % 16] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_PERIOD / 2.0);
      spi_sck = 1'b0;
    end
    #(SCK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_GAP);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [15:0] value);
    spi_data[0] = value;
    spi_access(8'h02, address, 1);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [15:0] value);
    spi_access(8'h03, address, 1);
    value = spi_data[0];
  endtask

  task automatic expect_register(input string what, input logic [15:0] address,
                                 input logic [15:0] expected, input logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    spi_read(address, value);
    if ($isunknown(value) || (value & mask) != (expected & mask))
      fail($sformatf("%s: register %04h reads %04h, expected %04h under mask %04h",
                     what, address, value, expected, mask));
  endtask

  // JTAG at 20 MHz; TDO is sampled at the end of the low phase
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    jtag_tck = 1'b0;
  endtask

  task automatic check_idcode_by_tms;
    logic        tdo;
    logic [31:0] captured;
    for (int i = 0; i < 5; i++)
      tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, 1'b0, tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    if (captured[27:0] !== IDCODE_PART)
      fail($sformatf("IDCODE after a reset by TMS reads %08h, expected x%07h", captured, IDCODE_PART));
  endtask

  // MAC port: mac_ready is taken half a core period before the mac_clk edge
  logic [17:0] mac_queue [$];
  logic        ready_seen = 1'b0;
  int          words_taken = 0;

  always @(negedge clk_core)
    ready_seen = mac_ready === 1'b1;

  always @(posedge mac_clk) begin
    if (mac_valid && ready_seen) begin
      void'(mac_queue.pop_front());
      words_taken++;
    end
    #(1.0);
    mac_valid = mac_queue.size() > 0;
    mac_data = mac_valid ? mac_queue[0][15:0] : 16'd0;
    mac_last = mac_valid && mac_queue[0][16];
  end

  task automatic offer_word(input logic [15:0] data, input logic last);
    mac_queue.push_back({1'b0, last, data});
  endtask

  task automatic wait_mac_taken(input realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (mac_queue.size() > 0 && $realtime < limit)
      @(posedge mac_clk);
    if (mac_queue.size() > 0)
      fail($sformatf("%0d MAC words still on offer after %0.1f us", mac_queue.size(), timeout / 1000.0));
  endtask

  // DAC port, sampled on the falling edge of dac_clk from the release of
  // rst_n at power-up
  bit   dac_judged = 1'b0;
  int   bursts = 0;
  int   burst_samples = 0;
  int   last_burst = 0;
  logic txen_before = 1'b0;

  always @(negedge dac_clk) begin
    if (dac_judged) begin
      if (dac_txen === 1'b1) begin
        if (!txen_before)
          burst_samples = 0;
        burst_samples++;
      end else begin
        if (txen_before) begin
          bursts++;
          last_burst = burst_samples;
        end
        if (dac_data !== 12'd0)
          fail($sformatf("dac_data %03h outside a burst", dac_data));
      end
      txen_before = dac_txen === 1'b1;
    end
  end

  // reset pins
  task automatic pulse_rst_n(input real phase);
    rst_n = 1'b0;
    #(RSTN_LENGTH);
    @(posedge clk_core);
    #(phase * core_period);
    rst_n = 1'b1;
  endtask

  task automatic power_up;
    #(TRSTN_LENGTH);
    jtag_trst_n = 1'b1;
    #(200.0);
    @(posedge clk_core);
    #(0.5 * core_period);
    rst_n = 1'b1;
    dac_judged = 1'b1;
    #(20.0 * core_period);
  endtask

  // SPI accesses are ignored while rst_n is low and in the first four core
  // cycles after its release, and must be answered from the fifth. Each round
  // releases rst_n at a phase of clk_core, then lets spi_cs_n fall once in
  // the fourth cycle (a write of IRQ_ENABLE, which must not land) and, after
  // another reset, once in the fifth (a read of ID or CONTROL, or a write of
  // IRQ_ENABLE read back later).
  task automatic run_start;
    real phase;
    real lateness;
    realtime released;
    real fall;
    logic [15:0] enable;

    power_up();
    check_idcode_by_tms();

    note("SPI in the fourth and fifth core cycle after rst_n");
    for (int round = 0; round < 16; round++) begin
      phase = (round % 8 + 0.5) / 8.0;
      lateness = $urandom_range(100, 900) / 1000.0;
      enable = 16'(round + 1) & STATUS_EVENTS;

      // fourth cycle: the first edge after release comes (1 - phase) periods
      // later, so the fourth lies between 3 - phase and 4 - phase periods
      pulse_rst_n(phase);
      released = $realtime;
      #((3.0 - phase + lateness) * core_period);
      fall = ($realtime - released) / core_period;
      spi_write(REG_IRQ_ENABLE, enable | 16'h0001);
      expect_register($sformatf("write %0.2f cycles after rst_n", fall), REG_IRQ_ENABLE, 16'h0000);

      // fifth cycle, more than four periods after release
      pulse_rst_n(phase);
      released = $realtime;
      #((4.0 + lateness * (1.0 - phase)) * core_period);
      fall = ($realtime - released) / core_period;
      case (round % 3)
        0: expect_register($sformatf("ID read %0.2f cycles after rst_n", fall), REG_ID, 16'h5054);
        1: expect_register($sformatf("CONTROL read %0.2f cycles after rst_n", fall), REG_CONTROL, 16'h0003);
        default: begin
          spi_write(REG_IRQ_ENABLE, enable | 16'h0001);
          expect_register($sformatf("write %0.2f cycles after rst_n", fall), REG_IRQ_ENABLE, enable | 16'h0001);
        end
      endcase
    end

    note("SPI during rst_n");
    rst_n = 1'b0;
    #(RSTN_LENGTH);
    spi_write(REG_IRQ_ENABLE, 16'h0002);
    @(posedge clk_core);
    rst_n = 1'b1;
    #(10.0 * core_period);
    expect_register("write during rst_n", REG_IRQ_ENABLE, 16'h0000);
    expect_register("ID after the resets", REG_ID, 16'h5054);
  endtask

  // Writes to the open frame's map and to the mask are refused and set
  // STATUS.map_write_refused, while writes to other maps land. The mask
  // enables carriers 0 to 15 alone, map 0 gives them 1024-QAM (160 bits a
  // symbol) and map 1 QPSK. A frame of one 16-octet block at rate 1/2 (256
  // coded bits) then takes two symbols at GI 417.
  task automatic write_maps;
    for (int i = 0; i < 4 * MAP_WORDS; i++)
      spi_data[i] = i < 4 ? 16'h8888 : 16'h0000;
    spi_access(8'h02, REG_TONE_MAP + 16'(4 * MASK_BASE), 4 * MAP_WORDS);
    for (int i = 0; i < 4; i++)
      spi_data[i] = 16'h7777;
    spi_access(8'h02, REG_TONE_MAP, 4);
    for (int i = 0; i < 4; i++)
      spi_data[i] = 16'h2222;
    spi_access(8'h02, REG_TONE_MAP + 16'd320, 4);

    spi_write(REG_MAP_VALID, 16'h0020);
    #(200.0 * core_period);
    spi_write(REG_MAP_VALID, 16'h0023);
    #(400.0 * core_period);
    expect_register("maps counted", REG_MAP_VALID, 16'h0023);
    expect_register("map 0 bits", REG_MAP_BITS, 16'd160);
    expect_register("map 1 bits", REG_MAP_BITS + 16'd1, 16'd32);
    expect_register("ROBO bits", REG_ROBO_BITS, 16'd32);
  endtask

  task automatic expect_refusal(input string what, input logic [15:0] address,
                                input logic [15:0] kept, input bit refused);
    logic [15:0] value;
    spi_write(address, ~kept);
    spi_read(address, value);
    if (refused && value !== kept)
      fail($sformatf("%s: tone-map word %04h reads %04h after a refused write, expected %04h",
                     what, address, value, kept));
    if (!refused && value !== ~kept)
      fail($sformatf("%s: tone-map word %04h reads %04h, expected %04h", what, address, value, ~kept));
    spi_read(REG_STATUS, value);
    if (value[MAP_WRITE_REFUSED] !== refused)
      fail($sformatf("%s: STATUS reads %04h, map_write_refused expected %0d", what, value, refused));
    if (value[MAP_WRITE_REFUSED])
      spi_write(REG_STATUS, 16'h0008);
  endtask

  task automatic run_maps;
    logic [15:0] value;
    bit frame_seen;

    power_up();
    check_idcode_by_tms();
    expect_register("CONTROL after rst_n", REG_CONTROL, 16'h0003);
    spi_write(REG_CONTROL, 16'h0000);
    #(2000.0);
    expect_register("busy bits after the release", REG_STATUS, 16'h0000, STATUS_BUSY);

    note("mask and maps");
    write_maps();

    note("frame on an invalid map");
    offer_word(16'h0002, 1'b0);
    offer_word(16'h0001, 1'b0);
    for (int i = 0; i < PAYLOAD_WORDS; i++)
      offer_word(16'(i), i == PAYLOAD_WORDS - 1);
    wait_mac_taken(20000.0);
    expect_register("refused frame", REG_STATUS, 16'h0001, STATUS_EVENTS);
    expect_register("refused count", REG_REFUSED_COUNT, 16'h0001);
    spi_write(REG_STATUS, 16'h0001);

    note("writes while a frame is open");
    offer_word(16'h0000, 1'b0);
    offer_word(16'h0001, 1'b0);
    wait_mac_taken(5000.0);
    frame_seen = 1'b0;
    for (int i = 0; i < 8 && !frame_seen; i++) begin
      spi_read(REG_STATUS, value);
      frame_seen = value[FRAME_OPEN];
    end
    if (!frame_seen)
      fail("STATUS.frame_open stays low after the descriptor");
    expect_refusal("mask word", REG_TONE_MAP + 16'(4 * MASK_BASE + 4), 16'h0000, 1'b1);
    expect_refusal("mask word in use", REG_TONE_MAP + 16'(4 * MASK_BASE + 1), 16'h8888, 1'b1);
    expect_refusal("word of the open frame's map", REG_TONE_MAP + 16'd2, 16'h7777, 1'b1);
    expect_refusal("word of map 1", REG_TONE_MAP + 16'd321, 16'h2222, 1'b0);
    expect_refusal("word of map 3", REG_TONE_MAP + 16'd963, 16'h3c3c, 1'b0);

    note("payload");
    for (int i = 0; i < PAYLOAD_WORDS; i++)
      offer_word(16'(16'h1357 * (i + 1)), i == PAYLOAD_WORDS - 1);
    wait_mac_taken(20000.0);
    wait (bursts == 1);
    if (last_burst != SYMBOLS * (3072 + GUARD) + ROLL_OFF)
      fail($sformatf("burst of %0d samples, expected %0d", last_burst, SYMBOLS * (3072 + GUARD) + ROLL_OFF));
    expect_register("frames taken", REG_FRAME_COUNT, 16'h0001);
    expect_register("symbols sent", REG_SYMBOL_COUNT, 16'(SYMBOLS));
    expect_register("STATUS after the frame", REG_STATUS, 16'h0000, STATUS_EVENTS | 16'h0400);

    note("writes after the frame");
    expect_refusal("mask word after the frame", REG_TONE_MAP + 16'(4 * MASK_BASE + 4), 16'h0000, 1'b0);
    expect_refusal("map 0 word after the frame", REG_TONE_MAP + 16'd2, 16'h7777, 1'b0);
  endtask

  initial begin
    clk_core = 1'b0;
    clk_sample = 1'b0;
    rst_n = 1'b0;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    jtag_trst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    mac_data = 16'd0;
    mac_valid = 1'b0;
    mac_last = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(3.7);
        forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
      end
    join_none

    // the simulator applies the TAP reset on an edge of jtag_trst_n
    #(1.0);
    jtag_trst_n = 1'b0;

    case (test_name)
      "start": run_start();
      "maps":  run_maps();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
