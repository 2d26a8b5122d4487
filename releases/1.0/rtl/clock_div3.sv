// Divide-by-3 clock for the MAC port. It runs freely and has no reset, so that
// a reset of this die never shortens a MAC clock pulse. The three-bit ring
// falls into its one-hot cycle within three edges from any start state.
module clock_div3 (
  input  wire clk,
  input  wire test_mode,
  output wire clk_div
);

  logic [2:0] ring;
  logic       divided;

  always_ff @(posedge clk) begin
    ring[2] <= ring[1];
    ring[1] <= ring[0];
    ring[0] <= ~(ring[1] | ring[0]);
  end

  always_ff @(posedge clk) begin
    divided <= ring[1];
  end

  // scan runs the MAC-side registers on the core clock
  clock_mux u_bypass (
    .clk0   (divided),
    .clk1   (clk),
    .select (test_mode),
    .clk    (clk_div)
  );

endmodule
