module thc_halfband_interp #(
  parameter int TAPS = 23
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic [31:0] out_even,
  output logic [31:0] out_odd
);

  localparam int PAIRS = (TAPS + 1) / 4;
  localparam int LENGTH = 2 * PAIRS;
  localparam logic [4:0] REAL_DONE = 5'(PAIRS + 4);
  localparam logic [4:0] LAST = 5'(2 * PAIRS + 4);

  function automatic logic signed [15:0] coefficient(input logic [2:0] pair);
    if (TAPS == 23) begin
      case (pair)
        3'd0: return -16'sd70;
        3'd1: return 16'sd375;
        3'd2: return -16'sd1093;
        3'd3: return 16'sd2570;
        3'd4: return -16'sd5872;
        default: return 16'sd20474;
      endcase
    end
    case (pair)
      3'd0: return 16'sd370;
      3'd1: return -16'sd3546;
      default: return 16'sd19560;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] != {3{value[17]}}) begin
      return value[17] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // delay line
  logic        line_clk;
  logic [31:0] line [LENGTH];

  thc_clock_gate u_line_gate (
    .clk     (clk),
    .en      (in_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst) begin
      for (int k = 0; k < LENGTH; k++) begin
        line[k] <= '0;
      end
    end else begin
      line[0] <= in_sample;
      for (int k = 1; k < LENGTH; k++) begin
        line[k] <= line[k - 1];
      end
    end
  end

  // schedule: real parts at steps 1 to PAIRS, imaginary parts after them
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (in_valid) begin
      step <= 5'd1;
    end else if (step == LAST) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 5'd1;
    end
  end

`ifndef SYNTHESIS
  // a random start state can look busy, so input is judged only once a reset has been seen, by a flag that only
  // simulation has
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(in_valid && step != '0))
        else $error("half-band interpolator input while busy");
    end
  end
`endif

  // pre-added symmetric pair and its coefficient
  logic              imaginary;
  logic [2:0]         pair;
  logic [31:0]       near;
  logic [31:0]       far;
  logic signed [16:0] operand_sum;
  logic signed [15:0] operand_coefficient;

  always_comb begin
    imaginary = step > 5'(PAIRS);
    if (step == '0 || step > 5'(LENGTH)) begin
      pair = '0;
    end else if (imaginary) begin
      pair = 3'(step - 5'(PAIRS) - 5'd1);
    end else begin
      pair = 3'(step - 5'd1);
    end
    near = line[0];
    far = line[LENGTH - 1];
    for (int p = 1; p < PAIRS; p++) begin
      if (pair == 3'(p)) begin
        near = line[p];
        far = line[LENGTH - 1 - p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (imaginary) begin
      operand_sum <= 17'($signed(near[31:16])) + 17'($signed(far[31:16]));
    end else begin
      operand_sum <= 17'($signed(near[15:0])) + 17'($signed(far[15:0]));
    end
    operand_coefficient <= coefficient(pair);
  end

  logic signed [32:0] product;

  thc_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_sum),
    .b       (operand_coefficient),
    .product (product)
  );

  // accumulator, loaded with the rounding constant and the first product of each part
  logic               sum_clk;
  logic signed [32:0] sum;

  thc_clock_gate u_sum_gate (
    .clk     (clk),
    .en      ((step >= 5'd4) & (step < LAST)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (step == 5'd4 || step == REAL_DONE) begin
      sum <= 33'sd16384 + product;
    end else begin
      sum <= sum + product;
    end
  end

  // real part, taken as the imaginary products begin
  logic        real_clk;
  logic [15:0] real_part;

  thc_clock_gate u_real_gate (
    .clk     (clk),
    .en      (step == REAL_DONE),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (real_clk)
  );

  always_ff @(posedge real_clk) begin
    real_part <= saturate(18'(sum >>> 15));
  end

  // output pair: the filtered sample and the centre tap
  logic output_clk;

  thc_clock_gate u_output_gate (
    .clk     (clk),
    .en      (step == LAST),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_even <= {saturate(18'(sum >>> 15)), real_part};
    out_odd <= line[PAIRS - 1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step == LAST;
    end
  end

endmodule
