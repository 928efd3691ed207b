module thc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // asynchronous assert, release through the stages
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '1;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b0};
    end
  end

  // test mode hands the pin straight to the synchronous resets
  assign rst = test_mode ? !arst_n : stage[STAGES-1];

endmodule
