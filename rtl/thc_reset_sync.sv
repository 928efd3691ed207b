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
  // test mode keeps the stages clear and hands the pin straight to the synchronous resets
  logic stage_clear_n;
  assign stage_clear_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge stage_clear_n) begin
    if (!stage_clear_n) begin
      stage <= '1;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b0};
    end
  end

  // the bypass is a kit cell that synthesis keeps, so that case analysis on test_mode cuts the pin off from the logic it
  // resets; merged into larger gates, it left the pin timed and traced into every synchronous reset in functional mode
  logic bypass;

  AND2x2_ASAP7_75t_L u_bypass (
    .A (test_mode),
    .B (!arst_n),
    .Y (bypass)
  );

  assign rst = stage[STAGES-1] | bypass;

endmodule
