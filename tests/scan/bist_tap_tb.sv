// The memory test through the TAP as the tester runs it: the rows of the test
// description applied to the netlist, with every strobed TDO bit checked
`timescale 1ns/1ps

module bist_tap_tb;

  // rows, tester cycle and clock periods from the test description
  `include "bist_tap.svh"

  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        rst_n = 1'b0;
  wire         mac_clk;
  wire         mac_ready;
  wire         dac_clk;
  wire  [11:0] dac_data;
  wire         dac_txen;
  wire         spi_miso;
  wire         spi_irq;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b0;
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
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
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

  // free-running clocks with no phase relation to TCK
  real sample_phase;

  initial begin
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    sample_phase = SAMPLE_PERIOD * real'($urandom_range(999)) / 1000.0;
    #(sample_phase);
    forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
  end

  int strobed = 0;
  int wrong = 0;
  int first_wrong = -1;
  logic [15:0] last_bits = 16'd0;

  initial begin
    // rst_n and jtag_trst_n low for longer than their minimum, then four core cycles
    #(200.0);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #(4.0 * CORE_PERIOD + 100.0);

    // each row: TCK rises, TMS and TDI change, TCK falls, TDO is strobed
    for (int step = 0; step < STEPS; step++) begin
      jtag_tck = 1'b1;
      #(INPUT_TIME);
      jtag_tms = STEP[step][3];
      jtag_tdi = STEP[step][2];
      #(FALL_TIME - INPUT_TIME);
      jtag_tck = 1'b0;
      #(STROBE_TIME - FALL_TIME);
      if (STEP[step][1]) begin
        strobed++;
        last_bits = {jtag_tdo, last_bits[15:1]};
        if (jtag_tdo !== STEP[step][0]) begin
          if (wrong == 0)
            first_wrong = step;
          wrong++;
        end
      end
      #(TCK_PERIOD - STROBE_TIME);
    end
    jtag_tck = 1'b1;

    $display("BIST TAP: %0d TCK cycles, %0d TDO bits strobed, %0d wrong; the last 16 read %04h",
             STEPS, strobed, wrong, last_bits);
    if (wrong == 0) begin
      $display("BIST TAP PASS");
    end else begin
      $display("BIST TAP FAIL: first wrong TDO at row %0d", first_wrong);
      $error("memory test through the TAP failed");
    end
    $finish;
  end

endmodule
