module thc_multiplier (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [15:0] b,
  output logic signed [32:0] product
);

  logic signed [24:0] low;
  logic signed [24:0] high;

  // b is split into bytes so that each stage holds one 17x8 product or one add
  always_ff @(posedge clk) begin
    low <= 25'(a) * 25'($signed({1'b0, b[7:0]}));
    high <= 25'(a) * 25'($signed(b[15:8]));
  end

  always_ff @(posedge clk) begin
    product <= (33'(high) <<< 8) + 33'(low);
  end

endmodule
