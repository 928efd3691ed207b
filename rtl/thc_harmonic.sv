module thc_harmonic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] sample_even,
  input  logic [31:0] sample_odd,
  input  logic        order,
  input  logic [31:0] rotation_even,
  input  logic [31:0] rotation_odd,
  output logic [31:0] harmonic,
  output logic        harmonic_even,
  output logic        harmonic_odd
);

  // the multiplier delivers its product from bit 14 up, so rounding at bit 15 adds one and halves
  function automatic logic [15:0] round(input logic signed [18:0] product);
    logic signed [17:0] value;
    value = 18'((20'(product) + 20'sd1) >>> 1);
    if (value[17:15] != {3{value[17]}}) begin
      return value[17] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // schedule of a pair, from the start cycle (step 0)
  // third order: squares at 0 and 1, times b at 4 and 5, mixer at 8 and 9
  // second order: squares at 4 and 5, mixer at 8 and 9, so the outputs keep their timing
  logic [3:0] step;
  logic       third;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (start) begin
      step <= 4'd1;
    end else if (step == 4'd12) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      third <= order;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && step != '0 && step != 4'd12))
        else $error("harmonic generator start while busy");
    end
  end

  // operands
  logic [31:0] result;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge clk) begin
    if (start) begin
      operand_a <= sample_even;
      operand_b <= sample_even;
    end else begin
      case (step)
        4'd1: begin
          operand_a <= sample_odd;
          operand_b <= sample_odd;
        end
        4'd4: begin
          operand_a <= third ? result : sample_even;
          operand_b <= sample_even;
        end
        4'd5: begin
          operand_a <= third ? result : sample_odd;
          operand_b <= sample_odd;
        end
        4'd8: begin
          operand_a <= result;
          operand_b <= rotation_even;
        end
        4'd9: begin
          operand_a <= result;
          operand_b <= rotation_odd;
        end
        default: begin
          operand_a <= sample_even;
          operand_b <= sample_even;
        end
      endcase
    end
  end

  logic signed [18:0] product_re;
  logic signed [18:0] product_im;

  thc_complex_multiplier #(.DROP(14)) u_multiplier (
    .clk        (clk),
    .a          (operand_a),
    .b          (operand_b),
    .product_re (product_re),
    .product_im (product_im)
  );

  // every result is used in the cycle it appears, so this register runs freely
  always_ff @(posedge clk) begin
    result <= {round(product_im), round(product_re)};
  end

  assign harmonic = result;

  always_ff @(posedge clk) begin
    if (rst) begin
      harmonic_even <= 1'b0;
      harmonic_odd <= 1'b0;
    end else begin
      harmonic_even <= step == 4'd11;
      harmonic_odd <= step == 4'd12;
    end
  end

endmodule
