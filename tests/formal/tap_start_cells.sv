// Behaviour of the two library cells that the memory test and the TAP instantiate

// latch-based clock gate, the latch open while CLK is low
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule

module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule
