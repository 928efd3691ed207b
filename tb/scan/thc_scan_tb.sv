`timescale 1ns/1ps

module thc_scan_tb;

  `include "thc_scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int MARGIN = 8;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int ZERO_CYCLES = LONGEST + MARGIN;
  localparam int CYCLES = ZERO_CYCLES + LONGEST + MARGIN;

  logic        clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  thc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .tx_i         (16'd0),
    .tx_q         (16'd0),
    .tx_valid     (1'b0),
    .rx0_in_i     (16'd0),
    .rx0_in_q     (16'd0),
    .rx0_in_valid (1'b0),
    .rx1_in_i     (16'd0),
    .rx1_in_q     (16'd0),
    .rx1_in_valid (1'b0),
    .rx2_in_i     (16'd0),
    .rx2_in_q     (16'd0),
    .rx2_in_valid (1'b0),
    .rx3_in_i     (16'd0),
    .rx3_in_q     (16'd0),
    .rx3_in_valid (1'b0),
    .rx0_out_i    (),
    .rx0_out_q    (),
    .rx0_out_valid(),
    .rx1_out_i    (),
    .rx1_out_q    (),
    .rx1_out_valid(),
    .rx2_out_i    (),
    .rx2_out_q    (),
    .rx2_out_valid(),
    .rx3_out_i    (),
    .rx3_out_q    (),
    .rx3_out_valid(),
    .hclk         (clk),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hready       (1'b1),
    .hwdata       (32'd0),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // shifted bits, one word a cycle
  logic [16:0] pattern [CYCLES];
  int errors [CHAINS];
  int first_known [CHAINS];

  // every SDFH flop drives QN only, so a chain of odd length inverts
  function automatic logic expected(int chain, int cycle);
    if (cycle < CHAIN_LENGTH[chain]) return 1'bx;
    return pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_LENGTH[chain][0];
  endfunction

  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic want = expected(chain, cycle);
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
      if (scan_out[chain] !== want) begin
        errors[chain]++;
        if (errors[chain] <= 3) begin
          $display("scan: chain %0d shift %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], want);
        end
      end
    end
  endtask

  initial begin
    int failed;
    int flops;

    failed = 0;
    flops = 0;

    if (CHAINS != $bits(scan_out)) begin
      $fatal(1, "SCAN FAIL: the chain list has %0d chains, the design %0d", CHAINS, $bits(scan_out));
    end
    foreach (errors[chain]) begin
      errors[chain] = 0;
      first_known[chain] = -1;
      flops += CHAIN_LENGTH[chain];
    end

    // zeros fill every chain first, then random bits follow
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = cycle < ZERO_CYCLES ? '0 : 17'($urandom());
    end

    // inputs change and outputs are read half a period after each rising edge
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      check_outputs(cycle);
      scan_in = pattern[cycle];
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end
    check_outputs(CYCLES);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain]) begin
        failed++;
        $display("scan: chain %0d (%s, %0d flops): %0d of %0d samples wrong, output known after %0d shifts",
                 chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], errors[chain], CYCLES + 1, first_known[chain]);
      end
    end
    if (failed) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d flops, %0d shifts", CHAINS, flops, CYCLES);
    $finish;
  end

endmodule
