// Memory test on the netlist, started over JTAG, for the activity of the BIST drop check
`timescale 1ns/1ps

module bist_power_tb;

  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0004;
  localparam logic [3:0]  IR_BIST_CTRL    = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS  = 4'b0101;
  localparam int          BIST_CYCLES_MAX = 20000;

  localparam real SAMPLE_PERIOD = 13.333;
  localparam real TCK_PERIOD    = 50.0;
  localparam real SCK_PERIOD    = 100.0;

  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b1;
  wire         mac_clk;
  wire         mac_ready;
  wire         dac_clk;
  wire  [11:0] dac_data;
  wire         dac_txen;
  wire         spi_miso;
  wire         spi_irq;
  wire         jtag_tdo;

  pamlico_tx dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .mac_clk     (mac_clk),
    .mac_data    (16'd0),
    .mac_valid   (1'b0),
    .mac_last    (1'b0),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0)
  );

  real core_period = 8.695;
  real start_ns = 20000.0;
  int  seed = 1;
  int  errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  // SPI, mode 0: command, 16-bit address, then 16-bit words; a read sends eight dummy bits first
  task automatic spi_shift(input logic [7:0] command, input logic [15:0] address,
                           input logic [15:0] data, output logic [15:0] read);
    logic [47:0] frame;
    int          length;

    frame = command == 8'h03 ? {command, address, 8'h00, 16'h0000} : {command, address, data, 8'h00};
    length = command == 8'h03 ? 48 : 40;
    read = 16'h0000;
    spi_cs_n = 1'b0;
    for (int index = 0; index < length; index++) begin
      spi_mosi = frame[47 - index];
      #(SCK_PERIOD / 2.0);
      if (index >= 32)
        read[47 - index] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_PERIOD / 2.0);
      spi_sck = 1'b0;
    end
    #(SCK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(250.0);
  endtask

  // TAP: TMS and TDI change on the falling edge of TCK, TDO is taken before the rising one
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    jtag_tck = 1'b0;
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR to Exit1, shifting 'bits' bits
  task automatic tap_shift(input bit instruction, input logic [31:0] data, input int bits,
                           output logic [31:0] captured);
    logic tdo;

    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    captured = 32'd0;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data[i], tdo);
      captured[i] = tdo;
    end
  endtask

  // From Exit1 through Update to Run-Test/Idle; the update acts on the first falling edge
  task automatic tap_update;
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, {28'd0, code}, 4, captured);
    tap_update();
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %b", captured[3:0]));
  endtask

  initial begin
    logic [15:0] value;
    logic [31:0] captured;
    realtime     end_ns;
    int          cycles;
    bit          running = 1'b0;
    bit          done = 1'b0;

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("start_ns=%f", start_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #($urandom_range(0, 13332) / 1000.0);
        forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
      end
    join_none

    // The simulator resets the TAP only on an edge of jtag_trst_n.
    #(1.0);
    jtag_trst_n = 1'b0;
    #(100.0);
    jtag_trst_n = 1'b1;
    #(1000.0);
    @(negedge clk_core);
    rst_n = 1'b1;
    #(5000.0);

    spi_shift(8'h02, REG_IRQ_ENABLE, 16'h0010, value);
    spi_shift(8'h03, REG_IRQ_ENABLE, 16'h0000, value);
    if (value !== 16'h0010)
      fail($sformatf("IRQ_ENABLE reads %04h after writing 0010", value));
    if (spi_irq !== 1'b0)
      fail("spi_irq is not low before the memory test");

    // Test-Logic-Reset to Run-Test/Idle
    tap_step(1'b0, 1'b0, captured[0]);

    // Shift the start bit, then update on the falling TCK edge at start_ns.
    tap_instruction(IR_BIST_CTRL);
    tap_shift(1'b0, 32'd1, 1, captured);
    if ($realtime > start_ns - TCK_PERIOD)
      $fatal(1, "the set-up ends at %0.1f ns, after the window start %0.1f ns", $realtime, start_ns);
    #(start_ns - TCK_PERIOD - $realtime);
    tap_update();

    // Poll BIST_STATUS over JTAG until bist_done raises spi_irq. The run ends
    // at that edge, which closes the activity window.
    fork
      begin
        tap_instruction(IR_BIST_STATUS);
        forever begin
          tap_shift(1'b0, 32'd0, 16, captured);
          tap_update();
          if (captured[14])
            running = 1'b1;
          if (captured[10:0] != 11'd0 || $isunknown(captured[15:0]))
            fail($sformatf("BIST_STATUS over JTAG reads %04h", captured[15:0]));
        end
      end
      begin
        wait (spi_irq === 1'b1);
        done = 1'b1;
      end
      #(BIST_CYCLES_MAX * core_period);
    join_any

    end_ns = $realtime;
    cycles = int'((end_ns - start_ns) / core_period);
    if (!done)
      fail($sformatf("no bist_done interrupt within %0d core cycles", BIST_CYCLES_MAX));
    if (!running)
      fail("BIST_STATUS never showed the test running");
    $display("WINDOW start_ns %0.3f end_ns %0.3f cycles %0d period_ns %0.3f", start_ns, end_ns,
             cycles, core_period);
    if (errors == 0) begin
      $display("BIST_POWER PASS");
    end else begin
      $display("BIST_POWER FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
