// The miter with its inputs driven by one fixed neighbour, for a deep bounded search

// A counterexample for a mutant that breaks the pacing needs a whole symbol copied first, well over
// a thousand cycles. Bounded search reaches that depth only when nothing is left to choose, so every
// request is granted, data comes back two cycles after the grant as the fft gives it, the reader
// acknowledges each request and the reset handshake a cycle later, and its count stands at 0.
module out_copy_driven (
  input logic clk
);

  logic        first = 1'b1;
  logic [1:0]  read_returns = 2'b00;
  logic [1:0]  stash_returns = 2'b00;
  logic        request_seen = 1'b0;
  logic        reset_seen = 1'b0;
  logic [31:0] data = 32'h0;

  always_ff @(posedge clk) begin
    first         <= 1'b0;
    read_returns  <= {read_returns[0], miter.original.copy_req};
    stash_returns <= {stash_returns[0], miter.original.stash_req && !miter.original.stash_write};
    request_seen  <= miter.original.sym_req_toggle;
    reset_seen    <= miter.original.reset_req;
    data          <= data + 32'h9e3779b9;
  end

  out_copy_miter miter (
    .clk               (clk),
    .rst_n             (!first),
    .clear             (1'b0),
    .out_reset         (1'b0),
    .sym_avail         (1'b1),
    .sym_gi            (2'd0),
    .sym_burst_first   (1'b1),
    .sym_burst_last    (1'b1),
    .copy_gnt          (1'b1),
    .copy_rdata0       (data),
    .copy_rdata1       (~data),
    .copy_rvalid       (read_returns[1]),
    .stash_gnt         (1'b1),
    .stash_rdata       (data ^ 32'h0000ffff),
    .stash_rvalid      (stash_returns[1]),
    .reader_count_gray (13'd0),
    .sym_ack_toggle    (request_seen),
    .sym_start_count   (13'd0),
    .reset_ack         (reset_seen),
    .underrun_toggle   (1'b0),
    .sent_toggle       (1'b0)
  );

endmodule
