`timescale 1ns/1ps

module thc_interp_tb;

  localparam real CLK_PERIOD = 0.678168;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_sample = '0;
  wire out_valid;
  wire [31:0] out_even;
  wire [31:0] out_odd;

  always #(CLK_PERIOD / 2) clk = ~clk;

  thc_halfband_interp #(.TAPS(23)) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .out_valid (out_valid),
    .out_even  (out_even),
    .out_odd   (out_odd)
  );

  task automatic strobe(input logic [31:0] sample);
    @(negedge clk);
    in_valid = 1'b1;
    in_sample = sample;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    // strobes on back-to-back edges before any reset, where the schedule is unknown
    strobe(32'h1234_5678);
    strobe(32'h0101_0101);
    $display("interp: reset at %0.3f ns", $realtime);
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    strobe(32'h0400_0400);
    repeat (2) @(negedge clk);
    $display("interp: busy input at %0.3f ns", $realtime);
    strobe(32'h0800_f800);
    repeat (40) @(negedge clk);
    strobe(32'h0c00_0c00);
    repeat (40) @(negedge clk);
    $display("interp: done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
