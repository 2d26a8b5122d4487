// Pamlico-TX die testbench, driven and checked at the pins
`timescale 1ns/1ps

module pamlico_tb;

  // Register map
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_CONTROL       = 16'h0002;
  localparam logic [15:0] REG_STATUS        = 16'h0003;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0004;
  localparam logic [15:0] REG_MAP_VALID     = 16'h0005;
  localparam logic [15:0] REG_BIST_STATUS   = 16'h0006;
  localparam logic [15:0] REG_FRAME_COUNT   = 16'h0007;
  localparam logic [15:0] REG_SYMBOL_COUNT  = 16'h0008;
  localparam logic [15:0] REG_REFUSED_COUNT = 16'h0009;
  localparam logic [15:0] REG_SYMBOL_CYCLES = 16'h000A;
  localparam logic [15:0] REG_MAP_BITS      = 16'h0010;
  localparam logic [15:0] REG_ROBO_BITS     = 16'h0015;
  localparam logic [15:0] REG_TONE_MAP      = 16'h1000;

  // STATUS bits
  localparam int FRAME_REFUSED     = 0;
  localparam int FRAMING_ERROR     = 1;
  localparam int DAC_UNDERRUN      = 2;
  localparam int MAP_WRITE_REFUSED = 3;
  localparam int BIST_DONE         = 4;
  localparam int BIST_FAIL         = 5;
  localparam int FRAME_OPEN        = 10;

  localparam logic [15:0] STATUS_EVENTS = 16'h003F;
  localparam logic [15:0] STATUS_BUSY   = 16'h0300;

  // TAP
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE         = `PAMLICO_IDCODE;

  // Figures from the specification
  localparam int SYMBOL_CYCLES_MAX = 4800;
  localparam int BIST_CYCLES_MAX   = 20000;
  localparam int MAP_COUNT_CYCLES  = 200;
  localparam int CARRIERS          = 1155;
  localparam int MASK_BASE         = 400;
  localparam int ROLL_OFF          = 372;

  // Pin timing
  localparam real SAMPLE_PERIOD = 13.333;
  localparam real TCK_PERIOD    = 50.0;
  localparam real SCK_PERIOD    = 100.0;
  localparam real CS_GAP        = 250.0;
  localparam real MAC_DELAY     = 1.0;
  localparam real RSTN_MIN      = 120.0;
  localparam real TRSTN_MIN     = 50.0;

  // A single-word write acts at its 40th rising SCK edge.
  localparam real WRITE_EFFECT = 39.5 * SCK_PERIOD;

  // The specification gives no latency from a register reset or a BIST start to
  // the ports. We allow 250 ns, which covers the SPI and clock-crossing
  // synchronizers, the output pipeline and the sample period in progress.
  localparam real RESET_SETTLE = 250.0;

  // The host run sends one frame of a generated case: blocks frame 2 is a
  // single symbol on a map with every modulation.
  localparam string SHORT_CASE  = "blocks";
  localparam int    SHORT_FRAME = 2;

  // Case storage
  localparam int MAC_DEPTH   = 1 << 16;
  localparam int DAC_DEPTH   = 1 << 18;
  localparam int TONE_DEPTH  = 512;
  localparam int SETUP_DEPTH = 64;
  localparam int FRAME_DEPTH = 64;

  // Pins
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

  // Run state
  string   test_name = "";
  int      seed = 1;
  real     core_period = 8.695;
  real     sample_phase = 0.0;
  int      errors = 0;
  bit      judging = 1'b0;
  realtime deadline = 0.0;

  // Case data
  logic [17:0] mac_words [MAC_DEPTH];
  logic [15:0] dac_expect [DAC_DEPTH];
  logic [64:0] tone_words [TONE_DEPTH];
  logic [32:0] setup_writes [SETUP_DEPTH];
  logic [32:0] expect_counts [8];

  string case_name = "";
  int    mac_count = 0;
  int    dac_count = 0;
  int    tone_count = 0;
  int    setup_count = 0;
  int    frame_count = 0;
  int    burst_count = 0;
  int    frame_first [FRAME_DEPTH];
  int    frame_stop [FRAME_DEPTH];
  int    burst_first [FRAME_DEPTH];
  int    burst_stop [FRAME_DEPTH];
  int    expect_accepted = 0;
  int    expect_refused = 0;
  int    expect_symbols = 0;

  // Reporting
  task automatic finish_run;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
      $finish;
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Watchdog, and a stop after 20 errors
  always begin
    #20000.0;
    if (deadline > 0.0 && $realtime > deadline) begin
      fail("watchdog: the run is past its time limit");
      finish_run();
    end
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // MAC clock at the pin. In test mode it is clk_core itself. The phases
  // around a test_mode change are not judged, because the pin is only
  // switched while rst_n holds the MAC side.
  realtime mac_clk_edge = 0.0;
  bit      mac_clk_pause = 1'b0;
  int      mac_clk_rises = 0;

  always @(posedge mac_clk)
    mac_clk_rises++;

  always @(mac_clk) begin
    if ($realtime > 8.0 * core_period && !$isunknown(mac_clk)) begin
      if (mac_clk_edge > 0.0 && !mac_clk_pause)
        check_mac_clk_phase($realtime - mac_clk_edge, mac_clk);
      mac_clk_edge = $realtime;
    end
  end

  task automatic check_mac_clk_phase(input realtime width, input logic now_high);
    realtime nominal;
    if (test_mode)
      nominal = core_period / 2.0;
    else
      nominal = now_high ? 2.0 * core_period : core_period;
    if (width < 0.98 * nominal || width > 1.02 * nominal)
      fail($sformatf("mac_clk %s phase of %0.3f ns, expected %0.3f ns",
                     now_high ? "low" : "high", width, nominal));
  endtask

  // Forwarded sample clock
  int sample_edges = 0;
  int dac_clk_edges = 0;

  always @(posedge clk_sample)
    sample_edges++;

  always @(posedge dac_clk)
    dac_clk_edges++;

  // Tone-map and register helpers
  function automatic int code_bits(input logic [3:0] code);
    case (code)
      4'd1: return 1;
      4'd2: return 2;
      4'd3: return 3;
      4'd4: return 4;
      4'd5: return 6;
      4'd6: return 8;
      4'd7: return 10;
      default: return 0;
    endcase
  endfunction

  function automatic logic [3:0] tone_nibble(input int word, input int carrier);
    return tone_words[word][4 * (carrier % 16) +: 4];
  endfunction

  function automatic bit carrier_on(input int carrier);
    logic [3:0] nibble;
    nibble = tone_nibble(MASK_BASE + carrier / 16, carrier);
    return nibble[3];
  endfunction

  function automatic int expected_map_bits(input int map);
    int total;
    total = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++)
      if (carrier_on(carrier))
        total += code_bits(tone_nibble(80 * map + carrier / 16, carrier));
    return total;
  endfunction

  function automatic int expected_robo_bits();
    int total;
    total = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++)
      if (carrier_on(carrier))
        total += 2;
    return total;
  endfunction

  function automatic int guard_samples(input logic [1:0] code);
    case (code)
      2'd0: return 417;
      2'd1: return 567;
      default: return 3534;
    endcase
  endfunction

  // Case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (tone_words[i])
      tone_words[i] = {1'b1, 64'd0};
    foreach (setup_writes[i])
      setup_writes[i] = '1;
    foreach (expect_counts[i])
      expect_counts[i] = '1;

    if (!file_exists({folder, "tonemap.hex"}) || !file_exists({folder, "setup.hex"}) ||
        !file_exists({folder, "expect.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end

    read_traffic({folder, "mac.hex"}, {folder, "dac.hex"});
    $readmemh({folder, "tonemap.hex"}, tone_words);
    $readmemh({folder, "setup.hex"}, setup_writes);
    $readmemh({folder, "expect.hex"}, expect_counts);

    setup_count = 0;
    while (setup_count < SETUP_DEPTH && setup_writes[setup_count] != '1)
      setup_count++;
    tone_count = 0;
    foreach (tone_words[i])
      if (!tone_words[i][64])
        tone_count++;
    expect_accepted = int'(expect_counts[0][31:0]);
    expect_refused = int'(expect_counts[1][31:0]);
    expect_symbols = int'(expect_counts[2][31:0]);
    if (burst_count != expect_accepted || frame_count != expect_accepted + expect_refused)
      fail($sformatf("case %s: %0d frames and %0d bursts disagree with expect.hex", name, frame_count, burst_count));

    note($sformatf("case %s: %0d frames, %0d bursts, %0d samples, %0d tone-map words",
                   name, frame_count, burst_count, dac_count, tone_count));
  endtask

  // MAC words and samples of a case or of the probe, then where each frame
  // and burst lies. Frames end at mac_last and bursts start at bit 12.
  task automatic read_traffic(input string mac_file, input string dac_file);
    foreach (mac_words[i])
      mac_words[i] = '1;
    foreach (dac_expect[i])
      dac_expect[i] = '1;
    if (!file_exists(mac_file) || !file_exists(dac_file)) begin
      fail({"missing ", mac_file, " or ", dac_file});
      finish_run();
    end
    $readmemh(mac_file, mac_words);
    $readmemh(dac_file, dac_expect);

    mac_count = 0;
    while (mac_count < MAC_DEPTH && mac_words[mac_count] != '1)
      mac_count++;
    dac_count = 0;
    while (dac_count < DAC_DEPTH && dac_expect[dac_count] != '1)
      dac_count++;
    if (mac_count == MAC_DEPTH || dac_count == DAC_DEPTH)
      fail({"traffic too large for the bench: ", mac_file});

    frame_count = 0;
    for (int i = 0; i < mac_count; i++) begin
      if (i == 0 || mac_words[i - 1][16])
        frame_first[frame_count] = i;
      if (mac_words[i][16]) begin
        frame_stop[frame_count] = i + 1;
        frame_count++;
      end
    end
    burst_count = 0;
    for (int i = 0; i < dac_count; i++) begin
      if (dac_expect[i][12]) begin
        if (burst_count > 0)
          burst_stop[burst_count - 1] = i;
        burst_first[burst_count] = i;
        burst_count++;
      end
    end
    if (burst_count > 0)
      burst_stop[burst_count - 1] = dac_count;
  endtask

  function automatic logic [15:0] frame_descriptor(input int frame);
    return mac_words[frame_first[frame]][15:0];
  endfunction

  function automatic int symbol_period(input int frame);
    logic [15:0] descriptor;
    descriptor = frame_descriptor(frame);
    return 3072 + guard_samples(descriptor[9:8]);
  endfunction

  function automatic int burst_symbols(input int frame);
    return (burst_stop[frame] - burst_first[frame] - ROLL_OFF) / symbol_period(frame);
  endfunction

  // Rough length of a case, for the watchdog
  function automatic realtime case_time();
    return 64.0 * SCK_PERIOD * tone_count + 10000.0 * setup_count +
           SAMPLE_PERIOD * dac_count + 3.0 * core_period * mac_count + 200000.0;
  endfunction

  // SPI host, mode 0. One engine process shifts every transaction; a read
  // sends eight dummy bits before its data, and 'spi_limit' cuts a
  // transaction short after that many bits.
  logic [15:0] spi_buffer [4096];
  logic [7:0]  spi_command = 8'h00;
  logic [15:0] spi_address = 16'h0000;
  int          spi_words = 0;
  int          spi_limit = 0;
  bit          spi_request = 1'b0;

  function automatic int spi_length();
    int length;
    length = 24 + 16 * spi_words + (spi_command == 8'h03 ? 8 : 0);
    if (spi_limit > 0 && spi_limit < length)
      length = spi_limit;
    return length;
  endfunction

  function automatic logic spi_out_bit(input int index);
    if (index < 8)
      return spi_command[7 - index];
    if (index < 24)
      return spi_address[23 - index];
    if (spi_command == 8'h03)
      return 1'b0;
    return spi_buffer[(index - 24) / 16][15 - (index - 24) % 16];
  endfunction

  logic [15:0] spi_expected = 16'h0000;
  logic [15:0] spi_mask = 16'h0000;

  always begin
    wait (spi_request);
    if (judging && spi_miso !== 1'b0)
      fail("spi_miso is not low outside a read");
    spi_cs_n = 1'b0;
    for (int index = 0; index < spi_length(); index++) begin
      spi_mosi = spi_out_bit(index);
      #(SCK_PERIOD / 2.0);
      if (spi_command == 8'h03 && index >= 32)
        spi_buffer[(index - 32) / 16][15 - (index - 32) % 16] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_PERIOD / 2.0);
      spi_sck = 1'b0;
    end
    #(SCK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (spi_command == 8'h03) begin
      for (int i = 0; i < spi_words; i++)
        if ($isunknown(spi_buffer[i]))
          fail($sformatf("spi_miso unknown in a read of %04h", spi_address + i));
      if ((spi_buffer[0] & spi_mask) != (spi_expected & spi_mask))
        fail($sformatf("register %04h reads %04h, expected %04h under mask %04h",
                       spi_address, spi_buffer[0], spi_expected, spi_mask));
    end
    #(CS_GAP);
    spi_request = 1'b0;
  end

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                              input int words, input int limit);
    spi_command = command;
    spi_address = address;
    spi_words = words;
    spi_limit = limit;
    spi_mask = 16'h0000;
    spi_request = 1'b1;
    wait (!spi_request);
  endtask

  task automatic spi_write_burst(input logic [15:0] address, input int count);
    spi_transfer(8'h02, address, count, 0);
  endtask

  task automatic spi_read_burst(input logic [15:0] address, input int count);
    spi_transfer(8'h03, address, count, 0);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [15:0] data);
    spi_buffer[0] = data;
    spi_transfer(8'h02, address, 1, 0);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [15:0] data);
    spi_read_burst(address, 1);
    data = spi_buffer[0];
  endtask

  task automatic spi_write_cut(input logic [15:0] address, input logic [15:0] data, input int bits);
    spi_buffer[0] = data;
    spi_transfer(8'h02, address, 1, bits);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [15:0] expected,
                                 input logic [15:0] mask = 16'hFFFF);
    spi_command = 8'h03;
    spi_address = address;
    spi_words = 1;
    spi_limit = 0;
    spi_expected = expected;
    spi_mask = mask;
    spi_request = 1'b1;
    wait (!spi_request);
  endtask

  task automatic read_status(output logic [15:0] value);
    spi_read(REG_STATUS, value);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int tries, output bit seen);
    logic [15:0] value;
    seen = 1'b0;
    for (int i = 0; i < tries && !seen; i++) begin
      read_status(value);
      seen = value[bit_index] == level;
    end
  endtask

  // The release of a register reset may wait for the reader to finish a
  // symbol period, up to 88 us at GI 3,534.
  task automatic wait_not_busy;
    logic [15:0] value;
    bit idle;
    idle = 1'b0;
    for (int i = 0; i < 40 && !idle; i++) begin
      read_status(value);
      idle = (value & STATUS_BUSY) == 16'd0;
    end
    if (!idle)
      fail($sformatf("STATUS busy bits still set after the reset handshake (%04h)", value));
  endtask

  // TAP host. One engine process runs each scan from Run-Test/Idle back to
  // it. TCK runs only during a scan and rests low; TMS and TDI change on its
  // falling edge and TDO is taken on the rising edge.
  localparam int TAP_IDLE  = 0;
  localparam int TAP_SHIFT = 1;
  localparam int TAP_IR    = 2;
  localparam int TAP_DR    = 3;
  localparam int TAP_RESET = 4;

  int          tap_operation = TAP_IDLE;
  logic [31:0] tap_data = 32'd0;
  int          tap_bits = 0;
  logic [31:0] tap_captured = 32'd0;
  bit          tap_request = 1'b0;
  realtime     tap_update_time = 0.0;
  logic        tap_tms [48];
  logic        tap_tdi [48];
  int          tap_length;
  int          tap_first_shift;

  always begin
    wait (tap_request);
    tap_length = 0;
    tap_first_shift = 0;
    case (tap_operation)
      TAP_IDLE: begin
        tap_tms[0] = 1'b0;
        tap_length = 1;
      end
      TAP_SHIFT: begin
        tap_tms[0] = 1'b1;
        tap_tms[1] = 1'b0;
        tap_tms[2] = 1'b0;
        tap_length = 3;
      end
      TAP_RESET: begin
        for (int i = 0; i < 5; i++)
          tap_tms[i] = 1'b1;
        tap_tms[5] = 1'b0;
        tap_length = 6;
      end
      default: begin
        tap_tms[0] = 1'b1;
        tap_length = 1;
        if (tap_operation == TAP_IR) begin
          tap_tms[1] = 1'b1;
          tap_length = 2;
        end
        tap_tms[tap_length] = 1'b0;
        tap_tms[tap_length + 1] = 1'b0;
        tap_first_shift = tap_length + 2;
        for (int i = 0; i < tap_bits; i++) begin
          tap_tms[tap_first_shift + i] = i == tap_bits - 1;
          tap_tdi[tap_first_shift + i] = tap_data[i];
        end
        tap_length = tap_first_shift + tap_bits;
        tap_tms[tap_length] = 1'b1;
        tap_tms[tap_length + 1] = 1'b0;
        tap_length = tap_length + 2;
      end
    endcase

    tap_captured = 32'd0;
    for (int step = 0; step < tap_length; step++) begin
      jtag_tms = tap_tms[step];
      jtag_tdi = (step >= tap_first_shift && step < tap_first_shift + tap_bits) ? tap_tdi[step] : 1'b0;
      #(TCK_PERIOD / 2.0);
      if (step >= tap_first_shift && step < tap_first_shift + tap_bits)
        tap_captured[step - tap_first_shift] = jtag_tdo;
      jtag_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b0;
      if (step == tap_length - 2)
        tap_update_time = $realtime;
    end
    tap_request = 1'b0;
  end

  task automatic tap_run(input int operation, input logic [31:0] data, input int bits);
    tap_operation = operation;
    tap_data = data;
    tap_bits = bits;
    tap_request = 1'b1;
    wait (!tap_request);
  endtask

  // From Test-Logic-Reset to Run-Test/Idle
  task automatic tap_idle;
    tap_run(TAP_IDLE, 32'd0, 0);
  endtask

  // Test-Logic-Reset by TMS alone, from any state, then Run-Test/Idle
  task automatic tap_reset;
    tap_run(TAP_RESET, 32'd0, 0);
  endtask

  // From Run-Test/Idle to Shift-DR, where the TAP stays while TMS is low
  task automatic tap_enter_shift_dr;
    tap_run(TAP_SHIFT, 32'd0, 0);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_run(TAP_IR, {28'd0, code}, 4);
    captured = tap_captured[3:0];
  endtask

  // The update takes place on the falling edge that ends the next-to-last step.
  task automatic tap_dr(input logic [31:0] data, input int bits, output logic [31:0] captured);
    tap_run(TAP_DR, data, bits);
    captured = tap_captured;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %b, the low bits must be 01", captured));
  endtask

  task automatic check_idcode;
    logic [31:0] value;
    tap_dr(32'd0, 32, value);
    if (value != IDCODE)
      fail($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [31:0] value;
    logic [7:0]  pattern;
    pattern = 8'b1011_0011;
    tap_dr({24'd0, pattern}, 8, value);
    if (value[7:0] != {pattern[6:0], 1'b0})
      fail($sformatf("instruction %b: DR shifted out %b for %b, expected a one-bit bypass",
                     code, value[7:0], pattern));
  endtask

  task automatic read_bist_status_tap(output logic [15:0] value);
    logic [31:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(32'd0, 16, captured);
    value = captured[15:0];
  endtask

  // MAC source: words go out from 'stream' on mac_clk
  logic [16:0] stream [MAC_DEPTH];
  int  stream_count = 0;
  int  stream_next = 0;
  int  stream_pause = -1;
  bit  mac_busy = 1'b0;
  bit  mac_cut = 1'b0;
  bit  mac_blocked = 1'b0;
  logic mac_ready_early = 1'b0;
  logic rst_n_early = 1'b0;

  // mac_ready as it stood half a core period before each mac_clk edge
  // It is read 1 ps after the falling edge, so that a reset applied on that
  // edge has reached mac_ready as well as rst_n.
  always @(negedge clk_core) begin
    #0.001;
    mac_ready_early = mac_ready;
    rst_n_early = rst_n;
  end

  always @(posedge mac_clk) begin
    if (judging) begin
      if ($isunknown(mac_ready_early))
        fail("mac_ready unknown");
      else if (mac_ready_early && (!rst_n_early || mac_blocked))
        fail("mac_ready high while the datapath is in reset");
    end
  end

  task automatic stream_clear;
    stream_count = 0;
    stream_next = 0;
  endtask

  task automatic stream_word(input logic [15:0] data, input logic last);
    stream[stream_count] = {last, data};
    stream_count++;
  endtask

  task automatic stream_frame(input int frame);
    for (int i = frame_first[frame]; i < frame_stop[frame]; i++)
      stream_word(mac_words[i][15:0], mac_words[i][16]);
  endtask

  task automatic mac_run;
    mac_busy = 1'b1;
    @(posedge mac_clk);
    while (stream_next < stream_count && !mac_cut) begin
      #(MAC_DELAY);
      if (stream_next == stream_pause) begin
        mac_valid = 1'b0;
        wait (stream_pause != stream_next);
        @(posedge mac_clk);
      end else begin
        {mac_last, mac_data} = stream[stream_next];
        mac_valid = 1'b1;
        @(posedge mac_clk);
        if (mac_ready_early === 1'b1 && rst_n === 1'b1)
          stream_next++;
      end
    end
    #(MAC_DELAY);
    mac_valid = 1'b0;
    mac_last = 1'b0;
    mac_data = 16'd0;
    mac_busy = 1'b0;
  endtask

  task automatic mac_go;
    if (!mac_busy)
      fork
        mac_run();
      join_none
    #0;
  endtask

  // Waits end early when nothing moves for 300 us, two symbol periods or more.
  localparam real STALL_TIME = 300000.0;

  task automatic wait_mac_idle(input realtime timeout);
    realtime limit;
    realtime moved;
    int      taken;
    limit = $realtime + timeout;
    moved = $realtime;
    taken = stream_next;
    while ((mac_busy || stream_next < stream_count) && $realtime < limit && $realtime - moved < STALL_TIME) begin
      #(1000.0);
      if (stream_next != taken) begin
        taken = stream_next;
        moved = $realtime;
      end
    end
    if (stream_next < stream_count)
      fail($sformatf("MAC port stalled: %0d of %0d words taken", stream_next, stream_count));
  endtask

  // DAC monitor, sampled mid-period on the falling edge of dac_clk
  localparam int DAC_FREE    = 0;
  localparam int DAC_COMPARE = 1;

  int      dac_mode = DAC_FREE;
  int      dac_index = 0;
  int      dac_stop = 0;
  bit      dac_blocked = 1'b0;
  logic    dac_txen_before = 1'b0;
  int      dac_bursts = 0;
  int      dac_samples = 0;
  int      dac_low_run = 0;
  realtime dac_burst_time = 0.0;
  int      dac_burst_length = 0;
  int      dac_whole_length = 0;
  int      dac_whole_bursts = 0;

  always @(negedge dac_clk)
    if (judging)
      check_dac_sample();

  task automatic check_dac_sample;
    logic [15:0] expected;
    if ($isunknown({dac_txen, dac_data})) begin
      fail("DAC pins unknown");
      return;
    end
    if (!dac_txen && (test_mode ? dac_data[11:8] != 4'd0 : dac_data != 12'd0))
      fail($sformatf("dac_data %03h while dac_txen is low", dac_data));
    if (dac_txen && (!rst_n || dac_blocked))
      fail("dac_txen high while the output is in reset");

    if (dac_txen) begin
      dac_samples++;
      dac_low_run = 0;
      if (!dac_txen_before) begin
        dac_bursts++;
        dac_burst_time = $realtime;
        dac_burst_length = 0;
      end
      dac_burst_length++;
    end else begin
      if (dac_txen_before && dac_burst_length == dac_whole_length)
        dac_whole_bursts++;
      dac_low_run++;
    end

    if (dac_mode == DAC_COMPARE) begin
      if (dac_txen) begin
        if (dac_index >= dac_stop) begin
          fail($sformatf("DAC sample %03h beyond the expected output (%0d samples of case %s)",
                         dac_data, dac_stop, case_name));
        end else begin
          expected = dac_expect[dac_index];
          if (!dac_txen_before && !expected[12])
            fail($sformatf("burst restarts at expected sample %0d, inside a frame (underrun)", dac_index));
          if (dac_data != expected[11:0])
            fail($sformatf("DAC sample %0d is %03h, expected %03h", dac_index, dac_data, expected[11:0]));
          dac_index++;
        end
      end else if (dac_txen_before && dac_index < dac_stop && !dac_expect[dac_index][12]) begin
        fail($sformatf("burst ends before expected sample %0d, inside a frame (underrun)", dac_index));
      end
    end
    dac_txen_before = dac_txen;
  endtask

  task automatic dac_arm(input int first, input int stop);
    dac_index = first;
    dac_stop = stop;
    dac_mode = DAC_COMPARE;
  endtask

  task automatic wait_dac_done(input realtime timeout);
    realtime limit;
    realtime moved;
    int      samples;
    limit = $realtime + timeout;
    moved = $realtime;
    samples = dac_samples;
    while ((dac_index < dac_stop || dac_txen_before) && $realtime < limit && $realtime - moved < STALL_TIME) begin
      #(1000.0);
      if (dac_samples != samples) begin
        samples = dac_samples;
        moved = $realtime;
      end
    end
    if (dac_index < dac_stop || dac_txen_before)
      fail($sformatf("DAC output incomplete: %0d of %0d samples", dac_index, dac_stop));
  endtask

  task automatic wait_burst_start(input int bursts, input realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (dac_bursts == bursts && $realtime < limit)
      #(1000.0);
    if (dac_bursts == bursts)
      fail("no burst started");
  endtask

  task automatic wait_dac_quiet(input int periods, input realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (dac_low_run < periods && $realtime < limit)
      #(1000.0);
    if (dac_low_run < periods)
      fail("DAC output did not stop");
  endtask

  // Control writes, with the bench's view of which ports must be closed
  task automatic control_write(input logic [15:0] data);
    logic [1:0] resets;
    resets = data[1:0];
    fork
      begin
        #(WRITE_EFFECT);
        if (!resets[0])
          mac_blocked = 1'b0;
        if (resets == 2'b00)
          dac_blocked = 1'b0;
        #(RESET_SETTLE);
        if (resets[0])
          mac_blocked = 1'b1;
        if (resets != 2'b00)
          dac_blocked = 1'b1;
      end
    join_none
    spi_write(REG_CONTROL, data);
  endtask

  // Each count takes at most 200 core cycles, so MAP_VALID must read back as
  // written once every count of the write has had its time.
  task automatic map_valid_write(input logic [15:0] value);
    spi_write(REG_MAP_VALID, value);
    #(MAP_COUNT_CYCLES * $countones(value[5:0]) * core_period);
    expect_register(REG_MAP_VALID, value);
  endtask

  task automatic check_map_bits(input logic [5:0] valid);
    logic [15:0] value [6];
    spi_read_burst(REG_MAP_BITS, 6);
    for (int i = 0; i < 6; i++)
      value[i] = spi_buffer[i];
    for (int map = 0; map < 5; map++)
      if (valid[map] && value[map] != 16'(expected_map_bits(map)))
        fail($sformatf("MAP_BITS%0d reads %0d, expected %0d", map, value[map], expected_map_bits(map)));
    if (valid[5] && value[5] != 16'(expected_robo_bits()))
      fail($sformatf("ROBO_BITS reads %0d, expected %0d", value[5], expected_robo_bits()));
  endtask

  // Tone-map words [first, last] that the case holds, in bursts
  task automatic write_tone_words(input int first, input int last);
    int word;
    int start;
    int count;
    word = first;
    while (word <= last) begin
      if (tone_words[word][64]) begin
        word++;
      end else begin
        start = word;
        count = 0;
        while (word <= last && !tone_words[word][64]) begin
          for (int slice = 0; slice < 4; slice++) begin
            spi_buffer[count] = tone_words[word][16 * slice +: 16];
            count++;
          end
          word++;
        end
        spi_write_burst(REG_TONE_MAP + 16'(4 * start), count);
      end
    end
  endtask

  // Maps named by the frames. ROBO frames read only the mask.
  function automatic logic [4:0] maps_in_use();
    logic [15:0] descriptor;
    logic [4:0]  used;
    used = 5'd0;
    for (int frame = 0; frame < frame_count; frame++) begin
      descriptor = frame_descriptor(frame);
      if (descriptor[4:3] == 2'd0 && descriptor[2:0] < 3'd5)
        used[descriptor[2:0]] = 1'b1;
    end
    return used;
  endfunction

  // A map that no frame names is neither written nor set valid.
  task automatic apply_setup(input logic [4:0] used);
    logic [15:0] address;
    logic [15:0] data;
    logic [5:0]  valid;
    valid = 6'd0;
    for (int i = 0; i < setup_count; i++) begin
      address = setup_writes[i][31:16];
      data = setup_writes[i][15:0];
      if (address == REG_CONTROL) begin
        control_write(data);
      end else if (address == REG_MAP_VALID) begin
        data = data & {10'd0, 1'b1, used};
        map_valid_write(data);
        valid = data[5:0];
      end else begin
        spi_write(address, data);
      end
    end
    check_map_bits(valid);
  endtask

  // The short frame needs only its own map and the mask.
  task automatic setup_short;
    logic [15:0] descriptor;
    descriptor = frame_descriptor(SHORT_FRAME);
    write_tone_words(80 * descriptor[2:0], 80 * descriptor[2:0] + 72);
    write_tone_words(MASK_BASE, MASK_BASE + 72);
    enable_short();
  endtask

  function automatic logic [15:0] short_map_valid();
    logic [15:0] descriptor;
    logic [15:0] valid;
    descriptor = frame_descriptor(SHORT_FRAME);
    valid = 16'h0020;
    if (descriptor[4:3] == 2'd0)
      valid[descriptor[2:0]] = 1'b1;
    return valid;
  endfunction

  task automatic enable_short;
    control_write(16'h0000);
    map_valid_write(16'h0020);
    map_valid_write(short_map_valid());
    check_map_bits(short_map_valid());
  endtask

  task automatic arm_short;
    dac_arm(burst_first[SHORT_FRAME], burst_stop[SHORT_FRAME]);
  endtask

  realtime short_time;

  function automatic realtime frame_time(input int frame);
    return SAMPLE_PERIOD * (burst_stop[frame] - burst_first[frame]) + 150000.0;
  endfunction

  // Power-up with rst_n low from time zero, and jtag_trst_n low from 1 ns in
  // every run but the power-up one
  task automatic power_up(input realtime length);
    mac_blocked = 1'b1;
    dac_blocked = 1'b1;
    #(2.0 * TRSTN_MIN);
    jtag_trst_n = 1'b1;
    wait_until(length);
    @(negedge clk_core);
    rst_n = 1'b1;
    judging = 1'b1;
    repeat (8)
      @(posedge clk_core);
    if ($isunknown(mac_clk))
      fail("mac_clk unknown after reset");
  endtask

  // Counters, STATUS and the figure at the end of a case
  task automatic check_counters(input int accepted, input int refused, input int symbols);
    logic [15:0] value [3];
    spi_read_burst(REG_FRAME_COUNT, 3);
    for (int i = 0; i < 3; i++)
      value[i] = spi_buffer[i];
    if (value[0] != 16'(accepted))
      fail($sformatf("FRAME_COUNT reads %0d, expected %0d", value[0], accepted));
    if (value[1] != 16'(symbols))
      fail($sformatf("SYMBOL_COUNT reads %0d, expected %0d", value[1], symbols));
    if (value[2] != 16'(refused))
      fail($sformatf("REFUSED_COUNT reads %0d, expected %0d", value[2], refused));
  endtask

  task automatic check_status_after_case(input bit refusals);
    logic [15:0] value;
    read_status(value);
    if (value[DAC_UNDERRUN])
      fail("STATUS.dac_underrun set");
    if (value[FRAMING_ERROR])
      fail("STATUS.framing_error set");
    if (value[MAP_WRITE_REFUSED] || value[BIST_DONE] || value[BIST_FAIL])
      fail($sformatf("STATUS reads %04h after traffic", value));
    if (value[FRAME_REFUSED] != refusals)
      fail($sformatf("STATUS.frame_refused is %b, expected %b", value[FRAME_REFUSED], refusals));
    if (value[FRAME_OPEN] || (value & STATUS_BUSY) != 16'd0)
      fail($sformatf("STATUS reads %04h once the output has finished", value));
  endtask

  function automatic int coded_bits(input logic [15:0] descriptor);
    int length;
    case ({descriptor[7], descriptor[6:5]})
      3'b000:  length = 256;
      3'b001:  length = 2176;
      3'b010:  length = 8320;
      3'b100:  length = 168;
      3'b101:  length = 1428;
      default: length = 5460;
    endcase
    case (descriptor[4:3])
      2'd1:    return 2 * length;
      2'd2:    return 4 * length;
      2'd3:    return 5 * length;
      default: return length;
    endcase
  endfunction

  // symbol_cycles is specified for a symbol whose bits are all encoded when its
  // load starts and which finds the output buffer idle. Back to back the copy
  // waits for the reader, so a case without a probe measures one block of its
  // first frame sent alone once the case has finished.
  task automatic report_symbol_cycles;
    logic [15:0] descriptor;
    int          words;
    int          symbols;
    int          samples;
    int          bursts;

    descriptor = frame_descriptor(0);
    words = descriptor[6:5] == 2'd0 ? 8 : descriptor[6:5] == 2'd1 ? 68 : 260;
    symbols = (coded_bits(descriptor) + expected_map_bits(descriptor[2:0]) - 1) / expected_map_bits(descriptor[2:0]);
    samples = dac_samples;
    bursts = dac_bursts;
    dac_mode = DAC_FREE;
    stream_clear();
    stream_word(descriptor, 1'b0);
    stream_word(16'd1, 1'b0);
    for (int i = 0; i < words; i++)
      stream_word(mac_words[frame_first[0] + 2 + i][15:0], i == words - 1);
    mac_go();
    wait_mac_idle(50000.0);
    wait_burst_start(bursts, frame_time(0));
    wait_dac_quiet(2000, frame_time(0));
    if (dac_samples - samples != symbols * symbol_period(0) + ROLL_OFF)
      fail($sformatf("one block alone sent %0d samples, expected %0d symbols",
                     dac_samples - samples, symbols));

    check_symbol_cycles();
  endtask

  // The probe is one frame of one block on the case's full-band map, sent
  // once the case has finished and compared sample by sample.
  task automatic send_probe;
    string folder;
    int    symbols;

    folder = {"tests/cases/", case_name, "/"};
    read_traffic({folder, "probe_mac.hex"}, {folder, "probe_dac.hex"});
    if (frame_count != 1 || burst_count != 1) begin
      fail($sformatf("probe holds %0d frames and %0d bursts, expected one of each", frame_count, burst_count));
      return;
    end
    symbols = burst_symbols(0);
    note($sformatf("probe: %0d words, %0d samples", mac_count, dac_count));

    dac_arm(0, dac_count);
    stream_clear();
    stream_frame(0);
    mac_go();
    wait_mac_idle(50000.0);
    wait_dac_done(frame_time(0));
    check_counters(expect_accepted + 1, expect_refused, expect_symbols + symbols);
    check_status_after_case(expect_refused != 0);
    check_symbol_cycles();
  endtask

  task automatic check_symbol_cycles;
    logic [15:0] value;
    spi_read(REG_SYMBOL_CYCLES, value);
    $display("FIGURE symbol_cycles %0d", value);
    if (value == 16'd0 || value > SYMBOL_CYCLES_MAX)
      fail($sformatf("SYMBOL_CYCLES is %0d, the limit is %0d", value, SYMBOL_CYCLES_MAX));
  endtask

  // A whole case, compared sample by sample
  task automatic run_case(input string name, input bit measure);
    logic [4:0] used;

    load_case(name);
    deadline = 2.0 * case_time();
    power_up(300.0);
    dac_arm(0, dac_count);
    used = maps_in_use();
    for (int map = 0; map < 5; map++)
      if (used[map])
        write_tone_words(80 * map, 80 * map + 72);
    write_tone_words(MASK_BASE, MASK_BASE + 72);
    apply_setup(used);

    stream_clear();
    for (int frame = 0; frame < frame_count; frame++)
      stream_frame(frame);
    mac_go();
    wait_mac_idle(deadline - $realtime);
    wait_dac_done(deadline - $realtime);
    note($sformatf("%0d words sent, %0d samples compared", stream_count, dac_index));
    if (measure && expect_accepted == 0)
      fail($sformatf("case %s has no frame that the die takes, so nothing was measured", name));

    check_counters(expect_accepted, expect_refused, expect_symbols);
    check_status_after_case(expect_refused != 0);
    if (measure && expect_accepted != 0) begin
      if (file_exists({"tests/cases/", name, "/probe_mac.hex"}))
        send_probe();
      else
        report_symbol_cycles();
    end
  endtask

  // Registers, the tone-map window, W1C, IRQ and map writes during traffic
  task automatic check_spi;
    logic [15:0] reset_value [22];
    logic [15:0] value;
    logic [15:0] descriptor;
    logic [15:0] pattern [16];
    int          map;
    int          other;
    int          symbols;
    int          samples;
    int          bursts;
    bit          seen;

    descriptor = frame_descriptor(SHORT_FRAME);
    map = descriptor[2:0];
    other = (map + 2) % 5;
    symbols = burst_symbols(SHORT_FRAME);

    // reset values in one burst; the busy bits follow CONTROL, not the reset
    note("register reset values");
    foreach (reset_value[i])
      reset_value[i] = 16'd0;
    reset_value[REG_ID] = 16'h5054;
    reset_value[REG_VERSION] = `PAMLICO_VERSION;
    reset_value[REG_CONTROL] = 16'h0003;
    spi_read_burst(REG_ID, 22);
    for (int i = 0; i < 22; i++) begin
      value = spi_buffer[i];
      if (i == REG_STATUS)
        value = value & ~STATUS_BUSY;
      if (value != reset_value[i])
        fail($sformatf("register %04h resets to %04h, expected %04h", i, value, reset_value[i]));
    end
    expect_register(REG_ID, 16'h5054);
    expect_register(REG_CONTROL, 16'h0003);
    expect_register(REG_ROBO_BITS, 16'h0000);

    note("read-only and unused addresses");
    for (int i = 0; i < 16; i++)
      spi_buffer[i] = 16'hFFFF;
    spi_write_burst(REG_BIST_STATUS, 16);
    spi_buffer[0] = 16'hA5A5;
    spi_buffer[1] = 16'h5A5A;
    spi_write_burst(REG_ID, 2);
    spi_write(16'h0016, 16'hFFFF);
    spi_write(16'h0FFF, 16'hFFFF);
    spi_write(16'h1800, 16'hFFFF);
    spi_write(16'hFFFF, 16'hFFFF);
    spi_read_burst(REG_ID, 22);
    for (int i = 0; i < 22; i++) begin
      value = spi_buffer[i];
      if (i == REG_STATUS)
        value = value & ~STATUS_BUSY;
      if (i != REG_CONTROL && value != reset_value[i])
        fail($sformatf("register %04h reads %04h after writes, expected %04h", i, value, reset_value[i]));
    end
    spi_read_burst(16'h0016, 10);
    for (int i = 0; i < 10; i++)
      if (spi_buffer[i] != 16'd0)
        fail($sformatf("unused register %04h reads %04h", 16'h0016 + i, spi_buffer[i]));
    expect_register(16'h0FFF, 16'h0000);
    expect_register(16'h1800, 16'h0000);
    expect_register(16'hFFFF, 16'h0000);

    note("read-write registers");
    spi_write(REG_IRQ_ENABLE, 16'hFFFF);
    expect_register(REG_IRQ_ENABLE, 16'h003F);
    spi_write(REG_IRQ_ENABLE, 16'h0015);
    expect_register(REG_IRQ_ENABLE, 16'h0015);
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    expect_register(REG_IRQ_ENABLE, 16'h0000);
    control_write(16'hFFFC);
    expect_register(REG_CONTROL, 16'h0000);
    wait_not_busy();
    control_write(16'h0001);
    expect_register(REG_CONTROL, 16'h0001);
    expect_register(REG_STATUS, 16'h0100, 16'h0100);
    control_write(16'h0002);
    expect_register(REG_CONTROL, 16'h0002);
    expect_register(REG_STATUS, 16'h0200, 16'h0200);
    control_write(16'hFFFF);
    expect_register(REG_CONTROL, 16'h0003);
    spi_write(REG_STATUS, 16'hFFFF);
    expect_register(REG_STATUS, 16'h0000, ~STATUS_BUSY);

    note("cut transactions");
    spi_write_cut(REG_IRQ_ENABLE, 16'h003F, 36);
    spi_write_cut(REG_IRQ_ENABLE, 16'h003F, 20);
    spi_write_cut(REG_IRQ_ENABLE, 16'h003F, 5);
    expect_register(REG_IRQ_ENABLE, 16'h0000);
    spi_buffer[0] = 16'h0001;
    spi_buffer[1] = 16'h003F;
    spi_transfer(8'h02, REG_IRQ_ENABLE, 2, 24 + 16 + 12);
    expect_register(REG_IRQ_ENABLE, 16'h0001);
    expect_register(REG_MAP_VALID, 16'h0000);
    spi_write(REG_IRQ_ENABLE, 16'h0000);

    // tone-map window: bursts across words, single slices, both ends
    note("tone-map window");
    for (int i = 0; i < 16; i++)
      pattern[i] = 16'(32'h9E37 * (i + 1) + 32'h1234);
    for (int i = 0; i < 12; i++)
      spi_buffer[i] = pattern[i];
    spi_write_burst(REG_TONE_MAP + 16'(4 * 200), 12);
    for (int i = 0; i < 4; i++)
      spi_buffer[i] = pattern[12 + i];
    spi_write_burst(REG_TONE_MAP, 4);
    for (int i = 0; i < 4; i++)
      spi_buffer[i] = ~pattern[i];
    spi_write_burst(REG_TONE_MAP + 16'(4 * 511), 4);
    spi_write(REG_TONE_MAP + 16'(4 * 201 + 2), 16'hC0DE);
    pattern[6] = 16'hC0DE;
    spi_read_burst(REG_TONE_MAP + 16'(4 * 200), 12);
    for (int i = 0; i < 12; i++)
      if (spi_buffer[i] != pattern[i])
        fail($sformatf("tone-map slice %04h reads %04h, expected %04h", 16'h1000 + 4 * 200 + i, spi_buffer[i], pattern[i]));
    spi_read_burst(REG_TONE_MAP, 4);
    for (int i = 0; i < 4; i++)
      if (spi_buffer[i] != pattern[12 + i])
        fail($sformatf("tone-map word 0 slice %0d reads %04h, expected %04h", i, spi_buffer[i], pattern[12 + i]));
    spi_read_burst(REG_TONE_MAP + 16'(4 * 511), 4);
    for (int i = 0; i < 4; i++)
      if (spi_buffer[i] != ~pattern[i])
        fail($sformatf("tone-map word 511 slice %0d reads %04h, expected %04h", i, spi_buffer[i], ~pattern[i]));

    // the short frame's map and the mask
    setup_short();

    note("refused frames, W1C and IRQ");
    dac_arm(0, 0);
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    send_refused(descriptor | 16'h0400, 16'd1);
    wait_status(FRAME_REFUSED, 1'b1, 4, seen);
    if (!seen)
      fail("reserved descriptor bit: STATUS.frame_refused not set");
    if (spi_irq !== 1'b1)
      fail("spi_irq low with frame_refused set and enabled");
    spi_write(REG_STATUS, 16'h0002);
    expect_register(REG_STATUS, 16'h0001, STATUS_EVENTS);
    spi_write(REG_STATUS, 16'h0001);
    expect_register(REG_STATUS, 16'h0000, STATUS_EVENTS);
    if (spi_irq !== 1'b0)
      fail("spi_irq high after STATUS was cleared");
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    send_refused({descriptor[15:3], 3'd5}, 16'd1);
    expect_register(REG_STATUS, 16'h0001, STATUS_EVENTS);
    if (spi_irq !== 1'b0)
      fail("spi_irq high with its enable clear");
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    if (spi_irq !== 1'b1)
      fail("spi_irq low after its enable was set");
    spi_write(REG_STATUS, 16'h0001);
    send_refused(descriptor | 16'h0060, 16'd1);
    send_refused(descriptor | 16'h0300, 16'd1);
    send_refused(descriptor, 16'd0);
    send_refused({descriptor[15:3], 3'(other)}, 16'd1);
    check_counters(0, 6, 0);
    spi_write(REG_STATUS, 16'h0001);
    spi_write(REG_IRQ_ENABLE, 16'h0000);

    // a lone mac_last outside a frame is dropped without a trace
    stream_clear();
    stream_word(16'h4444, 1'b1);
    mac_go();
    wait_mac_idle(20000.0);
    check_counters(0, 6, 0);
    expect_register(REG_STATUS, 16'h0000, STATUS_EVENTS);

    // carriers from 1,155 up are switched on; the count and the output must not change
    note("carriers beyond 1,154");
    tone_words[80 * map + 72][63:12] = {13{4'h7}};
    tone_words[MASK_BASE + 72][63:12] = {13{4'hF}};
    write_tone_words(80 * map + 72, 80 * map + 72);
    write_tone_words(MASK_BASE + 72, MASK_BASE + 72);
    map_valid_write(16'h0020);
    map_valid_write(16'h0020 | (16'd1 << map));
    check_map_bits(6'h20 | (6'd1 << map));

    note("map writes while a frame is open");
    arm_short();
    stream_clear();
    stream_frame(SHORT_FRAME);
    stream_pause = 6;
    mac_go();
    wait_status(FRAME_OPEN, 1'b1, 8, seen);
    if (!seen)
      fail("STATUS.frame_open not set with a frame in progress");
    spi_read_burst(REG_TONE_MAP + 16'(4 * (80 * map + 5)), 4);
    for (int i = 0; i < 4; i++)
      if (spi_buffer[i] != tone_words[80 * map + 5][16 * i +: 16])
        fail($sformatf("map %0d word 5 slice %0d reads %04h during traffic", map, i, spi_buffer[i]));
    spi_write(REG_TONE_MAP + 16'(4 * (80 * map + 5)), ~tone_words[80 * map + 5][15:0]);
    expect_register(REG_STATUS, 16'h0008, 16'h0008);
    spi_write(REG_STATUS, 16'h0008);
    spi_write(REG_TONE_MAP + 16'(4 * (MASK_BASE + 7) + 1), ~tone_words[MASK_BASE + 7][31:16]);
    expect_register(REG_STATUS, 16'h0408, 16'h0408);
    spi_write(REG_TONE_MAP + 16'(4 * (80 * other + 3)), 16'h600D);
    expect_register(REG_TONE_MAP + 16'(4 * (80 * other + 3)), 16'h600D);
    stream_pause = -1;

    // other maps stay open to SPI while the mapper reads its map
    bursts = dac_bursts;
    for (int round = 0; dac_bursts == bursts && round < 200; round++) begin
      for (int i = 0; i < 16; i++)
        spi_buffer[i] = 16'(pattern[i] + round);
      spi_write_burst(REG_TONE_MAP + 16'(4 * (80 * other + 8)), 16);
      spi_read_burst(REG_TONE_MAP + 16'(4 * (80 * other + 8)), 16);
      for (int i = 0; i < 16; i++)
        if (spi_buffer[i] != 16'(pattern[i] + round))
          fail($sformatf("map %0d write during traffic reads back %04h", other, spi_buffer[i]));
      spi_read_burst(REG_TONE_MAP + 16'(4 * (80 * map + 20)), 8);
      for (int i = 0; i < 8; i++)
        if (spi_buffer[i] != tone_words[80 * map + 20 + i / 4][16 * (i % 4) +: 16])
          fail($sformatf("map %0d read during traffic gives %04h", map, spi_buffer[i]));
    end
    wait_mac_idle(50000.0);
    wait_dac_done(frame_time(SHORT_FRAME));
    expect_register(REG_TONE_MAP + 16'(4 * (80 * map + 5)), tone_words[80 * map + 5][15:0]);
    expect_register(REG_TONE_MAP + 16'(4 * (MASK_BASE + 7) + 1), tone_words[MASK_BASE + 7][31:16]);
    expect_register(REG_STATUS, 16'h0008, STATUS_EVENTS);
    spi_write(REG_STATUS, 16'h0008);

    // the extra words are dropped and the output is unchanged
    note("late mac_last");
    arm_short();
    stream_clear();
    stream_frame(SHORT_FRAME);
    stream[stream_count - 1][16] = 1'b0;
    stream_word(16'hDEAD, 1'b0);
    stream_word(16'hBEEF, 1'b1);
    mac_go();
    wait_mac_idle(50000.0);
    wait_dac_done(frame_time(SHORT_FRAME));
    expect_register(REG_STATUS, 16'h0002, STATUS_EVENTS);
    spi_write(REG_STATUS, 16'h0002);

    // the frame is padded to its full length
    note("early mac_last");
    dac_mode = DAC_FREE;
    samples = dac_samples;
    stream_clear();
    for (int i = frame_first[SHORT_FRAME]; i < frame_first[SHORT_FRAME] + 12; i++)
      stream_word(mac_words[i][15:0], 1'b0);
    stream[stream_count - 1][16] = 1'b1;
    bursts = dac_bursts;
    mac_go();
    wait_mac_idle(50000.0);
    wait_burst_start(bursts, frame_time(SHORT_FRAME));
    wait_dac_quiet(2000, frame_time(SHORT_FRAME));
    if (dac_samples - samples != burst_stop[SHORT_FRAME] - burst_first[SHORT_FRAME])
      fail($sformatf("frame ended early by mac_last sent %0d samples, expected %0d",
                     dac_samples - samples, burst_stop[SHORT_FRAME] - burst_first[SHORT_FRAME]));
    expect_register(REG_STATUS, 16'h0002, STATUS_EVENTS);

    // IRQ over several sources, then W1C of all
    spi_write(REG_IRQ_ENABLE, 16'h0002);
    if (spi_irq !== 1'b1)
      fail("spi_irq low with framing_error set and enabled");
    spi_write(REG_STATUS, STATUS_EVENTS);
    expect_register(REG_STATUS, 16'h0000, STATUS_EVENTS);
    if (spi_irq !== 1'b0)
      fail("spi_irq high after STATUS was cleared");
    check_counters(3, 6, 3 * symbols);
  endtask

  // A refused frame: descriptor, block count and three payload words
  task automatic send_refused(input logic [15:0] word0, input logic [15:0] word1);
    logic [15:0] value;
    spi_read(REG_REFUSED_COUNT, value);
    stream_clear();
    stream_word(word0, 1'b0);
    stream_word(word1, 1'b0);
    stream_word(16'h1111, 1'b0);
    stream_word(16'h2222, 1'b0);
    stream_word(16'h3333, 1'b1);
    mac_go();
    wait_mac_idle(20000.0);
    expect_register(REG_REFUSED_COUNT, value + 16'd1);
  endtask

  // Resets, each alone and together, stepped across the output crossing
  localparam int KIND_OUT    = 0;
  localparam int KIND_DP     = 1;
  localparam int KIND_BOTH   = 2;
  localparam int KIND_RSTN   = 3;
  localparam int KIND_TRSTN  = 4;
  localparam int KIND_PINS   = 5;

  function automatic string reset_name(input int kind);
    case (kind)
      KIND_OUT:   return "output reset";
      KIND_DP:    return "datapath reset";
      KIND_BOTH:  return "both register resets";
      KIND_RSTN:  return "rst_n";
      KIND_TRSTN: return "jtag_trst_n";
      default:    return "rst_n with jtag_trst_n";
    endcase
  endfunction

  // SPI is ignored during rst_n at power-up and in the first four core cycles
  // after it
  task automatic check_reset_pins;
    logic [15:0] value;

    mac_blocked = 1'b1;
    dac_blocked = 1'b1;
    #(2.0 * TRSTN_MIN);
    jtag_trst_n = 1'b1;
    tap_idle();
    check_idcode();
    judging = 1'b1;
    spi_write(REG_IRQ_ENABLE, 16'h003F);
    spi_read(REG_ID, value);
    if (value != 16'h0000)
      fail($sformatf("SPI read of ID answered %04h during rst_n", value));
    fork
      spi_write(REG_IRQ_ENABLE, 16'h003F);
    join_none
    #(2000.0);
    @(negedge clk_core);
    rst_n = 1'b1;
    #(WRITE_EFFECT);
    expect_register(REG_IRQ_ENABLE, 16'h0000);
    pulse_rst_n();
    @(posedge clk_core);
    #(1.0);
    spi_write(REG_IRQ_ENABLE, 16'h003F);
    expect_register(REG_IRQ_ENABLE, 16'h0000);
    expect_register(REG_ID, 16'h5054);
  endtask

  // The maps of the short frame must be written and valid.
  task automatic check_resets;
    realtime lead;
    realtime start;
    realtime target;
    real     offset;
    int      kind;
    int      whole;
    logic [15:0] value;
    logic [15:0] symbols;

    // the frame alone, timed from its first word to its first sample
    arm_short();
    stream_clear();
    stream_frame(SHORT_FRAME);
    start = $realtime;
    mac_go();
    wait_dac_done(short_time);
    lead = dac_burst_time - start;
    spi_read(REG_SYMBOL_COUNT, symbols);
    note($sformatf("short frame: first sample %0.3f us after its first word", lead / 1000.0));

    // Each pass starts the frame and resets at a step across its first
    // symbol's hand-over. Three rounds interleave their steps, and each round
    // gives every kind of reset a different step. A symbol counts once its
    // burst has gone out whole, and rst_n clears the count.
    for (int round = 0; round < 3; round++) begin
      for (int pass = 0; pass < 6; pass++) begin
        kind = (pass + round + 1) % 6;
        offset = -24.0 + (pass + round / 3.0) * 32.0 / 6.0 + $urandom_range(0, 999) / 1000.0;
        whole = dac_whole_bursts;
        arm_short();
        stream_frame(SHORT_FRAME);
        start = $realtime;
        mac_go();
        target = start + lead + offset * SAMPLE_PERIOD;
        note($sformatf("%s at %0.2f sample periods from the first sample", reset_name(kind), offset));
        case (kind)
          KIND_OUT:   register_reset(2'b10, target);
          KIND_DP:    register_reset(2'b01, target);
          KIND_BOTH:  register_reset(2'b11, target);
          KIND_RSTN:  pin_reset(1'b1, 1'b0, target);
          KIND_TRSTN: pin_reset(1'b0, 1'b1, target);
          KIND_PINS:  pin_reset(1'b1, 1'b1, target);
          default:    fail("unknown reset kind");
        endcase
        if (kind == KIND_RSTN || kind == KIND_PINS) begin
          symbols = 16'd0;
        end else begin
          symbols = symbols + 16'(dac_whole_bursts - whole);
          expect_register(REG_SYMBOL_COUNT, symbols);
        end
      end
    end

    // traffic after the last reset
    arm_short();
    stream_frame(SHORT_FRAME);
    mac_go();
    wait_mac_idle(50000.0);
    wait_dac_done(short_time);
    read_status(value);
    if (value[FRAMING_ERROR] || value[FRAME_REFUSED])
      fail($sformatf("STATUS reads %04h after the resets", value));
  endtask

  // CONTROL comes out of rst_n with both register resets set.
  task automatic pulse_rst_n;
    rst_n = 1'b0;
    dac_blocked = 1'b1;
    #(RSTN_MIN);
    rst_n = 1'b1;
    mac_blocked = 1'b1;
  endtask

  task automatic register_reset(input logic [1:0] resets, input realtime target);
    wait_until(target - WRITE_EFFECT);
    fork
      begin
        #(WRITE_EFFECT);
        dac_mode = DAC_FREE;
      end
    join_none
    control_write({14'd0, resets});
    if (resets == 2'b11)
      expect_register(REG_STATUS, STATUS_BUSY, STATUS_BUSY);

    // release, then an SPI access straight after it
    if (resets[0])
      fork
        begin
          #(WRITE_EFFECT);
          arm_short();
        end
      join_none
    control_write(16'h0000);
    expect_register(REG_CONTROL, 16'h0000);
    expect_register(REG_MAP_VALID, short_map_valid());
    wait_not_busy();
    wait_mac_idle(50000.0);
    if (!resets[0])
      wait_dac_quiet(symbol_period(SHORT_FRAME) + 1000, 2.0 * short_time);
  endtask

  task automatic pin_reset(input bit pin_rst_n, input bit pin_trst_n, input realtime target);
    // leave the TAP holding BYPASS, or in the middle of a shift
    tap_instruction(IR_BYPASS);
    if (pin_trst_n)
      tap_enter_shift_dr();

    wait_until(target);
    fork
      if (pin_trst_n) begin
        // TAP access in the first TCK cycle after the reset
        jtag_trst_n = 1'b0;
        #(TRSTN_MIN);
        jtag_trst_n = 1'b1;
        tap_idle();
        check_idcode();
      end
      if (pin_rst_n) begin
        mac_cut = 1'b1;
        dac_mode = DAC_FREE;
        pulse_rst_n();
        // SPI access at once: ignored, since the logic is still in reset
        @(posedge clk_core);
        #(1.0);
        spi_write(REG_IRQ_ENABLE, 16'h003F);
      end
    join

    if (!pin_rst_n) begin
      wait_mac_idle(50000.0);
      wait_dac_done(short_time);
      return;
    end

    // the frame is lost: end it with a lone mac_last, offered at once
    wait (!mac_busy);
    stream_count = stream_next;
    mac_cut = 1'b0;
    stream_word(16'd0, 1'b1);
    mac_go();
    arm_short();
    expect_register(REG_IRQ_ENABLE, 16'h0000);
    expect_register(REG_CONTROL, 16'h0003);
    expect_register(REG_MAP_VALID, 16'h0000);
    expect_register(REG_FRAME_COUNT, 16'h0000);
    expect_register(REG_SYMBOL_COUNT, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, STATUS_EVENTS);
    if (!pin_trst_n)
      check_bypass(IR_BYPASS);
    tap_instruction(IR_IDCODE);
    enable_short();
    wait_mac_idle(50000.0);
    wait_not_busy();
  endtask

  // A datapath reset held past the end of the symbol period in progress. The
  // reader finishes the period with dac_txen low, and the cut symbol is not
  // counted. A release before the period ends turns it into an output reset
  // at the reader, which the stepped resets cover.
  task automatic check_held_reset;
    int bursts;

    note("datapath reset held over a symbol end");
    arm_short();
    stream_clear();
    stream_frame(SHORT_FRAME);
    mac_go();
    wait (dac_index >= burst_first[SHORT_FRAME] + 300);
    fork
      begin
        #(WRITE_EFFECT);
        dac_mode = DAC_FREE;
      end
    join_none
    control_write(16'h0001);
    bursts = dac_bursts;
    #(SAMPLE_PERIOD * symbol_period(SHORT_FRAME));
    if (dac_bursts != bursts)
      fail("a burst started while the datapath reset was held");
    control_write(16'h0000);
    wait_not_busy();

    // the SPI checks left three frames and six refusals, and this frame adds one
    check_counters(4, 6, 3 * burst_symbols(SHORT_FRAME));
    expect_register(REG_STATUS, 16'h0000, STATUS_EVENTS);
  endtask

  // TAP, memory test and test mode
  realtime irq_rise_time = 0.0;

  always @(posedge spi_irq)
    irq_rise_time = $realtime;

  // IDCODE after reset, each instruction, then IDCODE again after a reset by
  // TMS. The memory test takes a start only once the TAP has been reset since
  // the last rst_n, and this reset is that one for both memory tests below.
  task automatic check_tap;
    note("TAP instructions");
    tap_idle();
    check_idcode();
    tap_instruction(IR_IDCODE);
    check_idcode();
    tap_instruction(IR_BYPASS);
    check_bypass(IR_BYPASS);
    tap_instruction(4'b0000);
    check_bypass(4'b0000);
    tap_instruction(4'b0110);
    check_bypass(4'b0110);
    tap_instruction(4'b1010);
    check_bypass(4'b1010);
    tap_reset();
    check_idcode();
  endtask

  // The memory test in mid-frame runs on the maps that the earlier checks
  // left valid.
  task automatic check_bist_in_frame;
    logic [15:0] value;
    int          refused;

    note("memory test in mid-frame");
    spi_write(REG_IRQ_ENABLE, 16'h0010);
    arm_short();
    stream_clear();
    stream_frame(SHORT_FRAME);
    mac_go();
    wait (dac_index >= burst_first[SHORT_FRAME] + 300);
    bist_run(1'b0);
    expect_register(REG_MAP_VALID, 16'h0000);
    expect_register(REG_CONTROL, 16'h0001, 16'h0001);
    spi_write(REG_STATUS, 16'h0010);

    // after release the rest of the frame is dropped and frames are refused
    dac_arm(0, 0);
    control_write(16'h0000);
    wait_mac_idle(50000.0);
    spi_read(REG_REFUSED_COUNT, value);
    refused = value;
    stream_clear();
    stream_frame(SHORT_FRAME);
    mac_go();
    wait_mac_idle(50000.0);
    expect_register(REG_REFUSED_COUNT, 16'(refused + 1));
    expect_register(REG_STATUS, 16'h0001, STATUS_EVENTS);
    spi_write(REG_STATUS, 16'h0001);
  endtask

  // From idle, straight after the test in mid-frame so that no rst_n clears
  // its state in between. A CONTROL write during the test is ignored.
  task automatic check_bist_idle;
    note("memory test from idle");
    bist_run(1'b1);
    expect_register(REG_CONTROL, 16'h0001, 16'h0001);
    expect_register(REG_MAP_VALID, 16'h0000);
    expect_register(REG_STATUS, 16'h0010, STATUS_EVENTS);
    spi_write(REG_STATUS, 16'h0010);
    if (spi_irq !== 1'b0)
      fail("spi_irq high after bist_done was cleared");
  endtask

  // In test mode mac_clk is clk_core, the reset synchronizers pass rst_n
  // straight through and every memory is held off. The pin is only changed
  // while rst_n is low, since it is static in use.
  task automatic check_test_mode;
    logic [15:0] kept;
    logic [31:0] captured;
    int          rises;
    int          bursts;

    note("test mode");
    kept = 16'h3C5A;
    spi_write(REG_TONE_MAP + 16'(4 * 200), kept);
    bursts = dac_bursts;
    set_test_mode(1'b1);

    rises = mac_clk_rises;
    repeat (32)
      @(posedge clk_core);
    if (mac_clk_rises - rises < 31 || mac_clk_rises - rises > 33)
      fail($sformatf("mac_clk rose %0d times in 32 core cycles of test mode", mac_clk_rises - rises));

    // SPI and the TAP work, the tone-map write is lost, and BIST does not
    // start. The TAP is reset after the rst_n of the mode change, so that only
    // test_mode holds the start back.
    tap_reset();
    check_idcode();
    expect_register(REG_ID, 16'h5054);
    expect_register(REG_CONTROL, 16'h0003);
    spi_write(REG_TONE_MAP + 16'(4 * 200), ~kept);
    tap_instruction(IR_BIST_CTRL);
    tap_dr(32'd1, 1, captured);
    tap_instruction(IR_IDCODE);
    #(RESET_SETTLE);
    expect_register(REG_BIST_STATUS, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, STATUS_EVENTS);

    // the MAC port takes a frame on clk_core; no map is valid, so it is refused
    control_write(16'h0000);
    wait_not_busy();
    send_refused(16'h0040, 16'd1);
    expect_register(REG_FRAME_COUNT, 16'h0000);
    expect_register(REG_STATUS, 16'h0001, STATUS_EVENTS);
    if (dac_bursts != bursts)
      fail("a burst went out in test mode");

    set_test_mode(1'b0);
    expect_register(REG_TONE_MAP + 16'(4 * 200), kept);
  endtask

  task automatic set_test_mode(input logic level);
    mac_clk_pause = 1'b1;
    rst_n = 1'b0;
    dac_blocked = 1'b1;
    #(RSTN_MIN / 2.0);
    test_mode = level;
    #(RSTN_MIN / 2.0);
    rst_n = 1'b1;
    mac_blocked = 1'b1;
    repeat (8)
      @(posedge clk_core);
    mac_clk_pause = 1'b0;
  endtask

  // Start the test over JTAG, poll BIST_STATUS over JTAG until done
  task automatic bist_run(input bit report);
    logic [31:0] captured;
    logic [15:0] status;
    bit          done;
    realtime     start;
    int          cycles;

    tap_instruction(IR_BIST_CTRL);
    irq_rise_time = 0.0;
    dac_mode = DAC_FREE;
    tap_dr(32'd1, 1, captured);
    start = tap_update_time;
    fork
      begin
        #(RESET_SETTLE);
        mac_blocked = 1'b1;
        dac_blocked = 1'b1;
      end
    join_none

    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_BIST_STATUS, 16'h4000, 16'hC000);
    done = 1'b0;
    for (int i = 0; i < 400 && !done; i++) begin
      read_bist_status_tap(status);
      done = status[15];
    end
    if (!done) begin
      fail("BIST_STATUS.done not set");
      return;
    end
    if (irq_rise_time <= start) begin
      fail("spi_irq did not rise for bist_done");
      cycles = 0;
    end else begin
      cycles = int'((irq_rise_time - start) / core_period);
    end
    if (report)
      $display("FIGURE bist_cycles %0d", cycles);
    if (cycles >= BIST_CYCLES_MAX)
      fail($sformatf("BIST took %0d core cycles, the limit is %0d", cycles, BIST_CYCLES_MAX));
    if (status != 16'h8000)
      fail($sformatf("BIST_STATUS over JTAG reads %04h, expected 8000", status));
    expect_register(REG_BIST_STATUS, 16'h8000);
    expect_register(REG_STATUS, 16'h0010, 16'h0030);
    tap_instruction(IR_IDCODE);
  endtask

  // The checks on the short frame share its tone-map writes. The memory tests
  // clear the maps, so they are written again for the resets, whose first
  // frame is the traffic after the memory tests.
  task automatic run_host;
    load_case(SHORT_CASE);
    deadline = 12.0e6;
    short_time = frame_time(SHORT_FRAME);
    dac_whole_length = burst_stop[SHORT_FRAME] - burst_first[SHORT_FRAME];
    check_reset_pins();
    check_spi();
    check_held_reset();
    check_tap();
    check_bist_in_frame();
    check_bist_idle();
    setup_short();
    check_resets();
    check_test_mode();
  endtask

  // The TAP is left as it powered up, with jtag_trst_n high and TCK still,
  // until the short frame has gone out. A start request held in its flops
  // must not start the memory test at rst_n, nor may a reset by TMS alone.
  task automatic run_powerup;
    logic [15:0] status;

    load_case(SHORT_CASE);
    deadline = 4.0e6;
    short_time = frame_time(SHORT_FRAME);
    power_up(300.0);
    setup_short();

    note("short frame with the TAP as it powered up");
    arm_short();
    stream_clear();
    stream_frame(SHORT_FRAME);
    mac_go();
    wait_mac_idle(50000.0);
    wait_dac_done(short_time);
    check_counters(1, 0, burst_symbols(SHORT_FRAME));
    check_no_bist();

    note("TAP reset by TMS");
    tap_reset();
    check_idcode();
    // the revision that tells release 1.2 from 1.0 and 1.1, read over SPI
    expect_register(REG_VERSION, `PAMLICO_VERSION);
    read_bist_status_tap(status);
    if (status != 16'h0000)
      fail($sformatf("BIST_STATUS over JTAG reads %04h after the TAP reset, expected 0000", status));
    #(RESET_SETTLE);
    check_no_bist();
  endtask

  // A memory test would have set bist_done, asserted the datapath reset and
  // cleared the maps.
  task automatic check_no_bist;
    expect_register(REG_BIST_STATUS, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, STATUS_EVENTS);
    expect_register(REG_CONTROL, 16'h0000);
    expect_register(REG_MAP_VALID, short_map_valid());
  endtask

  // SPI is ignored in the first four core cycles after rst_n and answered
  // from the fifth. Each round releases rst_n at a phase of clk_core, stepped
  // in eighths of a period, and lets spi_cs_n fall once in the fourth cycle
  // (a write of IRQ_ENABLE that must not land) and, after another rst_n, once
  // in the fifth (a read of ID or CONTROL, or a write read back).
  localparam real RSTN_ROUND = 150.0;

  task automatic pulse_rst_n_at(input real phase);
    rst_n = 1'b0;
    dac_blocked = 1'b1;
    #(RSTN_ROUND);
    @(posedge clk_core);
    #(phase * core_period);
    rst_n = 1'b1;
    mac_blocked = 1'b1;
  endtask

  task automatic expect_value(input string what, input logic [15:0] address,
                              input logic [15:0] expected, input logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    spi_read(address, value);
    if ($isunknown(value) || (value & mask) != (expected & mask))
      fail($sformatf("%s: register %04h reads %04h, expected %04h under mask %04h",
                     what, address, value, expected, mask));
  endtask

  task automatic run_start;
    real         phase;
    real         lateness;
    real         fall;
    realtime     released;
    logic [15:0] enable;

    deadline = 2.0e6;
    power_up(300.0);
    tap_reset();
    check_idcode();

    note("SPI in the fourth and fifth core cycle after rst_n");
    for (int round = 0; round < 16; round++) begin
      phase = (round % 8 + 0.5) / 8.0;
      lateness = $urandom_range(100, 900) / 1000.0;
      enable = 16'(round + 1) & STATUS_EVENTS;

      // The first edge after the release comes (1 - phase) periods later, so
      // the fourth cycle lies between 3 - phase and 4 - phase periods.
      pulse_rst_n_at(phase);
      released = $realtime;
      #((3.0 - phase + lateness) * core_period);
      fall = ($realtime - released) / core_period;
      spi_write(REG_IRQ_ENABLE, enable | 16'h0001);
      expect_value($sformatf("write %0.2f cycles after rst_n", fall), REG_IRQ_ENABLE, 16'h0000);

      // fifth cycle, more than four periods after the release
      pulse_rst_n_at(phase);
      released = $realtime;
      #((4.0 + lateness * (1.0 - phase)) * core_period);
      fall = ($realtime - released) / core_period;
      case (round % 3)
        0: expect_value($sformatf("ID read %0.2f cycles after rst_n", fall), REG_ID, 16'h5054);
        1: expect_value($sformatf("CONTROL read %0.2f cycles after rst_n", fall), REG_CONTROL, 16'h0003);
        default: begin
          spi_write(REG_IRQ_ENABLE, enable | 16'h0001);
          expect_value($sformatf("write %0.2f cycles after rst_n", fall), REG_IRQ_ENABLE, enable | 16'h0001);
        end
      endcase
    end

    note("SPI during rst_n");
    rst_n = 1'b0;
    dac_blocked = 1'b1;
    #(RSTN_ROUND);
    spi_write(REG_IRQ_ENABLE, 16'h0002);
    @(posedge clk_core);
    rst_n = 1'b1;
    mac_blocked = 1'b1;
    #(10.0 * core_period);
    expect_value("write during rst_n", REG_IRQ_ENABLE, 16'h0000);
    expect_value("ID after the resets", REG_ID, 16'h5054);
  endtask

  // Tone-map writes while a frame is open. The mask enables carriers 0 to 15
  // alone, map 0 gives them 1024-QAM (160 bits a symbol) and map 1 QPSK, so a
  // frame of one 16-octet block at rate 1/2 (256 coded bits) takes two
  // symbols at GI 417.
  localparam int MAP_WORDS   = 73;
  localparam int MAP_SYMBOLS = 2;
  localparam int MAP_PAYLOAD = 8;

  task automatic write_test_maps;
    for (int i = 0; i < 4 * MAP_WORDS; i++)
      spi_buffer[i] = i < 4 ? 16'h8888 : 16'h0000;
    spi_write_burst(REG_TONE_MAP + 16'(4 * MASK_BASE), 4 * MAP_WORDS);
    for (int i = 0; i < 4; i++)
      spi_buffer[i] = 16'h7777;
    spi_write_burst(REG_TONE_MAP, 4);
    for (int i = 0; i < 4; i++)
      spi_buffer[i] = 16'h2222;
    spi_write_burst(REG_TONE_MAP + 16'd320, 4);

    spi_write(REG_MAP_VALID, 16'h0020);
    #(MAP_COUNT_CYCLES * core_period);
    spi_write(REG_MAP_VALID, 16'h0023);
    #(2 * MAP_COUNT_CYCLES * core_period);
    expect_value("maps counted", REG_MAP_VALID, 16'h0023);
    expect_value("map 0 bits", REG_MAP_BITS, 16'd160);
    expect_value("map 1 bits", REG_MAP_BITS + 16'd1, 16'd32);
    expect_value("ROBO bits", REG_ROBO_BITS, 16'd32);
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
    int burst_length;
    int bursts;
    bit seen;

    deadline = 2.0e6;
    power_up(300.0);
    tap_reset();
    check_idcode();
    expect_value("CONTROL after rst_n", REG_CONTROL, 16'h0003);
    control_write(16'h0000);
    #(2000.0);
    expect_value("busy bits after the release", REG_STATUS, 16'h0000, STATUS_BUSY);

    note("mask and maps");
    write_test_maps();

    note("frame on an invalid map");
    stream_clear();
    stream_word(16'h0002, 1'b0);
    stream_word(16'h0001, 1'b0);
    for (int i = 0; i < MAP_PAYLOAD; i++)
      stream_word(16'(i), i == MAP_PAYLOAD - 1);
    mac_go();
    wait_mac_idle(20000.0);
    expect_value("refused frame", REG_STATUS, 16'h0001, STATUS_EVENTS);
    expect_value("refused count", REG_REFUSED_COUNT, 16'h0001);
    spi_write(REG_STATUS, 16'h0001);

    // the descriptor and block count alone, with the payload held back
    note("writes while a frame is open");
    stream_clear();
    stream_word(16'h0000, 1'b0);
    stream_word(16'h0001, 1'b0);
    mac_go();
    wait_mac_idle(5000.0);
    wait_status(FRAME_OPEN, 1'b1, 8, seen);
    if (!seen)
      fail("STATUS.frame_open stays low after the descriptor");
    expect_refusal("mask word", REG_TONE_MAP + 16'(4 * MASK_BASE + 4), 16'h0000, 1'b1);
    expect_refusal("mask word in use", REG_TONE_MAP + 16'(4 * MASK_BASE + 1), 16'h8888, 1'b1);
    expect_refusal("word of the open frame's map", REG_TONE_MAP + 16'd2, 16'h7777, 1'b1);
    expect_refusal("word of map 1", REG_TONE_MAP + 16'd321, 16'h2222, 1'b0);
    expect_refusal("word of map 3", REG_TONE_MAP + 16'd963, 16'h3c3c, 1'b0);

    note("payload");
    bursts = dac_bursts;
    stream_clear();
    for (int i = 0; i < MAP_PAYLOAD; i++)
      stream_word(16'(16'h1357 * (i + 1)), i == MAP_PAYLOAD - 1);
    mac_go();
    wait_mac_idle(20000.0);
    wait_burst_start(bursts, 400000.0);
    wait_dac_quiet(2000, 400000.0);
    burst_length = MAP_SYMBOLS * (3072 + guard_samples(2'd0)) + ROLL_OFF;
    if (dac_bursts != bursts + 1)
      fail($sformatf("%0d bursts for one frame", dac_bursts - bursts));
    if (dac_burst_length != burst_length)
      fail($sformatf("burst of %0d samples, expected %0d", dac_burst_length, burst_length));
    expect_value("frames taken", REG_FRAME_COUNT, 16'h0001);
    expect_value("symbols sent", REG_SYMBOL_COUNT, 16'(MAP_SYMBOLS));
    expect_value("STATUS after the frame", REG_STATUS, 16'h0000, STATUS_EVENTS | 16'h0400);

    note("writes after the frame");
    expect_refusal("mask word after the frame", REG_TONE_MAP + 16'(4 * MASK_BASE + 4), 16'h0000, 1'b0);
    expect_refusal("map 0 word after the frame", REG_TONE_MAP + 16'd2, 16'h7777, 1'b0);
  endtask

  // The maps run goes on with the radix8 and map_rewrite runs, each after an
  // rst_n, because the sign-off takes twelve runs at most. Each part sets its
  // own watchdog time.
  task automatic start_die;
    if (!judging) begin
      power_up(300.0);
      return;
    end
    dac_mode = DAC_FREE;
    pulse_rst_n_at(0.5);
    repeat (8)
      @(posedge clk_core);
  endtask

  // One symbol of full-band 8-QAM on map 2 at GI 3,534, whose last radix-8
  // pass meets the widest even sum (case radix8), compared sample by sample
  task automatic run_radix8;
    logic [4:0] used;

    load_case("radix8");
    deadline = $realtime + 2.0 * case_time();
    start_die();
    dac_arm(0, dac_count);
    used = maps_in_use();
    for (int map = 0; map < 5; map++)
      if (used[map])
        write_tone_words(80 * map, 80 * map + 72);
    write_tone_words(MASK_BASE, MASK_BASE + 72);
    apply_setup(used);

    stream_clear();
    for (int frame = 0; frame < frame_count; frame++)
      stream_frame(frame);
    mac_go();
    wait_mac_idle(deadline - $realtime);
    wait_dac_done(deadline - $realtime);
    note($sformatf("%0d words sent, %0d samples compared", stream_count, dac_index));
    check_counters(expect_accepted, expect_refused, expect_symbols);
    check_status_after_case(expect_refused != 0);
  endtask

  // Tone-map rewrites between frames. A write that lands in map m's words
  // clears MAP_VALID bit m, and one in the mask's words clears every bit, so
  // that no frame is judged by the count of the words before.
  task automatic fill_tone_words(input int first, input logic [3:0] nibble);
    for (int i = 0; i < 4 * MAP_WORDS; i++)
      spi_buffer[i] = {4{nibble}};
    spi_write_burst(REG_TONE_MAP + 16'(4 * first), 4 * MAP_WORDS);
  endtask

  task automatic expect_number(input string what, input logic [15:0] address, input int expected);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== 16'(expected))
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  task automatic expect_bits(input string what, input int map0, input int map1, input int robo);
    expect_number({what, ": MAP_BITS0"}, REG_MAP_BITS, map0);
    expect_number({what, ": MAP_BITS1"}, REG_MAP_BITS + 16'd1, map1);
    expect_number({what, ": ROBO_BITS"}, REG_ROBO_BITS, robo);
  endtask

  // steps 3 and 4 of the start-up, on the words that the memory holds
  task automatic enable_maps(input string what, input int map0, input int map1, input int robo);
    map_valid_write(16'h0020);
    map_valid_write(16'h0023);
    expect_bits(what, map0, map1, robo);
    control_write(16'h0000);
    wait_not_busy();
  endtask

  task automatic queue_frame(input logic [15:0] descriptor, input int words);
    stream_clear();
    stream_word(descriptor, 1'b0);
    stream_word(16'h0001, 1'b0);
    for (int i = 0; i < words; i++)
      stream_word(16'(16'h2469 * (i + 3)), i == words - 1);
  endtask

  // The payload is held back after the block count, so that a refusal at the
  // first word shows in STATUS before the payload is offered. 'refused' tells
  // whether FRAME_COUNT stayed as it was.
  task automatic expect_frame_refused(input string what, input logic [15:0] descriptor, input int words,
                                      output bit refused);
    logic [15:0] frames;
    logic [15:0] count;
    logic [15:0] value;

    spi_read(REG_FRAME_COUNT, frames);
    spi_read(REG_REFUSED_COUNT, count);
    queue_frame(descriptor, words);
    stream_pause = 2;
    mac_go();
    for (int i = 0; i < 50 && stream_next < 2; i++)
      #(1000.0);
    spi_read(REG_STATUS, value);
    if (stream_next < 2)
      fail($sformatf("%s: the descriptor and block count were not taken", what));
    else if (value[FRAME_REFUSED] !== 1'b1)
      fail($sformatf("%s: STATUS reads %04h after the block count, frame_refused expected", what, value));
    stream_pause = -1;
    wait_mac_idle(50000.0);
    expect_number({what, ": REFUSED_COUNT"}, REG_REFUSED_COUNT, count + 16'd1);
    spi_read(REG_FRAME_COUNT, value);
    refused = value === frames;
    if (!refused)
      fail($sformatf("%s: FRAME_COUNT reads %0d, expected %0d", what, value, frames));
    spi_write(REG_STATUS, 16'h0001);
  endtask

  // The frame must go out as one burst of its symbols, and no other burst may
  // have started since 'bursts' was taken.
  task automatic expect_frame_sent(input string what, input logic [15:0] descriptor, input int words,
                                   input int symbols, input int bursts);
    logic [15:0] frames;
    logic [15:0] sent;
    int          length;
    int          earlier;

    spi_read(REG_FRAME_COUNT, frames);
    spi_read(REG_SYMBOL_COUNT, sent);
    earlier = dac_bursts;
    if (earlier != bursts)
      fail($sformatf("%s: %0d bursts went out before the frame", what, earlier - bursts));
    queue_frame(descriptor, words);
    mac_go();
    wait_mac_idle(50000.0);
    wait_burst_start(earlier, 400000.0);
    wait_dac_quiet(2000, 400000.0);
    length = symbols * (3072 + guard_samples(descriptor[9:8])) + ROLL_OFF;
    if (dac_bursts != earlier + 1)
      fail($sformatf("%s: %0d bursts, expected one", what, dac_bursts - earlier));
    else if (dac_burst_length != length)
      fail($sformatf("%s: burst of %0d samples, expected %0d", what, dac_burst_length, length));
    expect_number({what, ": FRAME_COUNT"}, REG_FRAME_COUNT, frames + 16'd1);
    expect_number({what, ": SYMBOL_COUNT"}, REG_SYMBOL_COUNT, sent + 16'(symbols));
    expect_value({what, ": STATUS"}, REG_STATUS, 16'h0000, STATUS_EVENTS);
  endtask

  // A frame that is taken where it should have been refused leaves the
  // mapper on a count of old words, so the rest of its part is skipped.
  task automatic rewrite_map0;
    int bursts;
    bit refused;

    note("map rewrite (a): map 0 to 1024-QAM");
    bursts = dac_bursts;
    fill_tone_words(0, 4'h7);
    expect_value("(a) map 0 written: MAP_VALID", REG_MAP_VALID, 16'h0022);
    expect_frame_refused("(a) frame on map 0", 16'h0080, 8, refused);
    if (!refused)
      return;
    map_valid_write(16'h0023);
    expect_bits("(a) counted again", 11550, 2310, 2310);
    expect_frame_refused("(a) frame on map 0 at 11,550 bits, not sustained", 16'h0080, 8, refused);
    expect_frame_sent("(a) 520-octet frame on map 0", 16'h0040, 260, 1, bursts);
  endtask

  task automatic rewrite_map1;
    int bursts;
    bit refused;

    note("map rewrite (b): map 1 off");
    bursts = dac_bursts;
    fill_tone_words(80, 4'h0);
    expect_value("(b) map 1 written: MAP_VALID", REG_MAP_VALID, 16'h0021);
    expect_frame_refused("(b) frame on map 1", 16'h0041, 260, refused);
    if (!refused)
      return;
    map_valid_write(16'h0023);
    expect_bits("(b) counted again", 11550, 0, 2310);
    expect_frame_refused("(b) frame on map 1, which carries no bits", 16'h0041, 260, refused);
    expect_frame_sent("(b) 520-octet frame on map 0", 16'h0040, 260, 1, bursts);
  endtask

  task automatic rewrite_mask;
    int bursts;
    bit refused;

    note("map rewrite (c): every carrier masked");
    bursts = dac_bursts;
    fill_tone_words(MASK_BASE, 4'h0);
    expect_value("(c) mask written: MAP_VALID", REG_MAP_VALID, 16'h0000);
    expect_frame_refused("(c) ROBO frame", 16'h0048, 260, refused);
    if (!refused)
      return;
    map_valid_write(16'h0023);
    expect_bits("(c) counted again", 0, 0, 0);
    expect_frame_refused("(c) ROBO frame with no carrier", 16'h0048, 260, refused);
    fill_tone_words(MASK_BASE, 4'h8);
    expect_value("(c) mask restored: MAP_VALID", REG_MAP_VALID, 16'h0000);
    map_valid_write(16'h0023);
    expect_bits("(c) mask restored and counted", 11550, 0, 2310);
    expect_frame_sent("(c) ROBO frame of two copies", 16'h0008, 8, 1, bursts);
  endtask

  // Single writes at the ends of the ranges: the last word of map 0, the last
  // of map 4 (no bit in use) and the last of the mask's, none of which holds
  // a carrier
  task automatic rewrite_range_ends;
    note("map rewrite (d): the ends of the word ranges");
    map_valid_write(16'h0020);
    map_valid_write(16'h0023);
    spi_write(REG_TONE_MAP + 16'(4 * 79), 16'h0000);
    expect_value("(d) word 79 written: MAP_VALID", REG_MAP_VALID, 16'h0022);
    map_valid_write(16'h0023);
    spi_write(REG_TONE_MAP + 16'(4 * 399), 16'h0000);
    expect_value("(d) word 399 written: MAP_VALID", REG_MAP_VALID, 16'h0023);
    spi_write(REG_TONE_MAP + 16'(4 * 511 + 3), 16'h0000);
    expect_value("(d) word 511 written: MAP_VALID", REG_MAP_VALID, 16'h0000);
  endtask

  // Every carrier unmasked at phase 0, map 0 BPSK and map 1 QPSK, then (a)
  // map 0 rewritten to 1024-QAM, (b) map 1 to off, (c) every carrier masked
  // and (d) the ends of the ranges, each with no frame open. (b), (c) and (d)
  // start after an rst_n from the words that the part before left, so that a
  // fault in one part does not carry into the next.
  task automatic run_map_rewrite;
    deadline = $realtime + 8.0e6;
    start_die();

    note("map rewrite: start-up with maps 0 and 1");
    fill_tone_words(MASK_BASE, 4'h8);
    fill_tone_words(0, 4'h1);
    fill_tone_words(80, 4'h2);
    enable_maps("start-up", 1155, 2310, 2310);
    expect_frame_sent("BPSK frame on map 0", 16'h0000, 8, 1, dac_bursts);

    rewrite_map0();
    start_die();
    enable_maps("(b) start-up", 11550, 2310, 2310);
    rewrite_map1();
    start_die();
    enable_maps("(c) start-up", 11550, 0, 2310);
    rewrite_mask();
    start_die();
    rewrite_range_ends();
  endtask

  // Tone-map writes between a frame's descriptor and its block count. The
  // frame's map words and the mask words are held from the judgement of the
  // descriptor, so a write there is refused and the frame goes out on the
  // words that it was judged on. Each frame is one 16-octet block at rate 1/2
  // and GI 417, one symbol on map 1 (QPSK) or as ROBO, and its samples are
  // compared with those of the same frame sent before any write.
  localparam int HOLD_GAP     = 30000;
  localparam int HOLD_SAMPLES = 4096;
  localparam int HOLD_MAP     = 0;
  localparam int HOLD_MASK    = 1;
  localparam int HOLD_VALID   = 2;

  localparam int HOLD_IDLE    = 0;
  localparam int HOLD_KEEP    = 1;
  localparam int HOLD_COMPARE = 2;

  logic [11:0] hold_kept [2][HOLD_SAMPLES];
  int          hold_length [2];
  int          hold_mode = HOLD_IDLE;
  int          hold_reference = 0;
  int          hold_index = 0;
  int          hold_differ = 0;
  string       hold_first = "";
  bit          hold_changed = 1'b0;

  always @(negedge dac_clk) begin
    if (hold_mode != HOLD_IDLE && dac_txen) begin
      if (hold_mode == HOLD_KEEP) begin
        if (hold_index < HOLD_SAMPLES)
          hold_kept[hold_reference][hold_index] = dac_data;
      end else if (hold_index >= hold_length[hold_reference] ||
                   dac_data != hold_kept[hold_reference][hold_index]) begin
        if (hold_differ == 0)
          hold_first = hold_index >= hold_length[hold_reference]
                     ? $sformatf("sample %0d is %03h, beyond the %0d of the frame before", hold_index, dac_data,
                                 hold_length[hold_reference])
                     : $sformatf("sample %0d is %03h, where the frame before gave %03h", hold_index, dac_data,
                                 hold_kept[hold_reference][hold_index]);
        hold_differ++;
      end
      hold_index++;
    end
  end

  // a frame sent with no write near it, whose samples the later one must repeat
  task automatic hold_keep(input string what, input logic [15:0] descriptor, input int reference);
    hold_reference = reference;
    hold_index = 0;
    hold_mode = HOLD_KEEP;
    expect_frame_sent(what, descriptor, MAP_PAYLOAD, 1, dac_bursts);
    hold_mode = HOLD_IDLE;
    hold_length[reference] = hold_index;
    if (hold_index != 3072 + guard_samples(2'd0) + ROLL_OFF)
      fail($sformatf("%s: %0d samples kept", what, hold_index));
  endtask

  // Every slice of words [first, first + 72] must still hold 'nibble'.
  task automatic hold_readback(input string what, input int first, input logic [3:0] nibble);
    int differ;
    spi_read_burst(REG_TONE_MAP + 16'(4 * first), 4 * MAP_WORDS);
    differ = 0;
    for (int i = 0; i < 4 * MAP_WORDS; i++)
      differ += int'(spi_buffer[i] !== {4{nibble}});
    if (differ != 0) begin
      fail($sformatf("%s: %0d of %0d slices of words %0d to %0d read back changed, the first %04h for %04h",
                     what, differ, 4 * MAP_WORDS, first, first + MAP_WORDS - 1, spi_buffer[0], {4{nibble}}));
      hold_changed = 1'b1;
    end
  endtask

  // The descriptor moves, and the block count waits until the part's writes
  // are done and at least 'gap' mac_clk periods have passed.
  task automatic hold_frame(input string what, input logic [15:0] descriptor, input int reference,
                            input int gap, input int part);
    logic [15:0] frames;
    logic [15:0] refusals;
    logic [15:0] sent;
    logic [15:0] valid;
    int          moved;
    int          bursts;
    int          first;
    logic [3:0]  nibble;
    bit          ended;

    first = part == HOLD_MASK ? MASK_BASE : 80;
    nibble = part == HOLD_MASK ? 4'h8 : 4'h2;
    valid = part == HOLD_VALID ? 16'h0021 : 16'h0023;
    spi_read(REG_FRAME_COUNT, frames);
    spi_read(REG_REFUSED_COUNT, refusals);
    spi_read(REG_SYMBOL_COUNT, sent);

    queue_frame(descriptor, MAP_PAYLOAD);
    stream_pause = 1;
    mac_go();
    for (int i = 0; i < 50 && stream_next < 1; i++)
      #(1000.0);
    moved = mac_clk_rises;
    if (stream_next != 1)
      fail($sformatf("%s: the descriptor was not taken", what));

    if (part == HOLD_VALID)
      spi_write(REG_MAP_VALID, 16'h0021);
    fill_tone_words(first, 4'h0);
    expect_value({what, ": STATUS in the gap"}, REG_STATUS, 16'h0008, STATUS_EVENTS);
    expect_value({what, ": MAP_VALID in the gap"}, REG_MAP_VALID, valid);
    expect_number({what, ": FRAME_COUNT in the gap"}, REG_FRAME_COUNT, frames);
    spi_write(REG_STATUS, 16'h0008);
    while (mac_clk_rises - moved < gap)
      #(1000.0);
    note($sformatf("%s: block count after %0d mac_clk periods", what, mac_clk_rises - moved));

    bursts = dac_bursts;
    hold_reference = reference;
    hold_index = 0;
    hold_differ = 0;
    hold_mode = HOLD_COMPARE;
    stream_pause = -1;
    wait_mac_idle(50000.0);
    wait_burst_start(bursts, 400000.0);
    wait_dac_quiet(2000, 400000.0);
    hold_mode = HOLD_IDLE;
    ended = dac_low_run >= 2000;
    if (dac_bursts != bursts + 1)
      fail($sformatf("%s: %0d bursts, expected one", what, dac_bursts - bursts));
    if (hold_differ != 0 || hold_index != hold_length[reference])
      fail($sformatf("%s: %0d samples, %0d of them unlike the frame before (%0d samples); %s", what, hold_index,
                     hold_differ, hold_length[reference], hold_first));
    expect_number({what, ": FRAME_COUNT"}, REG_FRAME_COUNT, frames + 16'd1);
    expect_number({what, ": REFUSED_COUNT"}, REG_REFUSED_COUNT, refusals);

    // A frame that does not end has sent symbols on words that its count does
    // not describe, so its symbol counts are not checked as well.
    if (ended) begin
      expect_number({what, ": SYMBOL_COUNT"}, REG_SYMBOL_COUNT, sent + 16'd1);
      expect_value({what, ": STATUS after the frame"}, REG_STATUS, 16'h0000, STATUS_EVENTS | 16'h0400);
    end
    hold_readback(what, first, nibble);
    expect_value({what, ": MAP_VALID after the frame"}, REG_MAP_VALID, valid);
    if (ended) begin
      expect_number({what, ": SYMBOL_COUNT once the words are read"}, REG_SYMBOL_COUNT, sent + 16'd1);
      if (dac_txen !== 1'b0)
        fail($sformatf("%s: dac_txen high once the words are read", what));
    end
  endtask

  // After an rst_n: the words that the part before left, written back if
  // they changed, and MAP_VALID and CONTROL as at start-up
  task automatic hold_restart(input string what);
    start_die();
    if (hold_changed) begin
      fill_tone_words(MASK_BASE, 4'h8);
      fill_tone_words(80, 4'h2);
      hold_changed = 1'b0;
    end
    enable_maps(what, 1155, 2310, 2310);
  endtask

  // Start-up with every carrier unmasked (words 473 to 479 zero), map 0 BPSK
  // and map 1 QPSK, MAP_VALID 0x23, then (a) map 1's words written in a gap
  // of 30,000 mac_clk periods under a frame on map 1, (b) every carrier
  // masked under a ROBO frame and (c) MAP_VALID bit 1 written 0 before map 1's
  // words. (b) and (c) start after an rst_n.
  task automatic run_frame_hold;
    deadline = $realtime + 10.0e6;
    start_die();

    note("frame hold: start-up with maps 0 and 1");
    fill_tone_words(MASK_BASE, 4'h8);
    for (int i = 0; i < 28; i++)
      spi_buffer[i] = 16'h0000;
    spi_write_burst(REG_TONE_MAP + 16'(4 * (MASK_BASE + MAP_WORDS)), 28);
    fill_tone_words(0, 4'h1);
    fill_tone_words(80, 4'h2);
    enable_maps("frame hold start-up", 1155, 2310, 2310);
    hold_keep("frame on map 1", 16'h0001, 0);
    hold_keep("ROBO frame", 16'h0008, 1);

    note("frame hold (a): map 1's words between descriptor and block count");
    hold_frame("(a) frame on map 1", 16'h0001, 0, HOLD_GAP, HOLD_MAP);
    hold_restart("(b) start-up");
    note("frame hold (b): every carrier masked under a ROBO frame");
    hold_frame("(b) ROBO frame", 16'h0008, 1, 0, HOLD_MASK);
    hold_restart("(c) start-up");
    note("frame hold (c): MAP_VALID bit 1 written 0, then map 1's words");
    hold_frame("(c) frame on map 1", 16'h0001, 0, 0, HOLD_VALID);
  endtask

  // Each test runs in a process of its own.
  localparam int TEST_NONE    = 0;
  localparam int TEST_CASE    = 1;
  localparam int TEST_HOST    = 2;
  localparam int TEST_POWERUP = 3;
  localparam int TEST_START   = 4;
  localparam int TEST_MAPS    = 5;
  localparam int TEST_REWRITE = 6;
  localparam int TEST_RADIX8  = 7;
  localparam int TEST_HOLD    = 8;

  int test_started = TEST_NONE;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started != TEST_NONE);
    if (test_started == TEST_CASE) begin
      run_case(test_name == "qam917" ? "qam917_r1621" : test_name,
               test_name == "workload" || test_name == "qam917");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started != TEST_NONE);
    if (test_started == TEST_HOST) begin
      run_host();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started != TEST_NONE);
    if (test_started == TEST_POWERUP) begin
      run_powerup();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started != TEST_NONE);
    if (test_started == TEST_START) begin
      run_start();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started != TEST_NONE);
    if (test_started == TEST_MAPS) begin
      run_maps();
      run_radix8();
      run_map_rewrite();
      run_frame_hold();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started != TEST_NONE);
    if (test_started == TEST_REWRITE) begin
      run_map_rewrite();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started != TEST_NONE);
    if (test_started == TEST_RADIX8) begin
      run_radix8();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started != TEST_NONE);
    if (test_started == TEST_HOLD) begin
      run_frame_hold();
      test_finished = 1'b1;
    end
  end

  // Main
  initial begin
    clk_core = 1'b0;
    clk_sample = 1'b0;
    jtag_tck = 1'b0;
    rst_n = 1'b0;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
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
    sample_phase = $urandom_range(0, 13332) / 1000.0;
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_sample phase %0.3f ns",
                   test_name, seed, core_period, sample_phase));

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(sample_phase);
        forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
      end
    join_none

    // TCK does not run at power-up, so the simulator applies the TAP reset
    // only on an edge of jtag_trst_n. The pin starts high and falls at 1 ns,
    // except in the power-up run, which never resets the TAP through it.
    #(1.0);
    if (test_name != "powerup")
      jtag_trst_n = 1'b0;

    case (test_name)
      "workload", "qam917", "refused", "robo", "blocks", "mapswitch", "long_gi":
        test_started = TEST_CASE;
      "host":
        test_started = TEST_HOST;
      "powerup":
        test_started = TEST_POWERUP;
      "start":
        test_started = TEST_START;
      "maps":
        test_started = TEST_MAPS;
      "map_rewrite":
        test_started = TEST_REWRITE;
      "radix8":
        test_started = TEST_RADIX8;
      "frame_hold":
        test_started = TEST_HOLD;
      default:
        fail({"unknown test '", test_name, "'"});
    endcase
    if (test_started != TEST_NONE)
      wait (test_finished);

    if (dac_clk_edges < sample_edges - 2 || dac_clk_edges > sample_edges)
      fail($sformatf("dac_clk gave %0d edges for %0d of clk_sample", dac_clk_edges, sample_edges));
    finish_run();
  end

endmodule
