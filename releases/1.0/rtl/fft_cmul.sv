// Complex product with rounding and saturation, two cycles
module fft_cmul (
  input  logic        clk,
  input  logic [31:0] operand,
  input  logic [31:0] twiddle,
  output logic [31:0] product
);

  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic signed [17:0] scaled_re_q;
  logic signed [17:0] scaled_im_q;

  assign operand_re = operand[15:0];
  assign operand_im = operand[31:16];
  assign twiddle_re = twiddle[15:0];
  assign twiddle_im = twiddle[31:16];

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign product_rr = operand_re * twiddle_re;
  assign product_ii = operand_im * twiddle_im;
  assign product_ri = operand_re * twiddle_im;
  assign product_ir = operand_im * twiddle_re;

  // the twiddle never exceeds 16384, so both sums fit in 32 bits
  assign sum_re = product_rr - product_ii + 32'sd8192;
  assign sum_im = product_ri + product_ir + 32'sd8192;

  always_ff @(posedge clk) begin
    scaled_re_q <= 18'(sum_re >>> 14);
    scaled_im_q <= 18'(sum_im >>> 14);
  end

  always_ff @(posedge clk) begin
    product[15:0] <= saturate(scaled_re_q);
    product[31:16] <= saturate(scaled_im_q);
  end

endmodule
