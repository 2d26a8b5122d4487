// Radix-3 butterfly, two register stages from the inputs to the outputs
module fft_radix3 (
  input  logic        clk,
  input  logic [95:0] operand,
  output logic [95:0] result
);

  logic signed [15:0] u_re [3];
  logic signed [15:0] u_im [3];
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;

  logic signed [15:0] u0_re_q;
  logic signed [15:0] u0_im_q;
  logic signed [16:0] sum_re_q;
  logic signed [16:0] sum_im_q;
  logic signed [16:0] diff_re_q;
  logic signed [16:0] diff_im_q;

  logic signed [16:0] half_re_q;
  logic signed [16:0] half_im_q;
  logic signed [18:0] centre_re_q;
  logic signed [18:0] centre_im_q;
  logic signed [18:0] side_re_q;
  logic signed [18:0] side_im_q;

  function automatic logic signed [16:0] scale_sine(input logic signed [16:0] value);
    logic signed [31:0] scaled;
    scaled = 32'(value) * 32'sd28378 + 32'sd16384;
    return 17'(scaled >>> 15);
  endfunction

  function automatic logic [15:0] quarter(input logic signed [19:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 2);
    if (shifted > 18'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      u_re[p] = operand[32 * p +: 16];
      u_im[p] = operand[32 * p + 16 +: 16];
    end
    sum_re = 17'(u_re[1]) + 17'(u_re[2]);
    sum_im = 17'(u_im[1]) + 17'(u_im[2]);
  end

  always_ff @(posedge clk) begin
    u0_re_q <= u_re[0];
    u0_im_q <= u_im[0];
    sum_re_q <= sum_re;
    sum_im_q <= sum_im;
    diff_re_q <= 17'(u_re[1]) - 17'(u_re[2]);
    diff_im_q <= 17'(u_im[1]) - 17'(u_im[2]);
  end

  // h = d sin(60 degrees), centre = 2 u0 + 2 s + 2, side = 2 u0 - s + 2
  always_ff @(posedge clk) begin
    half_re_q <= scale_sine(diff_re_q);
    half_im_q <= scale_sine(diff_im_q);
    centre_re_q <= 19'(u0_re_q) * 19'sd2 + 19'(sum_re_q) * 19'sd2 + 19'sd2;
    centre_im_q <= 19'(u0_im_q) * 19'sd2 + 19'(sum_im_q) * 19'sd2 + 19'sd2;
    side_re_q <= 19'(u0_re_q) * 19'sd2 - 19'(sum_re_q) + 19'sd2;
    side_im_q <= 19'(u0_im_q) * 19'sd2 - 19'(sum_im_q) + 19'sd2;
  end

  // v1 = side + 2jh, v2 = side - 2jh
  always_comb begin
    result[0 +: 16] = quarter(20'(centre_re_q));
    result[16 +: 16] = quarter(20'(centre_im_q));
    result[32 +: 16] = quarter(20'(side_re_q) - 20'(half_im_q) * 20'sd2);
    result[48 +: 16] = quarter(20'(side_im_q) + 20'(half_re_q) * 20'sd2);
    result[64 +: 16] = quarter(20'(side_re_q) + 20'(half_im_q) * 20'sd2);
    result[80 +: 16] = quarter(20'(side_im_q) - 20'(half_re_q) * 20'sd2);
  end

endmodule
