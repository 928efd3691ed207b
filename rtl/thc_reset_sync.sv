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
  // test mode keeps the stages clear and hands the pin straight to the synchronous resets; the pin joins through an AND
  // with test_mode, so case analysis cuts it off in functional mode
  logic stage_clear_n;
  assign stage_clear_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge stage_clear_n) begin
    if (!stage_clear_n) begin
      stage <= '1;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b0};
    end
  end

  assign rst = stage[STAGES-1] | (test_mode & !arst_n);

endmodule
