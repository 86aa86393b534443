// Radix-2 DIT butterfly, X = (A + W*B) / 2 and Y = (A - W*B) / 2, latency 3
module butterfly (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] twiddle,
  output logic [31:0] x,
  output logic [31:0] y
);

  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;

  assign b_re = b[31:16];
  assign b_im = b[15:0];
  assign cosine = twiddle[31:16];
  assign sine = twiddle[15:0];
  assign cosine_high = cosine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_high = sine[15:8];
  assign sine_low = {1'b0, sine[7:0]};

  // Multiply, first half: partial products by twiddle byte
  logic signed [23:0] re_cos_high;
  logic signed [23:0] re_cos_low;
  logic signed [23:0] im_sin_high;
  logic signed [23:0] im_sin_low;
  logic signed [23:0] im_cos_high;
  logic signed [23:0] im_cos_low;
  logic signed [23:0] re_sin_high;
  logic signed [23:0] re_sin_low;
  logic        [31:0] a_multiply;

  always_ff @(posedge clk) begin
    re_cos_high <= 24'(b_re * cosine_high);
    re_cos_low <= 24'(b_re * cosine_low);
    im_sin_high <= 24'(b_im * sine_high);
    im_sin_low <= 24'(b_im * sine_low);
    im_cos_high <= 24'(b_im * cosine_high);
    im_cos_low <= 24'(b_im * cosine_low);
    re_sin_high <= 24'(b_re * sine_high);
    re_sin_low <= 24'(b_re * sine_low);
    a_multiply <= a;
  end

  // Multiply, second half: sum and round W*B
  localparam logic signed [32:0] HALF = 33'sd16384;

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic        [31:0] a_sum;

  assign product_re = (33'(re_cos_high) <<< 8) + 33'(re_cos_low) + (33'(im_sin_high) <<< 8) + 33'(im_sin_low) + HALF;
  assign product_im = (33'(im_cos_high) <<< 8) + 33'(im_cos_low) - (33'(re_sin_high) <<< 8) - 33'(re_sin_low) + HALF;

  always_ff @(posedge clk) begin
    rounded_re <= 18'(product_re >>> 15);
    rounded_im <= 18'(product_im >>> 15);
    a_sum <= a_multiply;
  end

  // Add, halve and saturate
  function automatic logic signed [15:0] saturate18(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] product_sat_re;
  logic signed [15:0] product_sat_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;

  assign a_re = a_sum[31:16];
  assign a_im = a_sum[15:0];
  assign product_sat_re = saturate18(rounded_re);
  assign product_sat_im = saturate18(rounded_im);
  assign sum_re = 17'(a_re) + 17'(product_sat_re) + 17'sd1;
  assign sum_im = 17'(a_im) + 17'(product_sat_im) + 17'sd1;
  assign difference_re = 18'(a_re) - 18'(product_sat_re) + 18'sd1;
  assign difference_im = 18'(a_im) - 18'(product_sat_im) + 18'sd1;

  always_ff @(posedge clk) begin
    x <= {16'(sum_re >>> 1), 16'(sum_im >>> 1)};
    y <= {saturate18(difference_re >>> 1), saturate18(difference_im >>> 1)};
  end

endmodule
