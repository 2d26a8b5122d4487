// Twiddle W(exponent) rebuilt from the octant table, three cycles after the exponent
module fft_twiddle (
  input  logic        clk,
  input  logic [11:0] exponent,
  output logic [31:0] twiddle
);

  logic [11:0] exponent_q;
  logic [2:0]  octant;
  logic [1:0]  sector;
  logic [8:0]  offset;
  logic [8:0]  index;
  logic [8:0]  index_q;
  logic        swap_q;
  logic        negate_re_q;
  logic        negate_im_q;
  logic [14:0] cosine;
  logic [14:0] sine;
  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;

  // octant = exponent div 384, found from the 128-wide sectors
  always_comb begin
    case (exponent_q[11:7])
      5'd0: {octant, sector} = {3'd0, 2'd0};
      5'd1: {octant, sector} = {3'd0, 2'd1};
      5'd2: {octant, sector} = {3'd0, 2'd2};
      5'd3: {octant, sector} = {3'd1, 2'd0};
      5'd4: {octant, sector} = {3'd1, 2'd1};
      5'd5: {octant, sector} = {3'd1, 2'd2};
      5'd6: {octant, sector} = {3'd2, 2'd0};
      5'd7: {octant, sector} = {3'd2, 2'd1};
      5'd8: {octant, sector} = {3'd2, 2'd2};
      5'd9: {octant, sector} = {3'd3, 2'd0};
      5'd10: {octant, sector} = {3'd3, 2'd1};
      5'd11: {octant, sector} = {3'd3, 2'd2};
      5'd12: {octant, sector} = {3'd4, 2'd0};
      5'd13: {octant, sector} = {3'd4, 2'd1};
      5'd14: {octant, sector} = {3'd4, 2'd2};
      5'd15: {octant, sector} = {3'd5, 2'd0};
      5'd16: {octant, sector} = {3'd5, 2'd1};
      5'd17: {octant, sector} = {3'd5, 2'd2};
      5'd18: {octant, sector} = {3'd6, 2'd0};
      5'd19: {octant, sector} = {3'd6, 2'd1};
      5'd20: {octant, sector} = {3'd6, 2'd2};
      5'd21: {octant, sector} = {3'd7, 2'd0};
      5'd22: {octant, sector} = {3'd7, 2'd1};
      default: {octant, sector} = {3'd7, 2'd2};
    endcase
  end

  // odd octants run backwards from the 45 degree entry
  assign offset = {sector, exponent_q[6:0]};
  assign index = octant[0] ? 9'd384 - offset : offset;

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    index_q <= index;
    swap_q <= octant[1] ^ octant[0];
    negate_re_q <= octant[2] ^ octant[1];
    negate_im_q <= octant[2];
  end

  fft_twiddle_rom u_rom (
    .index  (index_q),
    .cosine (cosine),
    .sine   (sine)
  );

  assign magnitude_re = {1'b0, swap_q ? sine : cosine};
  assign magnitude_im = {1'b0, swap_q ? cosine : sine};

  always_ff @(posedge clk) begin
    twiddle[15:0] <= negate_re_q ? -magnitude_re : magnitude_re;
    twiddle[31:16] <= negate_im_q ? -magnitude_im : magnitude_im;
  end

endmodule
