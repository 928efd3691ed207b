module thc_branch (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  in_i,
  input  logic [15:0]  in_q,
  input  logic         in_valid,
  input  logic         bypass,
  input  logic [3:0]   phase,
  input  logic         active,
  input  logic [31:0]  reference,
  input  logic         apply,
  input  logic         tap_load,
  input  logic [255:0] tap_next,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic         out_valid,
  output logic         sampled,
  output logic [31:0]  residual,
  output logic [255:0] taps
);

  function automatic logic [15:0] subtract(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [16:0] difference;
    difference = 17'($signed(minuend)) - 17'($signed(subtrahend));
    if (difference[16] != difference[15]) begin
      return difference[16] ? 16'h8000 : 16'h7fff;
    end
    return difference[15:0];
  endfunction

  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    if (value[23:15] != {9{value[23]}}) begin
      return value[23] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // input register
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sampled <= 1'b0;
    end else begin
      sampled <= in_valid;
    end
  end

  // subtraction, then the bypass choice, then two registers to the output
  logic [31:0] estimate;
  logic [31:0] received;
  logic        bypass_stage;
  logic [31:0] forward_stage;
  logic [31:0] output_stage;
  logic [2:0]  valid_stage;

  always_ff @(posedge clk) begin
    residual <= {subtract(sample_q, estimate[31:16]), subtract(sample_i, estimate[15:0])};
    received <= {sample_q, sample_i};
    bypass_stage <= bypass;
    forward_stage <= bypass_stage ? received : residual;
    output_stage <= forward_stage;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], sampled};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= valid_stage[2];
      if (valid_stage[2]) begin
        out_i <= output_stage[15:0];
        out_q <= output_stage[31:16];
      end
    end
  end

  // taps
  logic tap_clk;

  thc_clock_gate u_tap_gate (
    .clk     (clk),
    .en      (apply & tap_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (rst) begin
      taps <= '0;
    end else begin
      taps <= tap_next;
    end
  end

  // tap operand, tap 7 first
  // at phase 1 the new taps are still on tap_next, and the schedule has no spare cycle to wait for them
  logic [2:0]  tap_index;
  logic [31:0] tap_operand;

  assign tap_index = 3'(4'd8 - phase);

  always_ff @(posedge clk) begin
    if (apply & tap_load) begin
      tap_operand <= tap_next[255:224];
    end else begin
      tap_operand <= taps[32 * tap_index +: 32];
    end
  end

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  thc_complex_multiplier u_multiplier (
    .clk        (clk),
    .a          (tap_operand),
    .b          (reference),
    .product_re (product_re),
    .product_im (product_im)
  );

  // products of taps 7 to 1
  logic               sum_clk;
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;

  thc_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (active & (phase >= 4'd4) & (phase <= 4'd10)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (phase == 4'd4) begin
      sum_re <= 36'sd2048 + 36'(product_re);
      sum_im <= 36'sd2048 + 36'(product_im);
    end else begin
      sum_re <= sum_re + 36'(product_re);
      sum_im <= sum_im + 36'(product_im);
    end
  end

  // estimate, with the product of tap 0 added on the way
  // the sum already holds the rounding constant, so rnd() is a plain shift here
  logic estimate_clk;

  thc_clock_gate u_estimate_gate (
    .clk     (clk),
    .en      (active & (phase == 4'd11)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (rst) begin
      estimate <= '0;
    end else begin
      estimate <= {saturate(24'((sum_im + 36'(product_im)) >>> 12)), saturate(24'((sum_re + 36'(product_re)) >>> 12))};
    end
  end

endmodule
