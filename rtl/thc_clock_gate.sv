module thc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // the reset opens the gate, so registers behind it still clear synchronously
  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (en | rst),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
