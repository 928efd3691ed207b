module thc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        kill,
  input  logic [255:0] line,
  input  logic [127:0] residual,
  input  logic [2:0]  sel_a,
  input  logic [3:0]  sel_b,
  input  logic        ctl_valid,
  input  logic        ctl_load,
  input  logic        ctl_add,
  input  logic        ctl_last,
  output logic [32:0] sum_re,
  output logic [32:0] sum_im
);

  // pipeline control
  logic op_valid, op_load, op_add, op_last;
  logic mul_valid, mul_load, mul_add, mul_last;
  logic prod_load, prod_add, prod_last;
  logic sum_load;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      op_valid <= 1'b0;
      op_load <= 1'b0;
      op_add <= 1'b0;
      op_last <= 1'b0;
      mul_valid <= 1'b0;
      mul_load <= 1'b0;
      mul_add <= 1'b0;
      mul_last <= 1'b0;
      prod_load <= 1'b0;
      prod_add <= 1'b0;
      prod_last <= 1'b0;
      sum_load <= 1'b0;
    end else begin
      op_valid <= ctl_valid;
      op_load <= ctl_load;
      op_add <= ctl_add;
      op_last <= ctl_last;
      mul_valid <= op_valid;
      mul_load <= op_load;
      mul_add <= op_add;
      mul_last <= op_last;
      prod_load <= mul_load;
      prod_add <= mul_add;
      prod_last <= mul_last;
      sum_load <= prod_last;
    end
  end

  logic gclk;
  thc_clock_gate u_gate (
    .clk(clk),
    .en(ctl_valid | op_valid | mul_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // operand select
  logic [31:0] pick_a, pick_b;
  always_comb begin
    pick_a = line[32*sel_a +: 32];
    if (sel_b[3]) pick_b = residual[32*sel_b[1:0] +: 32];
    else pick_b = line[32*sel_b[2:0] +: 32];
  end

  logic signed [15:0] a_re, a_im, b_re, b_im;
  always_ff @(posedge gclk) begin
    a_re <= pick_a[15:0];
    a_im <= pick_a[31:16];
    b_re <= pick_b[15:0];
    b_im <= pick_b[31:16];
  end

  // first stage: products with the high and low bytes of b
  logic signed [8:0] b_re_low, b_im_low;
  logic signed [7:0] b_re_high, b_im_high;
  assign b_re_low = $signed({1'b0, b_re[7:0]});
  assign b_im_low = $signed({1'b0, b_im[7:0]});
  assign b_re_high = b_re[15:8];
  assign b_im_high = b_im[15:8];

  logic signed [23:0] rr_high, rr_low, ii_high, ii_low, ri_high, ri_low, ir_high, ir_low;
  always_ff @(posedge gclk) begin
    rr_high <= 24'(a_re * b_re_high);
    rr_low <= 24'(a_re * b_re_low);
    ii_high <= 24'(a_im * b_im_high);
    ii_low <= 24'(a_im * b_im_low);
    ri_high <= 24'(a_re * b_im_high);
    ri_low <= 24'(a_re * b_im_low);
    ir_high <= 24'(a_im * b_re_high);
    ir_low <= 24'(a_im * b_re_low);
  end

  // second stage: conj(a) * b
  logic signed [32:0] prod_re, prod_im;
  always_ff @(posedge gclk) begin
    prod_re <= ((33'(rr_high) + 33'(ii_high)) <<< 8) + 33'(rr_low) + 33'(ii_low);
    prod_im <= ((33'(ri_high) - 33'(ir_high)) <<< 8) + 33'(ri_low) - 33'(ir_low);
  end

  // accumulators
  logic signed [43:0] acc_re, acc_im;
  always_ff @(posedge clk) begin
    if (prod_load) begin
      acc_re <= 44'(prod_re);
      acc_im <= 44'(prod_im);
    end else if (prod_add) begin
      acc_re <= acc_re + 44'(prod_re);
      acc_im <= acc_im + 44'(prod_im);
    end
  end

  // writeback register
  // the correlation rounds at bit 11 of the sum, so the bits below it are never read and are not kept
  logic sum_gclk;
  thc_clock_gate u_sum_gate (
    .clk(clk),
    .en(sum_load),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    sum_re <= acc_re[43:11];
    sum_im <= acc_im[43:11];
  end

endmodule
