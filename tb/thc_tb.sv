`timescale 1ns/1ps

module thc_tb;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic [15:0] tx_i = '0;
  logic [15:0] tx_q = '0;
  logic tx_valid = 1'b0;
  logic [3:0][15:0] rx_in_i = '0;
  logic [3:0][15:0] rx_in_q = '0;
  logic rx_in_valid = 1'b0;
  wire [3:0][15:0] rx_out_i;
  wire [3:0][15:0] rx_out_q;
  wire [3:0] rx_out_valid;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready_block = 1'b0;
  logic test_mode = 1'b0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [16:0] scan_out;

  // another slave's wait state is modelled by holding hready low
  assign hready = hreadyout & !hready_block;

  thc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_valid      (tx_valid),
    .rx0_in_i      (rx_in_i[0]),
    .rx0_in_q      (rx_in_q[0]),
    .rx0_in_valid  (rx_in_valid),
    .rx1_in_i      (rx_in_i[1]),
    .rx1_in_q      (rx_in_q[1]),
    .rx1_in_valid  (rx_in_valid),
    .rx2_in_i      (rx_in_i[2]),
    .rx2_in_q      (rx_in_q[2]),
    .rx2_in_valid  (rx_in_valid),
    .rx3_in_i      (rx_in_i[3]),
    .rx3_in_q      (rx_in_q[3]),
    .rx3_in_valid  (rx_in_valid),
    .rx0_out_i     (rx_out_i[0]),
    .rx0_out_q     (rx_out_q[0]),
    .rx0_out_valid (rx_out_valid[0]),
    .rx1_out_i     (rx_out_i[1]),
    .rx1_out_q     (rx_out_q[1]),
    .rx1_out_valid (rx_out_valid[1]),
    .rx2_out_i     (rx_out_i[2]),
    .rx2_out_q     (rx_out_q[2]),
    .rx2_out_valid (rx_out_valid[2]),
    .rx3_out_i     (rx_out_i[3]),
    .rx3_out_q     (rx_out_q[3]),
    .rx3_out_valid (rx_out_valid[3]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  real clk_period = 0.678168;
  real hclk_period = 4.0;
  int seed = 1;
  int fail_count = 0;
  int heartbeat = 0;

  task automatic fail(input string message);
    fail_count++;
    if (fail_count <= 40)
      $display("[%0.3f ns] FAIL %s", $realtime, message);
    else if (fail_count == 41)
      $display("[%0.3f ns] FAIL further failures not printed", $realtime);
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.678168;
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  // the fabric clock starts off the main clock's grid so the two never line up
  initial begin
    #(0.83);
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  end

  `include "tb/thc_tb_stream.svh"
  `include "tb/thc_tb_ahb.svh"
  `include "tb/thc_tb_reference.svh"
  `include "tb/thc_tb_tests.svh"

  // watchdog
  initial begin
    int last_beat;
    last_beat = -1;
    forever begin
      #(20000.0);
      if (heartbeat == last_beat) begin
        fail("watchdog: no stream or bus progress for 20 us");
        $display("BENCH FAIL watchdog in test %s", test_name);
        $fatal(1, "BENCH FAIL");
      end
      last_beat = heartbeat;
    end
  end

  initial begin
    #(4000000.0);
    fail("watchdog: run longer than 4 ms of simulated time");
    $display("BENCH FAIL watchdog in test %s", test_name);
    $fatal(1, "BENCH FAIL");
  end

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, clk period %0.6f ns, hclk period %0.3f ns, seed %0d", test_name, clk_period, hclk_period,
                   seed));

    case (test_name)
      "workload":     test_workload();
      "order3":       test_stable("order3");
      "delay_steps":  test_delay_steps();
      "nco_steer":    test_stable("nco_steer");
      "saturation":   test_saturation();
      "range":        test_range();
      "ahb":          test_ahb();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "review":       test_review();
      "converge":     test_converge();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (bypass_unchecked > 0)
      note($sformatf("%0d output samples in BYPASS switch windows could not be checked", bypass_unchecked));
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d failures in test %s", fail_count, test_name);
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
