// Pamlico-TX core: units, memories, clocks and resets
module pamlico_core (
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

  // clocks
  wire clk_mac;
  wire clk_ram;
  wire clk_ob_read;
  wire ram_clock_enable;
  wire ob_clock_select;

  clock_div3 u_clock_div3 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .clk_div   (clk_mac)
  );

  // the memory test stops the macro clocks around each BIST_EN change
  clock_gate u_ram_clock_gate (
    .clk         (clk_core),
    .enable      (ram_clock_enable),
    .test_enable (scan_en),
    .gclk        (clk_ram)
  );

  // the select comes from a scan flop, so scan holds it on clk_sample
  wire ob_clock_select_held;

  assign ob_clock_select_held = ob_clock_select & ~test_mode;

  clock_mux u_ob_clock_mux (
    .clk0   (clk_sample),
    .clk1   (clk_ram),
    .select (ob_clock_select_held),
    .clk    (clk_ob_read)
  );

  assign mac_clk = clk_mac;
  assign dac_clk = clk_sample;

  // resets
  wire rst_core_n;
  wire rst_transform_n;
  wire rst_mac_n;
  wire rst_sample_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // The transform takes its reset from a synchronizer of its own, so that
  // the cell in front of its reset port is the same in every synthesis of
  // the chip (it is built apart and held).
  reset_sync u_reset_transform (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_transform_n)
  );

  reset_sync u_reset_mac (
    .clk       (clk_mac),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_mac_n)
  );

  reset_sync u_reset_sample (
    .clk       (clk_sample),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sample_n)
  );

  // register file and SPI
  wire        reg_req;
  wire        reg_write;
  wire [15:0] reg_addr;
  wire [15:0] reg_wdata;
  wire        reg_ack;
  wire [15:0] reg_rdata;
  wire        dp_reset;
  wire        transform_clear;
  wire        out_reset;
  wire        dp_hold;
  wire        restart_busy;
  wire        frame_open;
  wire        frame_judged;
  wire [2:0]  judged_map;
  wire        judged_robo;
  wire [2:0]  frame_map;
  wire        frame_robo;
  wire        frame_taken;
  wire        frame_refused;
  wire        framing_error;
  wire        dac_underrun;
  wire        symbol_sent;
  wire        map_write_refused;
  wire        bist_active;
  wire        bist_done;
  wire [15:0] bist_status;
  wire        bist_start_toggle;
  wire        tap_test_logic_reset;
  wire [5:0]  map_valid_set;
  wire [5:0]  map_valid_clear;
  wire [5:0]  map_valid;
  wire [69:0] map_bits;
  wire [13:0] robo_bits;
  wire        spi_tm_req;
  wire        spi_tm_write;
  wire [8:0]  spi_tm_addr;
  wire [1:0]  spi_tm_slice;
  wire [15:0] spi_tm_wdata;
  wire        spi_tm_ack;
  wire [15:0] spi_tm_rdata;
  wire        load_first_write;
  wire        copy_last_read;

  assign dp_hold = dp_reset | restart_busy;
  assign map_write_refused = spi_tm_ack & spi_tm_refused;

  spi_target u_spi_target (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  reg_file u_reg_file (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .dp_reset          (dp_reset),
    .transform_clear   (transform_clear),
    .out_reset         (out_reset),
    .spi_irq           (spi_irq),
    .frame_taken       (frame_taken),
    .frame_refused     (frame_refused),
    .framing_error     (framing_error),
    .dac_underrun      (dac_underrun),
    .symbol_sent       (symbol_sent),
    .map_write_refused (map_write_refused),
    .restart_busy      (restart_busy),
    .frame_open        (frame_open),
    .bist_active       (bist_active),
    .bist_done         (bist_done),
    .bist_status       (bist_status),
    .map_valid_set     (map_valid_set),
    .map_valid_clear   (map_valid_clear),
    .map_valid         (map_valid),
    .map_bits          (map_bits),
    .robo_bits         (robo_bits),
    .spi_tm_req        (spi_tm_req),
    .spi_tm_write      (spi_tm_write),
    .spi_tm_addr       (spi_tm_addr),
    .spi_tm_slice      (spi_tm_slice),
    .spi_tm_wdata      (spi_tm_wdata),
    .spi_tm_ack        (spi_tm_ack),
    .spi_tm_rdata      (spi_tm_rdata),
    .spi_tm_refused    (spi_tm_refused),
    .load_first_write  (load_first_write),
    .copy_last_read    (copy_last_read)
  );

  // MAC port
  wire        rx_valid;
  wire        rx_ready;
  wire [15:0] rx_data;
  wire [11:0] rx_tag;
  wire        rx_block_start;
  wire        rx_block_end;

  mac_rx u_mac_rx (
    .clk_mac        (clk_mac),
    .rst_mac_n      (rst_mac_n),
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .clear          (dp_reset),
    .mac_data       (mac_data),
    .mac_valid      (mac_valid),
    .mac_last       (mac_last),
    .mac_ready      (mac_ready),
    .dp_hold        (dp_hold),
    .map_valid      (map_valid[4:0]),
    .mask_valid     (map_valid[5]),
    .map_bits       (map_bits),
    .robo_bits      (robo_bits),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_tag         (rx_tag),
    .rx_block_start (rx_block_start),
    .rx_block_end   (rx_block_end),
    .frame_open     (frame_open),
    .frame_judged   (frame_judged),
    .judged_map     (judged_map),
    .judged_robo    (judged_robo),
    .frame_map      (frame_map),
    .frame_robo     (frame_robo),
    .frame_taken    (frame_taken),
    .frame_refused  (frame_refused),
    .framing_error  (framing_error)
  );

  // scrambler
  wire        scr_valid;
  wire        scr_ready;
  wire [15:0] scr_data;
  wire [11:0] scr_tag;
  wire        scr_block_start;
  wire        scr_block_end;

  scrambler u_scrambler (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .clear           (dp_reset),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_tag          (rx_tag),
    .rx_block_start  (rx_block_start),
    .rx_block_end    (rx_block_end),
    .scr_valid       (scr_valid),
    .scr_ready       (scr_ready),
    .scr_data        (scr_data),
    .scr_tag         (scr_tag),
    .scr_block_start (scr_block_start),
    .scr_block_end   (scr_block_end)
  );

  // turbo encoder and its memory
  wire        enc_valid;
  wire        enc_ready;
  wire [31:0] enc_bits;
  wire [5:0]  enc_count;
  wire [11:0] enc_tag;
  wire        enc_block_start;
  wire        enc_block_end;
  wire        tc_a_enable;
  wire        tc_a_write;
  wire [8:0]  tc_a_addr;
  wire [31:0] tc_a_wdata;
  wire [31:0] tc_a_rdata;
  wire        tc_b_enable;
  wire        tc_b_write;
  wire [8:0]  tc_b_addr;
  wire [31:0] tc_b_wdata;
  wire [31:0] tc_b_rdata;
  wire [63:0] tc_read;

  turbo_enc u_turbo_enc (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .clear           (dp_reset),
    .scr_valid       (scr_valid),
    .scr_ready       (scr_ready),
    .scr_data        (scr_data),
    .scr_tag         (scr_tag),
    .scr_block_start (scr_block_start),
    .scr_block_end   (scr_block_end),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_bits        (enc_bits),
    .enc_count       (enc_count),
    .enc_tag         (enc_tag),
    .enc_block_start (enc_block_start),
    .enc_block_end   (enc_block_end),
    .tc_a_enable     (tc_a_enable),
    .tc_a_write      (tc_a_write),
    .tc_a_addr       (tc_a_addr),
    .tc_a_wdata      (tc_a_wdata),
    .tc_a_rdata      (tc_a_rdata),
    .tc_read         (tc_read),
    .tc_b_enable     (tc_b_enable),
    .tc_b_write      (tc_b_write),
    .tc_b_addr       (tc_b_addr),
    .tc_b_wdata      (tc_b_wdata),
    .tc_b_rdata      (tc_b_rdata)
  );

  // channel interleaver and its memories
  wire        ci_valid;
  wire        ci_ready;
  wire [47:0] ci_word;
  wire [5:0]  ci_count;
  wire [11:0] ci_tag;
  wire        ci_block_start;
  wire        ci_block_end;
  wire        ci0_enable;
  wire        ci0_write;
  wire [7:0]  ci0_addr;
  wire [47:0] ci0_wdata;
  wire [47:0] ci0_wmask;
  wire [47:0] ci0_rdata;
  wire        ci1_enable;
  wire        ci1_write;
  wire [7:0]  ci1_addr;
  wire [47:0] ci1_wdata;
  wire [47:0] ci1_wmask;
  wire [47:0] ci1_rdata;
  wire [95:0] ci_read;

  chan_intlv u_chan_intlv (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .clear           (dp_reset),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_bits        (enc_bits),
    .enc_count       (enc_count),
    .enc_tag         (enc_tag),
    .enc_block_start (enc_block_start),
    .enc_block_end   (enc_block_end),
    .ci_valid        (ci_valid),
    .ci_ready        (ci_ready),
    .ci_word         (ci_word),
    .ci_count        (ci_count),
    .ci_tag          (ci_tag),
    .ci_block_start  (ci_block_start),
    .ci_block_end    (ci_block_end),
    .ci0_enable      (ci0_enable),
    .ci0_write       (ci0_write),
    .ci0_addr        (ci0_addr),
    .ci0_wdata       (ci0_wdata),
    .ci0_wmask       (ci0_wmask),
    .ci0_rdata       (ci0_rdata),
    .ci_read         (ci_read),
    .ci1_enable      (ci1_enable),
    .ci1_write       (ci1_write),
    .ci1_addr        (ci1_addr),
    .ci1_wdata       (ci1_wdata),
    .ci1_wmask       (ci1_wmask),
    .ci1_rdata       (ci1_rdata)
  );

  // mapper and the tone-map memory
  wire        load_valid;
  wire        load_ready;
  wire [10:0] load_bin0;
  wire [31:0] load_data0;
  wire [10:0] load_bin1;
  wire [31:0] load_data1;
  wire        load_use1;
  wire        load_last;
  wire [1:0]  load_gi;
  wire        load_burst_first;
  wire        load_burst_last;
  wire        tm_enable;
  wire        tm_write;
  wire [8:0]  tm_addr;
  wire [63:0] tm_wdata;
  wire [63:0] tm_wmask;
  wire [63:0] tm_rdata;
  wire [63:0] tm_read;
  wire        spi_tm_refused;

  mapper u_mapper (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .clear            (dp_reset),
    .ci_valid         (ci_valid),
    .ci_ready         (ci_ready),
    .ci_word          (ci_word),
    .ci_count         (ci_count),
    .ci_tag           (ci_tag),
    .ci_block_start   (ci_block_start),
    .ci_block_end     (ci_block_end),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_bin0        (load_bin0),
    .load_data0       (load_data0),
    .load_bin1        (load_bin1),
    .load_data1       (load_data1),
    .load_use1        (load_use1),
    .load_last        (load_last),
    .load_gi          (load_gi),
    .load_burst_first (load_burst_first),
    .load_burst_last  (load_burst_last),
    .tm_enable        (tm_enable),
    .tm_write         (tm_write),
    .tm_addr          (tm_addr),
    .tm_wdata         (tm_wdata),
    .tm_wmask         (tm_wmask),
    .tm_rdata         (tm_rdata),
    .tm_read          (tm_read),
    .spi_tm_req       (spi_tm_req),
    .spi_tm_write     (spi_tm_write),
    .spi_tm_addr      (spi_tm_addr),
    .spi_tm_slice     (spi_tm_slice),
    .spi_tm_wdata     (spi_tm_wdata),
    .spi_tm_ack       (spi_tm_ack),
    .spi_tm_rdata     (spi_tm_rdata),
    .spi_tm_refused   (spi_tm_refused),
    .map_valid_set    (map_valid_set),
    .map_valid_clear  (map_valid_clear),
    .map_valid        (map_valid),
    .map_bits         (map_bits),
    .robo_bits        (robo_bits),
    .frame_open       (frame_open),
    .frame_judged     (frame_judged),
    .judged_map       (judged_map),
    .judged_robo      (judged_robo),
    .frame_map        (frame_map),
    .frame_robo       (frame_robo)
  );

  // transform and its banks
  wire         sym_avail;
  wire [1:0]   sym_gi;
  wire         sym_burst_first;
  wire         sym_burst_last;
  wire         copy_req;
  wire [9:0]   copy_index;
  wire         copy_gnt;
  wire [31:0]  copy_rdata0;
  wire [31:0]  copy_rdata1;
  wire         copy_rvalid;
  wire         stash_req;
  wire         stash_write;
  wire [8:0]   stash_addr;
  wire [31:0]  stash_wdata;
  wire         stash_gnt;
  wire [31:0]  stash_rdata;
  wire         stash_rvalid;
  wire         sym_release;
  wire [3:0]   bank_a_enable;
  wire [35:0]  bank_a_addr;
  wire [127:0] bank_a_rdata;
  wire [127:0] bank_a_read;
  wire [3:0]   bank_b_enable;
  wire [35:0]  bank_b_addr;
  wire [127:0] bank_b_wdata;

  fft u_fft (
    .clk              (clk_core),
    .rst_n            (rst_transform_n),
    .scan_en          (scan_en),
    .clear            (transform_clear),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_bin0        (load_bin0),
    .load_data0       (load_data0),
    .load_bin1        (load_bin1),
    .load_data1       (load_data1),
    .load_use1        (load_use1),
    .load_last        (load_last),
    .load_gi          (load_gi),
    .load_burst_first (load_burst_first),
    .load_burst_last  (load_burst_last),
    .load_first_write (load_first_write),
    .sym_avail        (sym_avail),
    .sym_gi           (sym_gi),
    .sym_burst_first  (sym_burst_first),
    .sym_burst_last   (sym_burst_last),
    .copy_req         (copy_req),
    .copy_index       (copy_index),
    .copy_gnt         (copy_gnt),
    .copy_rdata0      (copy_rdata0),
    .copy_rdata1      (copy_rdata1),
    .copy_rvalid      (copy_rvalid),
    .stash_req        (stash_req),
    .stash_write      (stash_write),
    .stash_addr       (stash_addr),
    .stash_wdata      (stash_wdata),
    .stash_gnt        (stash_gnt),
    .stash_rdata      (stash_rdata),
    .stash_rvalid     (stash_rvalid),
    .sym_release      (sym_release),
    .bank_a_enable    (bank_a_enable),
    .bank_a_addr      (bank_a_addr),
    .bank_a_rdata     (bank_a_rdata),
    .bank_a_read      (bank_a_read),
    .bank_b_enable    (bank_b_enable),
    .bank_b_addr      (bank_b_addr),
    .bank_b_wdata     (bank_b_wdata)
  );

  // output copy, buffer and reader
  wire [2:0]  ob_a_enable;
  wire [2:0]  ob_a_write;
  wire [26:0] ob_a_addr;
  wire [95:0] ob_a_wdata;
  wire [2:0]  ob_b_enable;
  wire [26:0] ob_b_addr;
  wire [95:0] ob_b_rdata;
  wire [12:0] reader_count_gray;
  wire        sym_ack_toggle;
  wire [12:0] sym_start_count;
  wire        reset_ack;
  wire        underrun_toggle;
  wire        sent_toggle;
  wire        sym_req_toggle;
  wire [3:0]  sym_desc;
  wire        reset_req;
  wire [11:0] dac_data_func;
  wire        dac_txen_func;

  out_copy u_out_copy (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .clear             (dp_reset),
    .out_reset         (out_reset),
    .restart_busy      (restart_busy),
    .sym_avail         (sym_avail),
    .sym_gi            (sym_gi),
    .sym_burst_first   (sym_burst_first),
    .sym_burst_last    (sym_burst_last),
    .copy_req          (copy_req),
    .copy_index        (copy_index),
    .copy_gnt          (copy_gnt),
    .copy_rdata0       (copy_rdata0),
    .copy_rdata1       (copy_rdata1),
    .copy_rvalid       (copy_rvalid),
    .stash_req         (stash_req),
    .stash_write       (stash_write),
    .stash_addr        (stash_addr),
    .stash_wdata       (stash_wdata),
    .stash_gnt         (stash_gnt),
    .stash_rdata       (stash_rdata),
    .stash_rvalid      (stash_rvalid),
    .sym_release       (sym_release),
    .copy_last_read    (copy_last_read),
    .ob_a_enable       (ob_a_enable),
    .ob_a_write        (ob_a_write),
    .ob_a_addr         (ob_a_addr),
    .ob_a_wdata        (ob_a_wdata),
    .reader_count_gray (reader_count_gray),
    .sym_ack_toggle    (sym_ack_toggle),
    .sym_start_count   (sym_start_count),
    .reset_ack         (reset_ack),
    .underrun_toggle   (underrun_toggle),
    .sent_toggle       (sent_toggle),
    .sym_req_toggle    (sym_req_toggle),
    .sym_desc          (sym_desc),
    .reset_req         (reset_req),
    .dac_underrun      (dac_underrun),
    .symbol_sent       (symbol_sent)
  );

  // With both resets asserted (a BIST start among them) the reader stops at
  // once, because the memory test takes port B a few cycles later. The level
  // crosses to clk_sample, so it comes straight from a flop.
  logic reset_is_datapath;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_is_datapath <= 1'b0;
    end else begin
      reset_is_datapath <= dp_reset & ~out_reset;
    end
  end

  out_reader u_out_reader (
    .clk_sample        (clk_sample),
    .rst_n             (rst_sample_n),
    .scan_en           (scan_en),
    .ob_b_enable       (ob_b_enable),
    .ob_b_addr         (ob_b_addr),
    .ob_b_rdata        (ob_b_rdata),
    .dac_data          (dac_data_func),
    .dac_txen          (dac_txen_func),
    .reader_count_gray (reader_count_gray),
    .sym_ack_toggle    (sym_ack_toggle),
    .sym_start_count   (sym_start_count),
    .reset_ack         (reset_ack),
    .underrun_toggle   (underrun_toggle),
    .sent_toggle       (sent_toggle),
    .sym_req_toggle    (sym_req_toggle),
    .sym_desc          (sym_desc),
    .reset_req         (reset_req),
    .reset_is_datapath (reset_is_datapath)
  );

  // scan outputs share the low DAC pins; the chains' last flops drive scan_out once stitched
  wire [7:0] scan_out;

  assign scan_out = 8'h00;
  assign dac_data[11:8] = dac_data_func[11:8];
  assign dac_data[7:0] = test_mode ? scan_out : dac_data_func[7:0];
  assign dac_txen = dac_txen_func;

  // memory test and TAP
  wire [7:0]   tp_bist_enable;
  wire [7:0]   tp_a_enable;
  wire [7:0]   tp_a_write;
  wire [71:0]  tp_a_addr;
  wire [255:0] tp_a_wdata;
  wire [255:0] tp_a_read;
  wire [7:0]   tp_b_enable;
  wire [7:0]   tp_b_write;
  wire [71:0]  tp_b_addr;
  wire [255:0] tp_b_wdata;
  wire [255:0] tp_b_read;
  wire [2:0]   sp_bist_enable;
  wire [2:0]   sp_enable;
  wire [2:0]   sp_write;
  wire [26:0]  sp_addr;
  wire [191:0] sp_wdata;
  wire [191:0] sp_read;

  jtag_tap u_jtag_tap (
    .tck               (jtag_tck),
    .trst_n            (jtag_trst_n),
    .tms               (jtag_tms),
    .tdi               (jtag_tdi),
    .tdo               (jtag_tdo),
    .bist_start_toggle (bist_start_toggle),
    .test_logic_reset  (tap_test_logic_reset),
    .bist_status       (bist_status)
  );

  mbist u_mbist (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .start_toggle     (bist_start_toggle),
    .tap_reset        (tap_test_logic_reset),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .bist_status      (bist_status),
    .ram_clock_enable (ram_clock_enable),
    .ob_clock_select  (ob_clock_select),
    .tp_bist_enable   (tp_bist_enable),
    .tp_a_enable      (tp_a_enable),
    .tp_a_write       (tp_a_write),
    .tp_a_addr        (tp_a_addr),
    .tp_a_wdata       (tp_a_wdata),
    .tp_a_read        (tp_a_read),
    .tp_b_enable      (tp_b_enable),
    .tp_b_write       (tp_b_write),
    .tp_b_addr        (tp_b_addr),
    .tp_b_wdata       (tp_b_wdata),
    .tp_b_read        (tp_b_read),
    .sp_bist_enable   (sp_bist_enable),
    .sp_enable        (sp_enable),
    .sp_write         (sp_write),
    .sp_addr          (sp_addr),
    .sp_wdata         (sp_wdata),
    .sp_read          (sp_read)
  );

  // memories: two-port index 0 tc, 1..4 fft banks, 5..7 output buffer
  sram_2p_512x32 u_tc_ram (
    .test_mode     (test_mode),
    .a_clk         (clk_ram),
    .a_enable      (tc_a_enable),
    .a_write       (tc_a_write),
    .a_addr        (tc_a_addr),
    .a_wdata       (tc_a_wdata),
    .a_rdata       (tc_a_rdata),
    .b_clk         (clk_ram),
    .b_enable      (tc_b_enable),
    .b_write       (tc_b_write),
    .b_addr        (tc_b_addr),
    .b_wdata       (tc_b_wdata),
    .b_rdata       (tc_b_rdata),
    .bist_enable   (tp_bist_enable[0]),
    .bist_a_enable (tp_a_enable[0]),
    .bist_a_write  (tp_a_write[0]),
    .bist_a_addr   (tp_a_addr[8:0]),
    .bist_a_wdata  (tp_a_wdata[31:0]),
    .bist_b_enable (tp_b_enable[0]),
    .bist_b_write  (tp_b_write[0]),
    .bist_b_addr   (tp_b_addr[8:0]),
    .bist_b_wdata  (tp_b_wdata[31:0])
  );

  assign tp_a_read[31:0] = tc_read[31:0];
  assign tp_b_read[31:0] = tc_read[63:32];

  sram_2p_512x32 u_fft_ram0 (
    .test_mode     (test_mode),
    .a_clk         (clk_ram),
    .a_enable      (bank_a_enable[0]),
    .a_write       (1'b0),
    .a_addr        (bank_a_addr[8:0]),
    .a_wdata       (32'h0),
    .a_rdata       (bank_a_rdata[31:0]),
    .b_clk         (clk_ram),
    .b_enable      (bank_b_enable[0]),
    .b_write       (1'b1),
    .b_addr        (bank_b_addr[8:0]),
    .b_wdata       (bank_b_wdata[31:0]),
    .b_rdata       (tp_b_read[63:32]),
    .bist_enable   (tp_bist_enable[1]),
    .bist_a_enable (tp_a_enable[1]),
    .bist_a_write  (tp_a_write[1]),
    .bist_a_addr   (tp_a_addr[17:9]),
    .bist_a_wdata  (tp_a_wdata[63:32]),
    .bist_b_enable (tp_b_enable[1]),
    .bist_b_write  (tp_b_write[1]),
    .bist_b_addr   (tp_b_addr[17:9]),
    .bist_b_wdata  (tp_b_wdata[63:32])
  );

  sram_2p_512x32 u_fft_ram1 (
    .test_mode     (test_mode),
    .a_clk         (clk_ram),
    .a_enable      (bank_a_enable[1]),
    .a_write       (1'b0),
    .a_addr        (bank_a_addr[17:9]),
    .a_wdata       (32'h0),
    .a_rdata       (bank_a_rdata[63:32]),
    .b_clk         (clk_ram),
    .b_enable      (bank_b_enable[1]),
    .b_write       (1'b1),
    .b_addr        (bank_b_addr[17:9]),
    .b_wdata       (bank_b_wdata[63:32]),
    .b_rdata       (tp_b_read[95:64]),
    .bist_enable   (tp_bist_enable[2]),
    .bist_a_enable (tp_a_enable[2]),
    .bist_a_write  (tp_a_write[2]),
    .bist_a_addr   (tp_a_addr[26:18]),
    .bist_a_wdata  (tp_a_wdata[95:64]),
    .bist_b_enable (tp_b_enable[2]),
    .bist_b_write  (tp_b_write[2]),
    .bist_b_addr   (tp_b_addr[26:18]),
    .bist_b_wdata  (tp_b_wdata[95:64])
  );

  sram_2p_512x32 u_fft_ram2 (
    .test_mode     (test_mode),
    .a_clk         (clk_ram),
    .a_enable      (bank_a_enable[2]),
    .a_write       (1'b0),
    .a_addr        (bank_a_addr[26:18]),
    .a_wdata       (32'h0),
    .a_rdata       (bank_a_rdata[95:64]),
    .b_clk         (clk_ram),
    .b_enable      (bank_b_enable[2]),
    .b_write       (1'b1),
    .b_addr        (bank_b_addr[26:18]),
    .b_wdata       (bank_b_wdata[95:64]),
    .b_rdata       (tp_b_read[127:96]),
    .bist_enable   (tp_bist_enable[3]),
    .bist_a_enable (tp_a_enable[3]),
    .bist_a_write  (tp_a_write[3]),
    .bist_a_addr   (tp_a_addr[35:27]),
    .bist_a_wdata  (tp_a_wdata[127:96]),
    .bist_b_enable (tp_b_enable[3]),
    .bist_b_write  (tp_b_write[3]),
    .bist_b_addr   (tp_b_addr[35:27]),
    .bist_b_wdata  (tp_b_wdata[127:96])
  );

  sram_2p_512x32 u_fft_ram3 (
    .test_mode     (test_mode),
    .a_clk         (clk_ram),
    .a_enable      (bank_a_enable[3]),
    .a_write       (1'b0),
    .a_addr        (bank_a_addr[35:27]),
    .a_wdata       (32'h0),
    .a_rdata       (bank_a_rdata[127:96]),
    .b_clk         (clk_ram),
    .b_enable      (bank_b_enable[3]),
    .b_write       (1'b1),
    .b_addr        (bank_b_addr[35:27]),
    .b_wdata       (bank_b_wdata[127:96]),
    .b_rdata       (tp_b_read[159:128]),
    .bist_enable   (tp_bist_enable[4]),
    .bist_a_enable (tp_a_enable[4]),
    .bist_a_write  (tp_a_write[4]),
    .bist_a_addr   (tp_a_addr[44:36]),
    .bist_a_wdata  (tp_a_wdata[159:128]),
    .bist_b_enable (tp_b_enable[4]),
    .bist_b_write  (tp_b_write[4]),
    .bist_b_addr   (tp_b_addr[44:36]),
    .bist_b_wdata  (tp_b_wdata[159:128])
  );

  assign tp_a_read[159:32] = bank_a_read;

  sram_2p_512x32 u_ob_ram0 (
    .test_mode     (test_mode),
    .a_clk         (clk_ram),
    .a_enable      (ob_a_enable[0]),
    .a_write       (ob_a_write[0]),
    .a_addr        (ob_a_addr[8:0]),
    .a_wdata       (ob_a_wdata[31:0]),
    .a_rdata       (tp_a_read[191:160]),
    .b_clk         (clk_ob_read),
    .b_enable      (ob_b_enable[0]),
    .b_write       (1'b0),
    .b_addr        (ob_b_addr[8:0]),
    .b_wdata       (32'h0),
    .b_rdata       (ob_b_rdata[31:0]),
    .bist_enable   (tp_bist_enable[5]),
    .bist_a_enable (tp_a_enable[5]),
    .bist_a_write  (tp_a_write[5]),
    .bist_a_addr   (tp_a_addr[53:45]),
    .bist_a_wdata  (tp_a_wdata[191:160]),
    .bist_b_enable (tp_b_enable[5]),
    .bist_b_write  (tp_b_write[5]),
    .bist_b_addr   (tp_b_addr[53:45]),
    .bist_b_wdata  (tp_b_wdata[191:160])
  );

  sram_2p_512x32 u_ob_ram1 (
    .test_mode     (test_mode),
    .a_clk         (clk_ram),
    .a_enable      (ob_a_enable[1]),
    .a_write       (ob_a_write[1]),
    .a_addr        (ob_a_addr[17:9]),
    .a_wdata       (ob_a_wdata[63:32]),
    .a_rdata       (tp_a_read[223:192]),
    .b_clk         (clk_ob_read),
    .b_enable      (ob_b_enable[1]),
    .b_write       (1'b0),
    .b_addr        (ob_b_addr[17:9]),
    .b_wdata       (32'h0),
    .b_rdata       (ob_b_rdata[63:32]),
    .bist_enable   (tp_bist_enable[6]),
    .bist_a_enable (tp_a_enable[6]),
    .bist_a_write  (tp_a_write[6]),
    .bist_a_addr   (tp_a_addr[62:54]),
    .bist_a_wdata  (tp_a_wdata[223:192]),
    .bist_b_enable (tp_b_enable[6]),
    .bist_b_write  (tp_b_write[6]),
    .bist_b_addr   (tp_b_addr[62:54]),
    .bist_b_wdata  (tp_b_wdata[223:192])
  );

  sram_2p_512x32 u_ob_ram2 (
    .test_mode     (test_mode),
    .a_clk         (clk_ram),
    .a_enable      (ob_a_enable[2]),
    .a_write       (ob_a_write[2]),
    .a_addr        (ob_a_addr[26:18]),
    .a_wdata       (ob_a_wdata[95:64]),
    .a_rdata       (tp_a_read[255:224]),
    .b_clk         (clk_ob_read),
    .b_enable      (ob_b_enable[2]),
    .b_write       (1'b0),
    .b_addr        (ob_b_addr[26:18]),
    .b_wdata       (32'h0),
    .b_rdata       (ob_b_rdata[95:64]),
    .bist_enable   (tp_bist_enable[7]),
    .bist_a_enable (tp_a_enable[7]),
    .bist_a_write  (tp_a_write[7]),
    .bist_a_addr   (tp_a_addr[71:63]),
    .bist_a_wdata  (tp_a_wdata[255:224]),
    .bist_b_enable (tp_b_enable[7]),
    .bist_b_write  (tp_b_write[7]),
    .bist_b_addr   (tp_b_addr[71:63]),
    .bist_b_wdata  (tp_b_wdata[255:224])
  );

  assign tp_b_read[255:160] = ob_b_rdata;

  // memories: single-port index 0 and 1 channel interleaver, 2 tone maps
  sram_1p_256x48 u_ci_ram0 (
    .test_mode       (test_mode),
    .clk             (clk_ram),
    .enable          (ci0_enable),
    .write           (ci0_write),
    .addr            (ci0_addr),
    .wdata           (ci0_wdata),
    .wmask           (ci0_wmask),
    .rdata           (ci0_rdata),
    .bist_enable     (sp_bist_enable[0]),
    .bist_mem_enable (sp_enable[0]),
    .bist_write      (sp_write[0]),
    .bist_addr       (sp_addr[7:0]),
    .bist_wdata      (sp_wdata[47:0])
  );

  sram_1p_256x48 u_ci_ram1 (
    .test_mode       (test_mode),
    .clk             (clk_ram),
    .enable          (ci1_enable),
    .write           (ci1_write),
    .addr            (ci1_addr),
    .wdata           (ci1_wdata),
    .wmask           (ci1_wmask),
    .rdata           (ci1_rdata),
    .bist_enable     (sp_bist_enable[1]),
    .bist_mem_enable (sp_enable[1]),
    .bist_write      (sp_write[1]),
    .bist_addr       (sp_addr[16:9]),
    .bist_wdata      (sp_wdata[111:64])
  );

  sram_1p_512x64 u_tm_ram (
    .test_mode       (test_mode),
    .clk             (clk_ram),
    .enable          (tm_enable),
    .write           (tm_write),
    .addr            (tm_addr),
    .wdata           (tm_wdata),
    .wmask           (tm_wmask),
    .rdata           (tm_rdata),
    .bist_enable     (sp_bist_enable[2]),
    .bist_mem_enable (sp_enable[2]),
    .bist_write      (sp_write[2]),
    .bist_addr       (sp_addr[26:18]),
    .bist_wdata      (sp_wdata[191:128])
  );

  assign sp_read[47:0] = ci_read[47:0];
  assign sp_read[63:48] = 16'h0;
  assign sp_read[111:64] = ci_read[95:48];
  assign sp_read[127:112] = 16'h0;
  assign sp_read[191:128] = tm_read;

endmodule
