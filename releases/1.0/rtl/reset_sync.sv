// Reset synchronizer: asynchronous assert, release after two clock edges.
// test_mode hands the raw reset pin to the flops so that scan controls it.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // a wrapped mux cell, so that synthesis adds no term that lets the raw
  // reset past the flops in functional mode
  clock_mux u_bypass (
    .clk0   (stage2),
    .clk1   (rst_n_in),
    .select (test_mode),
    .clk    (rst_n_out)
  );

endmodule
