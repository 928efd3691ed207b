`timescale 1ns/1ps

module thc_reset_tb;

  localparam real CLK_PERIOD = 0.678168;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_OFFSET = 0.25;
  localparam int STREAM_UNKNOWN_CYCLES = 40;
  localparam int BUS_UNKNOWN_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 64;
  localparam int BUS_CHECK_CYCLES = 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // idle inputs, or unknown ones to spoil the state before a reset of one kind
  logic stream_unknown = 1'b0;
  logic bus_unknown = 1'b0;

  wire [15:0] stream_data = stream_unknown ? 'x : '0;
  wire        stream_strobe = stream_unknown ? 1'bx : 1'b0;

  wire        hsel = bus_unknown ? 1'bx : 1'b0;
  wire [11:0] haddr = bus_unknown ? 'x : '0;
  wire [1:0]  htrans = bus_unknown ? 'x : '0;
  wire        hwrite = bus_unknown ? 1'bx : 1'b0;
  wire [2:0]  hsize = bus_unknown ? 'x : 3'd2;
  wire        hready = bus_unknown ? 1'bx : 1'b1;
  wire [31:0] hwdata = bus_unknown ? 'x : '0;

  wire [3:0]  rx_out_valid;
  wire        hreadyout;
  wire        hresp;

  thc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_i         (stream_data),
    .tx_q         (stream_data),
    .tx_valid     (stream_strobe),
    .rx0_in_i     (stream_data),
    .rx0_in_q     (stream_data),
    .rx0_in_valid (stream_strobe),
    .rx1_in_i     (stream_data),
    .rx1_in_q     (stream_data),
    .rx1_in_valid (stream_strobe),
    .rx2_in_i     (stream_data),
    .rx2_in_q     (stream_data),
    .rx2_in_valid (stream_strobe),
    .rx3_in_i     (stream_data),
    .rx3_in_q     (stream_data),
    .rx3_in_valid (stream_strobe),
    .rx0_out_i    (),
    .rx0_out_q    (),
    .rx0_out_valid(rx_out_valid[0]),
    .rx1_out_i    (),
    .rx1_out_q    (),
    .rx1_out_valid(rx_out_valid[1]),
    .rx2_out_i    (),
    .rx2_out_q    (),
    .rx2_out_valid(rx_out_valid[2]),
    .rx3_out_i    (),
    .rx3_out_q    (),
    .rx3_out_valid(rx_out_valid[3]),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     ()
  );

  // output monitors
  // the control outputs come straight from flops on the rising edge, so they are read on the falling edge, where the
  // sequence below changes only the inputs
  string phase = "power-up";
  logic check_core = 1'b0;
  logic check_bus = 1'b0;
  int core_samples = 0;
  int bus_samples = 0;
  int errors = 0;
  int core_unknown_seen = 0;
  int bus_unknown_seen = 0;

  task automatic report(string name, logic value, logic want);
    errors++;
    if (errors <= 10) begin
      $display("reset: %s: %s is %b at %0.3f ns, expected %b", phase, name, value, $realtime, want);
    end
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      core_samples++;
      for (int branch = 0; branch < 4; branch++) begin
        if (rx_out_valid[branch] !== 1'b0) report($sformatf("rx%0d_out_valid", branch), rx_out_valid[branch], 1'b0);
      end
    end else if ($isunknown(rx_out_valid)) begin
      core_unknown_seen++;
    end
  end

  always @(negedge hclk) begin
    if (check_bus) begin
      bus_samples++;
      if (hreadyout !== 1'b1) report("hreadyout", hreadyout, 1'b1);
      if (hresp !== 1'b0) report("hresp", hresp, 1'b0);
    end else if ($isunknown({hreadyout, hresp})) begin
      bus_unknown_seen++;
    end
  end

  // minimum lengths: rst_n low for two clk periods, hresetn low at one rising edge of hclk
  task automatic pulse_rst_n();
    @(negedge clk) rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn();
    @(negedge hclk) hresetn = 1'b0;
    @(negedge hclk) hresetn = 1'b1;
  endtask

  task automatic expect_samples(int samples, string what);
    if (samples == 0) begin
      errors++;
      $display("reset: %s: no sample was checked", what);
    end
  endtask

  initial begin
    int first_sample;

    // power-up with both resets, released at the minimum lengths
    fork
      begin
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
        @(posedge hclk) check_bus = 1'b1;
      end
    join
    @(posedge clk) check_core = 1'b1;
    repeat (CORE_CHECK_CYCLES) @(posedge clk);
    repeat (2) @(posedge hclk);
    expect_samples(core_samples, "power-up, core");
    expect_samples(bus_samples, "power-up, bus");

    // core alone, after unknown stream inputs
    phase = "rst_n alone";
    check_core = 1'b0;
    core_unknown_seen = 0;
    // the design's own assertions would flag the unknown strobes, so they rest until the core reset
    $assertoff(0, dut);
    @(negedge clk) stream_unknown = 1'b1;
    repeat (STREAM_UNKNOWN_CYCLES) @(negedge clk);
    stream_unknown = 1'b0;
    $display("reset: %s: rx*_out_valid unknown in %0d samples before the reset", phase, core_unknown_seen);
    first_sample = core_samples;
    pulse_rst_n();
    $asserton(0, dut);
    @(posedge clk) check_core = 1'b1;
    repeat (CORE_CHECK_CYCLES) @(posedge clk);
    expect_samples(core_samples - first_sample, "rst_n alone, core");

    // fabric alone, after unknown bus inputs
    phase = "hresetn alone";
    check_bus = 1'b0;
    bus_unknown_seen = 0;
    @(negedge hclk) bus_unknown = 1'b1;
    repeat (BUS_UNKNOWN_CYCLES) @(negedge hclk);
    bus_unknown = 1'b0;
    @(negedge hclk);
    $display("reset: %s: hreadyout or hresp unknown in %0d samples before the reset", phase, bus_unknown_seen);
    first_sample = bus_samples;
    pulse_hresetn();
    @(posedge hclk) check_bus = 1'b1;
    repeat (BUS_CHECK_CYCLES) @(posedge hclk);
    expect_samples(bus_samples - first_sample, "hresetn alone, bus");

    if (errors) begin
      $fatal(1, "RESET FAIL: %0d errors", errors);
    end
    $display("RESET PASS: %0d core and %0d bus samples known", core_samples, bus_samples);
    $finish;
  end

endmodule
