// Radix-8 butterfly as two four-point transforms, on the sums u(p) + u(p + 4) and on the
// differences after their 45 degree turns. The inputs arrive in two halves, u(0..3) a cycle
// before u(4..7), and the outputs follow two register stages behind the second half.
module fft_radix8 (
  input  logic         clk,
  input  logic [127:0] first,
  input  logic [127:0] second,
  output logic [255:0] result
);

  logic signed [15:0] u_re [8];
  logic signed [15:0] u_im [8];
  logic signed [16:0] diff_re [4];
  logic signed [16:0] diff_im [4];

  logic signed [16:0] sum_re_q [4];
  logic signed [16:0] sum_im_q [4];
  logic signed [16:0] diff0_re_q;
  logic signed [16:0] diff0_im_q;
  logic signed [16:0] diff2_re_q;
  logic signed [16:0] diff2_im_q;
  logic signed [17:0] cross_q [4];

  logic signed [16:0] sum_re_qq [4];
  logic signed [16:0] sum_im_qq [4];
  logic signed [16:0] diff0_re_qq;
  logic signed [16:0] diff0_im_qq;
  logic signed [16:0] diff2_re_qq;
  logic signed [16:0] diff2_im_qq;
  logic signed [17:0] turned_q [4];

  function automatic logic signed [17:0] turn(input logic signed [17:0] value);
    logic signed [32:0] scaled;
    scaled = 33'(value) * 33'sd23170 + 33'sd16384;
    return 18'(scaled >>> 15);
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

  // sums, differences and the 45 degree cross terms
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      u_re[p] = first[32 * p +: 16];
      u_im[p] = first[32 * p + 16 +: 16];
      u_re[p + 4] = second[32 * p +: 16];
      u_im[p + 4] = second[32 * p + 16 +: 16];
    end
    for (int p = 0; p < 4; p++) begin
      diff_re[p] = 17'(u_re[p]) - 17'(u_re[p + 4]);
      diff_im[p] = 17'(u_im[p]) - 17'(u_im[p + 4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      sum_re_q[p] <= 17'(u_re[p]) + 17'(u_re[p + 4]);
      sum_im_q[p] <= 17'(u_im[p]) + 17'(u_im[p + 4]);
    end
    diff0_re_q <= diff_re[0];
    diff0_im_q <= diff_im[0];
    diff2_re_q <= diff_re[2];
    diff2_im_q <= diff_im[2];
    cross_q[0] <= 18'(diff_re[1]) - 18'(diff_im[1]);
    cross_q[1] <= 18'(diff_re[1]) + 18'(diff_im[1]);
    cross_q[2] <= 18'(diff_re[3]) + 18'(diff_im[3]);
    cross_q[3] <= 18'(diff_re[3]) - 18'(diff_im[3]);
  end

  // 45 degree turns
  always_ff @(posedge clk) begin
    sum_re_qq <= sum_re_q;
    sum_im_qq <= sum_im_q;
    diff0_re_qq <= diff0_re_q;
    diff0_im_qq <= diff0_im_q;
    diff2_re_qq <= diff2_re_q;
    diff2_im_qq <= diff2_im_q;
    for (int i = 0; i < 4; i++) begin
      turned_q[i] <= turn(cross_q[i]);
    end
  end

  // two four-point transforms, even outputs from the sums, odd from the turned differences
  always_comb begin
    logic signed [18:0] even_e0_re;
    logic signed [18:0] even_e0_im;
    logic signed [18:0] even_e1_re;
    logic signed [18:0] even_e1_im;
    logic signed [17:0] even_e2_re;
    logic signed [17:0] even_e2_im;
    logic signed [17:0] even_t_re;
    logic signed [17:0] even_t_im;
    logic signed [18:0] odd_e0_re;
    logic signed [18:0] odd_e0_im;
    logic signed [18:0] odd_e1_re;
    logic signed [18:0] odd_e1_im;
    logic signed [18:0] odd_e2_re;
    logic signed [18:0] odd_e2_im;
    logic signed [18:0] odd_t_re;
    logic signed [18:0] odd_t_im;

    even_e0_re = 19'(sum_re_qq[0]) + 19'(sum_re_qq[2]) + 19'sd2;
    even_e0_im = 19'(sum_im_qq[0]) + 19'(sum_im_qq[2]) + 19'sd2;
    even_e1_re = 19'(sum_re_qq[0]) - 19'(sum_re_qq[2]) + 19'sd2;
    even_e1_im = 19'(sum_im_qq[0]) - 19'(sum_im_qq[2]) + 19'sd2;
    even_e2_re = 18'(sum_re_qq[1]) + 18'(sum_re_qq[3]);
    even_e2_im = 18'(sum_im_qq[1]) + 18'(sum_im_qq[3]);
    even_t_re = 18'(sum_re_qq[1]) - 18'(sum_re_qq[3]);
    even_t_im = 18'(sum_im_qq[1]) - 18'(sum_im_qq[3]);

    result[0 +: 16] = quarter(20'(even_e0_re) + 20'(even_e2_re));
    result[16 +: 16] = quarter(20'(even_e0_im) + 20'(even_e2_im));
    result[64 +: 16] = quarter(20'(even_e1_re) - 20'(even_t_im));
    result[80 +: 16] = quarter(20'(even_e1_im) + 20'(even_t_re));
    result[128 +: 16] = quarter(20'(even_e0_re) - 20'(even_e2_re));
    result[144 +: 16] = quarter(20'(even_e0_im) - 20'(even_e2_im));
    result[192 +: 16] = quarter(20'(even_e1_re) + 20'(even_t_im));
    result[208 +: 16] = quarter(20'(even_e1_im) - 20'(even_t_re));

    // b'(2) = j b(2) and b'(3) = (-r(b3.re + b3.im), r(b3.re - b3.im))
    odd_e0_re = 19'(diff0_re_qq) - 19'(diff2_im_qq) + 19'sd2;
    odd_e0_im = 19'(diff0_im_qq) + 19'(diff2_re_qq) + 19'sd2;
    odd_e1_re = 19'(diff0_re_qq) + 19'(diff2_im_qq) + 19'sd2;
    odd_e1_im = 19'(diff0_im_qq) - 19'(diff2_re_qq) + 19'sd2;
    odd_e2_re = 19'(turned_q[0]) - 19'(turned_q[2]);
    odd_e2_im = 19'(turned_q[1]) + 19'(turned_q[3]);
    odd_t_re = 19'(turned_q[0]) + 19'(turned_q[2]);
    odd_t_im = 19'(turned_q[1]) - 19'(turned_q[3]);

    result[32 +: 16] = quarter(20'(odd_e0_re) + 20'(odd_e2_re));
    result[48 +: 16] = quarter(20'(odd_e0_im) + 20'(odd_e2_im));
    result[96 +: 16] = quarter(20'(odd_e1_re) - 20'(odd_t_im));
    result[112 +: 16] = quarter(20'(odd_e1_im) + 20'(odd_t_re));
    result[160 +: 16] = quarter(20'(odd_e0_re) - 20'(odd_e2_re));
    result[176 +: 16] = quarter(20'(odd_e0_im) - 20'(odd_e2_im));
    result[224 +: 16] = quarter(20'(odd_e1_re) + 20'(odd_t_im));
    result[240 +: 16] = quarter(20'(odd_e1_im) - 20'(odd_t_re));
  end

endmodule
