module thc_halfband_decim (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        harmonic_even,
  input  logic        harmonic_odd,
  input  logic [31:0] harmonic,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  function automatic logic signed [15:0] coefficient(input logic [2:0] pair);
    case (pair)
      3'd0: return -16'sd70;
      3'd1: return 16'sd375;
      3'd2: return -16'sd1093;
      3'd3: return 16'sd2570;
      3'd4: return -16'sd5872;
      default: return 16'sd20474;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] != {3{value[17]}}) begin
      return value[17] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // even samples feed only the centre tap, odd samples the twelve products
  logic        even_clk;
  logic        odd_clk;
  logic [31:0] even_line [6];
  logic [31:0] odd_line [12];

  thc_clock_gate u_even_gate (
    .clk     (clk),
    .en      (harmonic_even),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  thc_clock_gate u_odd_gate (
    .clk     (clk),
    .en      (harmonic_odd),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    if (rst) begin
      for (int k = 0; k < 6; k++) begin
        even_line[k] <= '0;
      end
    end else begin
      even_line[0] <= harmonic;
      for (int k = 1; k < 6; k++) begin
        even_line[k] <= even_line[k - 1];
      end
    end
  end

  always_ff @(posedge odd_clk) begin
    if (rst) begin
      for (int k = 0; k < 12; k++) begin
        odd_line[k] <= '0;
      end
    end else begin
      odd_line[0] <= harmonic;
      for (int k = 1; k < 12; k++) begin
        odd_line[k] <= odd_line[k - 1];
      end
    end
  end

  // twelve issues after each odd sample, real parts first
  logic [3:0] issue;
  logic [3:0] issue_delay [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= '0;
    end else if (harmonic_odd) begin
      issue <= 4'd1;
    end else if (issue == 4'd12) begin
      issue <= '0;
    end else if (issue != '0) begin
      issue <= issue + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(harmonic_odd && issue != '0 && issue != 4'd12))
        else $error("half-band decimator input while busy");
    end
  end

  // the next output's issues start while the last products are still in the multiplier
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        issue_delay[k] <= '0;
      end
    end else begin
      issue_delay[0] <= issue;
      issue_delay[1] <= issue_delay[0];
      issue_delay[2] <= issue_delay[1];
    end
  end

  // pre-added symmetric pair and its coefficient
  logic               imaginary;
  logic [3:0]         pair;
  logic [31:0]        near;
  logic [31:0]        far;
  logic signed [16:0] operand_sum;
  logic signed [15:0] operand_coefficient;

  always_comb begin
    imaginary = issue > 4'd6;
    if (issue == '0) begin
      pair = '0;
    end else if (imaginary) begin
      pair = issue - 4'd7;
    end else begin
      pair = issue - 4'd1;
    end
    near = odd_line[0];
    far = odd_line[11];
    for (int p = 1; p < 6; p++) begin
      if (pair == 4'(p)) begin
        near = odd_line[p];
        far = odd_line[11 - p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (imaginary) begin
      operand_sum <= 17'($signed(near[31:16])) + 17'($signed(far[31:16]));
    end else begin
      operand_sum <= 17'($signed(near[15:0])) + 17'($signed(far[15:0]));
    end
    operand_coefficient <= coefficient(3'(pair));
  end

  logic signed [32:0] product;

  thc_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_sum),
    .b       (operand_coefficient),
    .product (product)
  );

  // centre tap y[2j - 10] times 32768, plus the rounding constant, as the accumulator's start
  logic               centre_clk;
  logic signed [16:0] centre_re;
  logic signed [16:0] centre_im;

  thc_clock_gate u_centre_gate (
    .clk     (clk),
    .en      (issue == 4'd1),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_re <= 17'($signed(even_line[5][15:0])) + 17'sd1;
    centre_im <= 17'($signed(even_line[5][31:16])) + 17'sd1;
  end

  // accumulator
  logic               sum_clk;
  logic signed [33:0] sum;

  thc_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (issue_delay[2] != '0),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (issue_delay[2] == 4'd1) begin
      sum <= (34'(centre_re) <<< 15) + 34'(product);
    end else if (issue_delay[2] == 4'd7) begin
      sum <= (34'(centre_im) <<< 15) + 34'(product);
    end else begin
      sum <= sum + 34'(product);
    end
  end

  // real part, taken as the imaginary products begin
  logic        real_clk;
  logic [15:0] real_part;

  thc_clock_gate u_real_gate (
    .clk     (clk),
    .en      (issue_delay[2] == 4'd7),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (real_clk)
  );

  always_ff @(posedge real_clk) begin
    real_part <= saturate(18'(sum >>> 16));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= issue_delay[2] == 4'd12;
    end
  end

  assign out_sample = {saturate(18'(sum >>> 16)), real_part};

endmodule
