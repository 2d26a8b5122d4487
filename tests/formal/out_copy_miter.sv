// Output copy unit against its mutant, on the same inputs from one power-up
module out_copy_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        out_reset,
  input  logic        sym_avail,
  input  logic [1:0]  sym_gi,
  input  logic        sym_burst_first,
  input  logic        sym_burst_last,
  input  logic        copy_gnt,
  input  logic [31:0] copy_rdata0,
  input  logic [31:0] copy_rdata1,
  input  logic        copy_rvalid,
  input  logic        stash_gnt,
  input  logic [31:0] stash_rdata,
  input  logic        stash_rvalid,
  input  logic [12:0] reader_count_gray,
  input  logic        sym_ack_toggle,
  input  logic [12:0] sym_start_count,
  input  logic        reset_ack,
  input  logic        underrun_toggle,
  input  logic        sent_toggle
);

  typedef struct packed {
    logic        restart_busy;
    logic        copy_req;
    logic [9:0]  copy_index;
    logic        stash_req;
    logic        stash_write;
    logic [8:0]  stash_addr;
    logic [31:0] stash_wdata;
    logic        sym_release;
    logic        copy_last_read;
    logic [2:0]  ob_a_enable;
    logic [2:0]  ob_a_write;
    logic [26:0] ob_a_addr;
    logic [95:0] ob_a_wdata;
    logic        sym_req_toggle;
    logic [3:0]  sym_desc;
    logic        reset_req;
    logic        dac_underrun;
    logic        symbol_sent;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  out_copy original (
    .clk, .rst_n, .clear, .out_reset, .sym_avail, .sym_gi, .sym_burst_first, .sym_burst_last,
    .copy_gnt, .copy_rdata0, .copy_rdata1, .copy_rvalid, .stash_gnt, .stash_rdata, .stash_rvalid,
    .reader_count_gray, .sym_ack_toggle, .sym_start_count, .reset_ack, .underrun_toggle,
    .sent_toggle,
    .restart_busy   (original_out.restart_busy),
    .copy_req       (original_out.copy_req),
    .copy_index     (original_out.copy_index),
    .stash_req      (original_out.stash_req),
    .stash_write    (original_out.stash_write),
    .stash_addr     (original_out.stash_addr),
    .stash_wdata    (original_out.stash_wdata),
    .sym_release    (original_out.sym_release),
    .copy_last_read (original_out.copy_last_read),
    .ob_a_enable    (original_out.ob_a_enable),
    .ob_a_write     (original_out.ob_a_write),
    .ob_a_addr      (original_out.ob_a_addr),
    .ob_a_wdata     (original_out.ob_a_wdata),
    .sym_req_toggle (original_out.sym_req_toggle),
    .sym_desc       (original_out.sym_desc),
    .reset_req      (original_out.reset_req),
    .dac_underrun   (original_out.dac_underrun),
    .symbol_sent    (original_out.symbol_sent)
  );

  out_copy_mutant mutant (
    .clk, .rst_n, .clear, .out_reset, .sym_avail, .sym_gi, .sym_burst_first, .sym_burst_last,
    .copy_gnt, .copy_rdata0, .copy_rdata1, .copy_rvalid, .stash_gnt, .stash_rdata, .stash_rvalid,
    .reader_count_gray, .sym_ack_toggle, .sym_start_count, .reset_ack, .underrun_toggle,
    .sent_toggle,
    .restart_busy   (mutant_out.restart_busy),
    .copy_req       (mutant_out.copy_req),
    .copy_index     (mutant_out.copy_index),
    .stash_req      (mutant_out.stash_req),
    .stash_write    (mutant_out.stash_write),
    .stash_addr     (mutant_out.stash_addr),
    .stash_wdata    (mutant_out.stash_wdata),
    .sym_release    (mutant_out.sym_release),
    .copy_last_read (mutant_out.copy_last_read),
    .ob_a_enable    (mutant_out.ob_a_enable),
    .ob_a_write     (mutant_out.ob_a_write),
    .ob_a_addr      (mutant_out.ob_a_addr),
    .ob_a_wdata     (mutant_out.ob_a_wdata),
    .sym_req_toggle (mutant_out.sym_req_toggle),
    .sym_desc       (mutant_out.sym_desc),
    .reset_req      (mutant_out.reset_req),
    .dac_underrun   (mutant_out.dac_underrun),
    .symbol_sent    (mutant_out.symbol_sent)
  );

  // power-up
  // Registers without a reset come up with any value, but with the same value in both copies, since
  // they model one chip. A register missing here only widens the start states.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (original.count_binary == mutant.count_binary);
      assume (original.distance == mutant.distance);
      assume (original.reach == mutant.reach);
      assume (original.pool_position == mutant.pool_position);
      assume (original.pool_word == mutant.pool_word);
      assume (original.pool_data == mutant.pool_data);
      assume (original.stash_position == mutant.stash_position);
      assume (original.stash_slot == mutant.stash_slot);
      assume (original.stash_data == mutant.stash_data);
      assume (original.flight_macro == mutant.flight_macro);
      assume (original.flight_addr == mutant.flight_addr);
      assume (original.ob_a_addr == mutant.ob_a_addr);
      assume (original.ob_a_wdata == mutant.ob_a_wdata);
    end
  end

  // the check
`ifndef STRENGTHENED
  always_comb begin
    assert (original_out == mutant_out);
  end
`else
  // Induction needs every register pair equal but previous_valid, and in each copy a clear
  // previous_valid only with previous_done set. With these the step is one cycle deep. They go into
  // the one assertion because pdr proves each assertion on its own.
  logic [12:0] gray_same;
  logic        registers_same;

  for (genvar i = 0; i < 13; i++) begin : g_gray
    assign gray_same[i] = original.g_gray_sync[i].u_sync.stage1 == mutant.g_gray_sync[i].u_sync.stage1
                          && original.g_gray_sync[i].u_sync.stage2 == mutant.g_gray_sync[i].u_sync.stage2;
  end

  assign registers_same = &gray_same
                          && original.underrun_seen == mutant.underrun_seen
                          && original.sent_seen == mutant.sent_seen
                          && original.handshake == mutant.handshake
                          && original.count_binary == mutant.count_binary
                          && original.distance == mutant.distance
                          && original.reach == mutant.reach
                          && original.previous_start == mutant.previous_start
                          && original.previous_gi == mutant.previous_gi
                          && original.previous_done == mutant.previous_done
                          && original.settle == mutant.settle
                          && original.advance_pending == mutant.advance_pending
                          && original.job == mutant.job
                          && original.return_index == mutant.return_index
                          && original.reads_issued == mutant.reads_issued
                          && original.reads_done == mutant.reads_done
                          && original.released == mutant.released
                          && original.pool_valid == mutant.pool_valid
                          && original.pool_count == mutant.pool_count
                          && original.stash_count == mutant.stash_count
                          && original.pool_reserved == mutant.pool_reserved
                          && original.stash_reserved == mutant.stash_reserved
                          && original.stash_head == mutant.stash_head
                          && original.stash_tail == mutant.stash_tail
                          && original.stash_front == mutant.stash_front
                          && original.stash_front_late == mutant.stash_front_late
                          && original.writeback_word == mutant.writeback_word
                          && original.writeback_macro == mutant.writeback_macro
                          && original.writeback_addr == mutant.writeback_addr
                          && original.writeback_remaining == mutant.writeback_remaining
                          && original.writeback_flight == mutant.writeback_flight
                          && original.request_gi == mutant.request_gi
                          && original.pool_position == mutant.pool_position
                          && original.pool_word == mutant.pool_word
                          && original.pool_data == mutant.pool_data
                          && original.stash_position == mutant.stash_position
                          && original.stash_slot == mutant.stash_slot
                          && original.stash_data == mutant.stash_data
                          && original.flight_macro == mutant.flight_macro
                          && original.flight_addr == mutant.flight_addr
                          && original.u_sync_ack.stage1 == mutant.u_sync_ack.stage1
                          && original.u_sync_ack.stage2 == mutant.u_sync_ack.stage2
                          && original.u_sync_reset_ack.stage1 == mutant.u_sync_reset_ack.stage1
                          && original.u_sync_reset_ack.stage2 == mutant.u_sync_reset_ack.stage2
                          && original.u_sync_underrun.stage1 == mutant.u_sync_underrun.stage1
                          && original.u_sync_underrun.stage2 == mutant.u_sync_underrun.stage2
                          && original.u_sync_sent.stage1 == mutant.u_sync_sent.stage1
                          && original.u_sync_sent.stage2 == mutant.u_sync_sent.stage2;

  always_comb begin
    assert (original_out == mutant_out && registers_same
            && (original.previous_valid || original.previous_done)
            && (mutant.previous_valid || mutant.previous_done));
  end
`endif

endmodule
