// Pamlico-TX die: pad ring around the core
module pamlico_tx (
  input  wire        clk_core,
  input  wire        rst_n,
  output wire        mac_clk,
  input  wire [15:0] mac_data,
  input  wire        mac_valid,
  input  wire        mac_last,
  output wire        mac_ready,
  input  wire        clk_sample,
  output wire        dac_clk,
  output wire [11:0] dac_data,
  output wire        dac_txen,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        spi_irq,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  input  wire        jtag_trst_n,
  output wire        jtag_tdo,
  input  wire        test_mode,
  input  wire        scan_en
);

  wire        core_clk_core;
  wire        core_rst_n;
  wire        core_mac_clk;
  wire [15:0] core_mac_data;
  wire        core_mac_valid;
  wire        core_mac_last;
  wire        core_mac_ready;
  wire        core_clk_sample;
  wire        core_dac_clk;
  wire [11:0] core_dac_data;
  wire        core_dac_txen;
  wire        core_spi_sck;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_spi_irq;
  wire        core_jtag_tck;
  wire        core_jtag_tms;
  wire        core_jtag_tdi;
  wire        core_jtag_trst_n;
  wire        core_jtag_tdo;
  wire        core_test_mode;
  wire        core_scan_en;

  // south: clock, reset, SPI, JTAG, test
  pad_in  u_pad_clk_core    (.pad(clk_core),    .core(core_clk_core));
  pad_in  u_pad_rst_n       (.pad(rst_n),       .core(core_rst_n));
  pad_in  u_pad_spi_sck     (.pad(spi_sck),     .core(core_spi_sck));
  pad_in  u_pad_spi_cs_n    (.pad(spi_cs_n),    .core(core_spi_cs_n));
  pad_in  u_pad_spi_mosi    (.pad(spi_mosi),    .core(core_spi_mosi));
  pad_out u_pad_spi_miso    (.pad(spi_miso),    .core(core_spi_miso));
  pad_out u_pad_spi_irq     (.pad(spi_irq),     .core(core_spi_irq));
  pad_in  u_pad_jtag_tck    (.pad(jtag_tck),    .core(core_jtag_tck));
  pad_in  u_pad_jtag_tms    (.pad(jtag_tms),    .core(core_jtag_tms));
  pad_in  u_pad_jtag_tdi    (.pad(jtag_tdi),    .core(core_jtag_tdi));
  pad_in  u_pad_jtag_trst_n (.pad(jtag_trst_n), .core(core_jtag_trst_n));
  pad_out u_pad_jtag_tdo    (.pad(jtag_tdo),    .core(core_jtag_tdo));
  pad_in  u_pad_test_mode   (.pad(test_mode),   .core(core_test_mode));
  pad_in  u_pad_scan_en     (.pad(scan_en),     .core(core_scan_en));

  // west and north: MAC port
  pad_out u_pad_mac_clk     (.pad(mac_clk),     .core(core_mac_clk));
  pad_in  u_pad_mac_valid   (.pad(mac_valid),   .core(core_mac_valid));
  pad_in  u_pad_mac_last    (.pad(mac_last),    .core(core_mac_last));
  pad_out u_pad_mac_ready   (.pad(mac_ready),   .core(core_mac_ready));

  for (genvar i = 0; i < 16; i++) begin : g_mac_data
    pad_in u_pad (.pad(mac_data[i]), .core(core_mac_data[i]));
  end

  // east and south-east: DAC port
  pad_in  u_pad_clk_sample  (.pad(clk_sample),  .core(core_clk_sample));
  pad_out u_pad_dac_clk     (.pad(dac_clk),     .core(core_dac_clk));
  pad_out u_pad_dac_txen    (.pad(dac_txen),    .core(core_dac_txen));

  for (genvar i = 0; i < 12; i++) begin : g_dac_data
    pad_out u_pad (.pad(dac_data[i]), .core(core_dac_data[i]));
  end

  // supplies: core pairs on north, west and south, I/O pairs on west, south and east
  pad_supply #(.CORE_PAIRS(2), .IO_PAIR(1'b0)) u_supply_north ();
  pad_supply #(.CORE_PAIRS(2), .IO_PAIR(1'b1)) u_supply_west ();
  pad_supply #(.CORE_PAIRS(2), .IO_PAIR(1'b1)) u_supply_south ();
  pad_supply #(.CORE_PAIRS(0), .IO_PAIR(1'b1)) u_supply_east ();

  pamlico_core u_core (
    .clk_core    (core_clk_core),
    .rst_n       (core_rst_n),
    .mac_clk     (core_mac_clk),
    .mac_data    (core_mac_data),
    .mac_valid   (core_mac_valid),
    .mac_last    (core_mac_last),
    .mac_ready   (core_mac_ready),
    .clk_sample  (core_clk_sample),
    .dac_clk     (core_dac_clk),
    .dac_data    (core_dac_data),
    .dac_txen    (core_dac_txen),
    .spi_sck     (core_spi_sck),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_irq     (core_spi_irq),
    .jtag_tck    (core_jtag_tck),
    .jtag_tms    (core_jtag_tms),
    .jtag_tdi    (core_jtag_tdi),
    .jtag_trst_n (core_jtag_trst_n),
    .jtag_tdo    (core_jtag_tdo),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en)
  );

endmodule
