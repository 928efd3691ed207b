module thc_complex_multiplier #(
  parameter int DROP = 0
) (
  input  logic                    clk,
  input  logic             [31:0] a,
  input  logic             [31:0] b,
  output logic signed [32-DROP:0] product_re,
  output logic signed [32-DROP:0] product_im
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re = b[15:0];
  assign b_im = b[31:16];

  function automatic logic signed [23:0] low_part(input logic signed [15:0] x, input logic [7:0] y);
    return 24'(x) * 24'($signed({1'b0, y}));
  endfunction

  function automatic logic signed [23:0] high_part(input logic signed [15:0] x, input logic signed [7:0] y);
    return 24'(x) * 24'(y);
  endfunction

  function automatic logic signed [32:0] join_parts(input logic signed [23:0] low, input logic signed [23:0] high);
    return (33'(high) <<< 8) + 33'(low);
  endfunction

  // partial products
  logic signed [23:0] re_re_low;
  logic signed [23:0] re_re_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] im_re_low;
  logic signed [23:0] im_re_high;

  always_ff @(posedge clk) begin
    re_re_low <= low_part(a_re, b_re[7:0]);
    re_re_high <= high_part(a_re, b_re[15:8]);
    im_im_low <= low_part(a_im, b_im[7:0]);
    im_im_high <= high_part(a_im, b_im[15:8]);
    re_im_low <= low_part(a_re, b_im[7:0]);
    re_im_high <= high_part(a_re, b_im[15:8]);
    im_re_low <= low_part(a_im, b_re[7:0]);
    im_re_high <= high_part(a_im, b_re[15:8]);
  end

  // complex product, without the DROP low bits that the user never reads
  logic signed [32:0] sum_re, sum_im;
  assign sum_re = join_parts(re_re_low, re_re_high) - join_parts(im_im_low, im_im_high);
  assign sum_im = join_parts(re_im_low, re_im_high) + join_parts(im_re_low, im_re_high);

  always_ff @(posedge clk) begin
    product_re <= sum_re[32:DROP];
    product_im <= sum_im[32:DROP];
  end

endmodule
