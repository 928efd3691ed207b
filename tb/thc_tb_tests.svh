  // start-up and case flow
  task automatic initial_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge hclk);
    bus_monitor_on = 1'b1;
  endtask

  task automatic core_start();
    @(negedge clk);
    core_release();
    repeat (4) @(posedge hclk);
  endtask

  task automatic case_reset(input int stop);
    @(posedge clk);
    core_assert(1'b0);
    repeat (16) @(posedge clk);
    arm_case_stream(stop);
    @(negedge clk);
    core_release();
  endtask

  task automatic case_body(input int stop);
    ops_done = 1'b0;
    ops_stop = stop;
    ->ops_kick;
    while (rx_index < stop)
      @(posedge clk);
    while (!ops_done)
      @(posedge clk);
    drain_outputs();
    note($sformatf("case %s: %0d samples compared on each branch, %0d mismatches", case_name, case_compared / 4,
                   case_mismatches));
  endtask

  task automatic run_case(input string name, input int stop = -1);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    if (stop < 0 || stop > n_rx)
      stop = n_rx;
    case_reset(stop);
    case_body(stop);
  endtask

  task automatic test_single(input string name);
    initial_reset();
    run_case(name);
  endtask

  // reads early and late in every capture must agree, because state changes only at apply edges
  task automatic run_case_stable(input string name);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    for (int c = 1; 256 * c + 240 < n_rx; c++) begin
      action_at.push_back(256 * c + 30);
      action_code.push_back(ACTION_STABLE_FIRST);
      action_at.push_back(256 * c + 212);
      action_code.push_back(ACTION_STABLE_SECOND);
    end
    case_reset(n_rx);
    case_body(n_rx);
  endtask

  task automatic test_stable(input string name);
    initial_reset();
    run_case_stable(name);
  endtask

  // steps up and down, then refusals and steps around the STEER_RATIO bound
  task automatic test_delay_steps();
    initial_reset();
    run_case_stable("delay_steps");
    run_case_stable("steer_ratio");
  endtask

  // the flagged case with the fewest receive samples
  task automatic pick_short_case(output string name, output bit ok);
    string candidates [$];
    int best;
    candidates = '{"cold_start", "range", "range_top", "midwrite", "order3", "nco_steer", "delay_steps", "saturation",
                   "workload", "converge"};
    for (int o = 0; o < 12; o++) begin
      candidates.push_back($sformatf("offset_%0d_d4", o));
      candidates.push_back($sformatf("offset_%0d_d100", o));
    end
    best = MAX_RX;
    ok = 1'b0;
    foreach (candidates[k])
      if (file_exists({case_root, "/", candidates[k], "/params.hex"})) begin
        $readmemh({case_root, "/", candidates[k], "/params.hex"}, case_params);
        if (case_params[8][0] && case_params[1] < best) begin
          best = case_params[1];
          name = candidates[k];
          ok = 1'b1;
        end
      end
    if (!ok)
      fail("no case is flagged to run again after a reset");
  endtask

  // workload and its figures
  task automatic test_workload();
    bit ok;
    bit [31:0] update_last;
    int counts;
    int samples;
    int period;
    initial_reset();
    load_case("workload", ok);
    if (!ok)
      return;
    if (!case_has_figures || case_figures[2] === SENTINEL[31:0]) begin
      fail("case workload: figures.hex missing or short");
      return;
    end
    update_first_valid = 1'b0;
    if (case_figures[1] + 100 < n_rx) begin
      action_at.push_back(case_figures[1] + 100);
      action_code.push_back(ACTION_READ_UPDATE);
    end
    case_reset(n_rx);
    worst_latency = 0;
    worst_spacing = 0;
    figures_on = 1'b1;
    case_body(n_rx);
    figures_on = 1'b0;

    bus_read(REG_UPDATE, update_last, RESP_OKAY, "UPDATE at the end of the workload");
    if (update_last[31:16] != case_figures[2][15:0])
      fail($sformatf("case workload: UPDATE counts %0d tap updates, expected %0d", update_last[31:16], case_figures[2]));
    counts = int'(update_last[31:16]) - int'(update_first[31:16]);
    samples = int'(16'(update_last[15:0] - update_first[15:0]));
    if (!update_first_valid || counts <= 0)
      fail($sformatf("case workload: update period not measurable (UPDATE 0x%08h then 0x%08h)", update_first,
                     update_last));
    else begin
      period = rx_period * samples / counts;
      if (period != case_figures[0])
        fail($sformatf("case workload: update period %0d cycles, expected %0d", period, case_figures[0]));
      $display("FIGURE update_cycles %0d", period);
    end
    $display("FIGURE sample_cycles %0d", worst_spacing);
    $display("FIGURE rx_latency_cycles %0d", worst_latency);
  endtask

  // constant transmit word with D = 0, so that the bench can form the reference itself
  task automatic tone_setup(input string name, input logic [31:0] transmit, input bit order3, input logic [31:0] fcw,
                            input int captures);
    int apply_cycle;
    int first_rotating;
    case_name = name;
    n_rx = 256 * captures;
    n_tx = n_rx / 2 + 8;
    tx_start = 32;
    tx_period = 24;
    rx_start = 182;
    rx_period = 12;
    check_from = n_rx;
    for (int t = 0; t < n_tx; t++)
      case_tx[t] = transmit;

    // the word written in capture 0 applies to the first transmit sample taken after the apply edge of boundary 1
    apply_cycle = rx_start + 255 * rx_period + 1;
    first_rotating = (apply_cycle - tx_start) / tx_period + 1;
    make_tone_reference(transmit, order3, fcw, first_rotating, n_rx);
  endtask

  // every output is checked against the taps read in its capture
  task automatic tone_run(input logic [31:0] ctrl, input logic [31:0] fcw, input int captures,
                          output logic [31:0] taps [4][8]);
    logic [31:0] want;
    logic [31:0] got;
    bit [31:0] data;
    bit nonzero;
    int mismatches;
    for (int n = 0; n < n_rx; n++)
      seen_out[n] = 'x;
    case_reset(n_rx);
    repeat (4) @(posedge hclk);
    if (fcw != 0)
      bus_write(REG_NCO_FCW, fcw, RESP_OKAY, $sformatf("case %s: NCO_FCW", case_name));
    bus_write(REG_CTRL, ctrl, RESP_OKAY, $sformatf("case %s: CTRL", case_name));
    ctrl_shadow = ctrl;
    if (rx_driven > 200)
      fail($sformatf("case %s: configuration written late, at sample %0d", case_name, rx_driven));

    mismatches = 0;
    for (int c = 0; c < captures; c++) begin
      while (rx_driven < 256 * c + 30)
        @(negedge hclk);
      nonzero = 1'b0;
      for (int i = 0; i < 32; i++) begin
        bus_read(REG_TAP + 12'(4 * i), data, RESP_OKAY, $sformatf("case %s: TAP", case_name));
        taps[i / 8][i % 8] = data;
        nonzero |= data != 0;
      end
      if (rx_driven >= 256 * c + 254)
        fail($sformatf("case %s: tap reads of capture %0d ran into the boundary", case_name, c));
      if (nonzero && 256 * c - 7 < SETTLED_REFERENCE)
        fail($sformatf("case %s: taps nonzero in capture %0d", case_name, c));

      if (c + 1 < captures)
        while (rx_driven < 256 * (c + 1) + 1)
          @(posedge clk);
      else begin
        while (rx_index < n_rx)
          @(posedge clk);
        drain_outputs();
      end

      for (int n = 256 * c; n < 256 * (c + 1); n++)
        for (int b = 0; b < 4; b++) begin
          want = tone_residual(case_rx[n][32 * b +: 32], taps[b], n);
          got = seen_out[n][32 * b +: 32];
          if (got !== want) begin
            mismatches++;
            fail($sformatf("case %s sample %0d branch %0d: expected (%0d, %0d), got (%0d, %0d)", case_name, n, b,
                           part_re(want), part_im(want), $signed(got[15:0]), $signed(got[31:16])));
          end
        end
    end
    note($sformatf("case %s: %0d samples checked on each branch, %0d mismatches", case_name, n_rx, mismatches));
  endtask

  // saturation case, then full-scale traffic in bypass, then two references that saturate the adaptation
  task automatic test_saturation();
    logic [31:0] taps [4][8];
    logic [31:0] want;
    initial_reset();
    run_case("saturation");
    bus_write(REG_CTRL, ctrl_shadow | 32'h1, RESP_OKAY, "BYPASS set after saturation");
    start_random(EXPECT_BYPASS, 1'b1, "bypass, full-scale traffic");
    wait_samples(300);
    stream_mode = STREAM_IDLE;
    drain_outputs();

    // constant reference (128, 0) against receive words of 12,000, a gain of about 94 that no tap can reach;
    // every entry of R is equal, so ties send every step to tap 0 of the branch, which saturates
    tone_setup("constant reference", 32'h0000_0800, 1'b0, 32'd0, 8);
    for (int n = 0; n < n_rx; n++)
      case_rx[n] = {pack_word(0, -12000), pack_word(0, 12000), pack_word(-12000, 0), pack_word(12000, 0)};
    tone_run(32'h0000_0402, 32'd0, 8, taps);
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 8; k++) begin
        want = '0;
        if (k == 0)
          case (b)
            0: want = pack_word(32767, 0);
            1: want = pack_word(-32768, 0);
            2: want = pack_word(0, 32767);
            default: want = pack_word(0, -32768);
          endcase
        if (taps[b][k] !== want)
          fail($sformatf("case %s: tap %0d of branch %0d reads 0x%08h, expected 0x%08h", case_name, k, b, taps[b][k],
                         want));
      end

    // a full-scale reference turning by 0.79 rad a sample saturates R in both directions at LAMBDA_M = 7, and its
    // frequency word reaches every sine table entry within 120 transmit samples
    run_case("turning");
  endtask

  // both range cases, then STATUS write-1-to-clear on the RANGE bit they leave set
  task automatic test_range();
    bit [31:0] ctrl;
    bit [31:0] status;
    bit [31:0] later;
    initial_reset();
    run_case_stable("range");
    run_case_stable("range_top");

    // adaptation and steering off, in bypass, so that only the solves already in flight can still land
    bus_read(REG_CTRL, ctrl, RESP_OKAY, "CTRL after range_top");
    bus_write(REG_CTRL, (ctrl & ~32'h0000000e) | 32'h1, RESP_OKAY, "CTRL adaptation off");
    start_random(EXPECT_BYPASS, 1'b0, "bypass after range_top");
    wait_samples(4 * 256 + 40);
    bus_read(REG_STATUS, status, RESP_OKAY, "STATUS after range_top");
    if (!status[0])
      fail($sformatf("STATUS 0x%08h after range_top: RANGE not set, so write-1-to-clear is not exercised", status));
    else begin
      bus_write(REG_STATUS, 32'h0, RESP_OKAY, "STATUS write of 0");
      wait_samples(300);
      bus_check(REG_STATUS, status, "STATUS after writing 0");
      bus_write(REG_STATUS, 32'hfffffffe, RESP_OKAY, "STATUS write of all but RANGE");
      wait_samples(300);
      bus_read(REG_STATUS, later, RESP_OKAY, "STATUS after clearing all but RANGE");
      if (later !== 32'h1)
        fail($sformatf("STATUS reads 0x%08h after writing 0xfffffffe, expected 0x00000001", later));
      bus_write(REG_STATUS, 32'h1, RESP_OKAY, "STATUS write of RANGE");
      wait_samples(300);
      bus_check(REG_STATUS, 32'h0, "STATUS after clearing RANGE");
    end
    stream_mode = STREAM_IDLE;
    drain_outputs();
  endtask

  // directed bus checks
  task automatic check_reset_values(input string what);
    bus_check(REG_ID, ID_VALUE, what);
    bus_check(REG_CTRL, 32'h00000401, what);
    bus_check(REG_DELAY, 32'h0, what);
    bus_check(REG_NCO_FCW, 32'h0, what);
    bus_check(REG_NCO_GAIN, 32'h8, what);
    bus_check(REG_STEER_MIN, 32'h00001000, what);
    bus_check(REG_STEER_RATIO, 32'h10, what);
    bus_check(REG_STATUS, 32'h0, what);
    bus_check(REG_UPDATE, 32'h0, what);
    for (int i = 0; i < 32; i++)
      bus_check(REG_TAP + 12'(4 * i), 32'h0, $sformatf("%s, tap %0d of branch %0d", what, i % 8, i / 8));
  endtask

  task automatic check_readback(input bit [11:0] addr, input bit [31:0] data, input bit [31:0] mask,
                                input string name);
    bus_write(addr, data, RESP_OKAY, name);
    bus_check(addr, data & mask, $sformatf("%s read-back of 0x%08h", name, data));
  endtask

  task automatic wait_capture_offset(input int offset);
    while (rx_driven % 256 != offset)
      @(posedge clk);
  endtask

  task automatic check_result(input int index, input resp_t want, input bit [31:0] data, input string what);
    if (!resp_ok(xq[index], want))
      fail($sformatf("%s: got %s", what, resp_name(xq[index])));
    else if (want == RESP_OKAY && is_transfer(xq[index]) && !xq[index].write && xq[index].rdata !== data)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, xq[index].rdata, data));
  endtask

  bit [31:0] read_data = '0;

  task automatic test_ahb();
    bit [11:0] unmapped [$];
    bit [11:0] read_only [$];
    initial_reset();
    core_start();
    check_reset_values("reset value");

    // hsize other than word
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        bus_write(REG_NCO_GAIN, 32'h15, RESP_ERROR, "hsize", 3'(size));
        bus_write(REG_CTRL, 32'h2, RESP_ERROR, "hsize", 3'(size));
        bus_read(REG_ID, read_data, RESP_ERROR, "hsize", 3'(size));
      end
    bus_check(REG_NCO_GAIN, 32'h8, "NCO_GAIN after writes of the wrong size");
    bus_check(REG_CTRL, 32'h401, "CTRL after writes of the wrong size");

    // misaligned
    for (int offset = 1; offset < 4; offset++) begin
      bus_write(REG_NCO_GAIN + 12'(offset), 32'h15, RESP_ERROR, "misaligned");
      bus_write(REG_CTRL + 12'(offset), 32'h2, RESP_ERROR, "misaligned");
      bus_read(REG_ID + 12'(offset), read_data, RESP_ERROR, "misaligned");
      bus_write(REG_NCO_GAIN + 12'(offset), 32'h15, RESP_ERROR, "misaligned byte", 3'd0);
    end
    bus_check(REG_NCO_GAIN, 32'h8, "NCO_GAIN after misaligned writes");
    bus_check(REG_CTRL, 32'h401, "CTRL after misaligned writes");

    // unmapped, including aliases of mapped offsets in the upper address bits
    unmapped = '{12'h024, 12'h028, 12'h02c, 12'h030, 12'h040, 12'h080, 12'h0fc, 12'h180, 12'h184, 12'h1fc, 12'h200,
                 12'h400, 12'h800, 12'hffc, 12'h804, 12'h810, 12'h814, 12'h818, 12'h904, 12'h210, 12'h110 + 12'h400};
    foreach (unmapped[k]) begin
      bus_write(unmapped[k], 32'hffffffff, RESP_ERROR, "unmapped");
      bus_read(unmapped[k], read_data, RESP_ERROR, "unmapped");
    end
    for (int k = 0; k < 16; k++) begin
      bit [11:0] addr;
      addr = 12'({$urandom_range(9, 63), 6'h0}) | 12'(4 * $urandom_range(0, 15));
      bus_write(addr, 32'($urandom), RESP_ERROR, "unmapped");
    end
    check_reset_values("after unmapped writes");

    // read-only
    read_only = '{REG_ID, REG_UPDATE, REG_TAP, REG_TAP + 12'h4, REG_TAP + 12'h3c, REG_TAP + 12'h40, REG_TAP + 12'h7c};
    foreach (read_only[k])
      bus_write(read_only[k], 32'h5a5a5a5a, RESP_ERROR, "read-only");
    bus_check(REG_ID, ID_VALUE, "ID after write");
    bus_check(REG_UPDATE, 32'h0, "UPDATE after write");
    bus_check(REG_TAP, 32'h0, "TAP after write");
    bus_check(REG_TAP + 12'h7c, 32'h0, "TAP after write");

    // read-back
    check_readback(REG_CTRL, 32'hffffffff, CTRL_MASK, "CTRL");
    check_readback(REG_CTRL, 32'h00000000, CTRL_MASK, "CTRL");
    check_readback(REG_CTRL, 32'h80000512, CTRL_MASK, "CTRL with CLEAR");
    check_readback(REG_CTRL, 32'h0000060a, CTRL_MASK, "CTRL");
    check_readback(REG_CTRL, 32'h00000401, CTRL_MASK, "CTRL");
    check_readback(REG_NCO_GAIN, 32'hffffffff, 32'h1f, "NCO_GAIN");
    check_readback(REG_NCO_GAIN, 32'h00000000, 32'h1f, "NCO_GAIN");
    check_readback(REG_NCO_GAIN, 32'h0000000a, 32'h1f, "NCO_GAIN");
    check_readback(REG_STEER_RATIO, 32'hffffffff, 32'h1f, "STEER_RATIO");
    check_readback(REG_STEER_RATIO, 32'h00000000, 32'h1f, "STEER_RATIO");
    check_readback(REG_STEER_RATIO, 32'h00000015, 32'h1f, "STEER_RATIO");
    check_readback(REG_STEER_MIN, 32'hffffffff, 32'hffffffff, "STEER_MIN");
    check_readback(REG_STEER_MIN, 32'h00000000, 32'hffffffff, "STEER_MIN");
    check_readback(REG_STEER_MIN, 32'ha5a55a5a, 32'hffffffff, "STEER_MIN");
    check_readback(REG_STATUS, 32'hffffffff, 32'h0, "STATUS");
    bus_check(REG_STATUS, 32'h0, "STATUS after writing ones");

    // DELAY and NCO_FCW read the values in effect, which change only at a boundary
    start_random(EXPECT_BYPASS, 1'b0, "bypass traffic, zero taps");
    wait_capture_offset(40);
    bus_write(REG_DELAY, 32'hffffffff, RESP_OKAY, "DELAY");
    bus_write(REG_NCO_FCW, 32'h12345678, RESP_OKAY, "NCO_FCW");
    bus_check(REG_DELAY, 32'h0, "DELAY before the boundary");
    bus_check(REG_NCO_FCW, 32'h0, "NCO_FCW before the boundary");
    wait_capture_offset(40);
    bus_check(REG_DELAY, 32'h3ff, "DELAY after the boundary");
    bus_check(REG_NCO_FCW, 32'h12345678, "NCO_FCW after the boundary");
    bus_write(REG_DELAY, 32'h00000155, RESP_OKAY, "DELAY");
    bus_write(REG_NCO_FCW, 32'hfedcba98, RESP_OKAY, "NCO_FCW");
    bus_check(REG_DELAY, 32'h3ff, "DELAY before the boundary");
    bus_check(REG_NCO_FCW, 32'h12345678, "NCO_FCW before the boundary");
    wait_capture_offset(40);
    bus_check(REG_DELAY, 32'h155, "DELAY after the boundary");
    bus_check(REG_NCO_FCW, 32'hfedcba98, "NCO_FCW after the boundary");

    // back-to-back, with errors and idle cycles in the pipeline
    xq.delete();
    xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h3));
    xq.push_back(make_xfer(1'b0, REG_NCO_GAIN, 32'h0));
    xq.push_back(make_xfer(1'b1, REG_STEER_RATIO, 32'h11));
    xq.push_back(make_xfer(1'b0, REG_STEER_RATIO, 32'h0));
    xq.push_back(make_xfer(1'b0, REG_ID, 32'h0));
    xq.push_back(make_xfer(1'b1, REG_STEER_MIN, 32'h87654321));
    xq.push_back(make_xfer(1'b0, REG_STEER_MIN, 32'h0));
    xq.push_back(make_xfer(1'b1, REG_ID, 32'h1));
    xq.push_back(make_xfer(1'b0, REG_NCO_GAIN, 32'h0));
    xq.push_back(make_xfer(1'b0, 12'h300, 32'h0));
    xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h1c, 3'd1));
    xq.push_back(make_xfer(1'b0, REG_NCO_GAIN, 32'h0));
    xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h1c, 3'd2, 2'b00));
    xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h1d, 3'd2, 2'b01));
    xq.push_back(make_xfer(1'b0, REG_STEER_RATIO, 32'h0, 3'd2, 2'b11));
    xq.push_back(make_xfer(1'b1, REG_STEER_RATIO, 32'h07, 3'd2, 2'b11));
    xq.push_back(make_xfer(1'b0, REG_STEER_RATIO, 32'h0));
    xq.push_back(make_xfer(1'b0, REG_NCO_GAIN, 32'h0));
    @(negedge hclk);
    bus_go(1'b1);
    check_result(0, RESP_OKAY, 0, "back-to-back write of NCO_GAIN");
    check_result(1, RESP_OKAY, 32'h3, "back-to-back read of NCO_GAIN after its write");
    check_result(2, RESP_OKAY, 0, "back-to-back write of STEER_RATIO");
    check_result(3, RESP_OKAY, 32'h11, "back-to-back read of STEER_RATIO after its write");
    check_result(4, RESP_OKAY, ID_VALUE, "back-to-back read of ID");
    check_result(5, RESP_OKAY, 0, "back-to-back write of STEER_MIN");
    check_result(6, RESP_OKAY, 32'h87654321, "back-to-back read of STEER_MIN after its write");
    check_result(7, RESP_ERROR, 0, "back-to-back write of ID");
    check_result(8, RESP_OKAY, 32'h3, "back-to-back read after an ERROR");
    check_result(9, RESP_ERROR, 0, "back-to-back read of an unmapped address");
    check_result(10, RESP_ERROR, 0, "back-to-back halfword write");
    check_result(11, RESP_OKAY, 32'h3, "back-to-back read after a halfword write");
    check_result(12, RESP_OKAY, 0, "IDLE between transfers");
    check_result(13, RESP_OKAY, 0, "BUSY between transfers");
    check_result(14, RESP_OKAY, 32'h11, "SEQ read of STEER_RATIO");
    check_result(15, RESP_OKAY, 0, "SEQ write of STEER_RATIO");
    check_result(16, RESP_OKAY, 32'h07, "read after a SEQ write");
    check_result(17, RESP_OKAY, 32'h3, "NCO_GAIN after IDLE and BUSY writes");

    // IDLE, BUSY and unselected transfers on their own
    xq.delete();
    xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h1e, 3'd2, 2'b00));
    xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h1e, 3'd2, 2'b01));
    xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h1e, 3'd2, 2'b10, 1'b0));
    xq.push_back(make_xfer(1'b0, REG_NCO_GAIN, 32'h0, 3'd2, 2'b10, 1'b0));
    @(negedge hclk);
    bus_go(1'b0);
    bus_check(REG_NCO_GAIN, 32'h3, "NCO_GAIN after IDLE, BUSY and unselected writes");

    // address phase while another slave holds hready low
    @(negedge hclk);
    hready_block = 1'b1;
    xq.delete();
    xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h1d));
    present(0);
    repeat (2) @(negedge hclk);
    hwdata = 32'h1d;
    present(-1);
    hready_block = 1'b0;
    repeat (3) @(negedge hclk);
    bus_check(REG_NCO_GAIN, 32'h3, "NCO_GAIN after an address phase with hready low");

    note($sformatf("longest OKAY transfer: %0d wait states", ahb_max_waits));
    stream_mode = STREAM_IDLE;
    drain_outputs();
  endtask

  // fabric reset between case operations; the write must be taken in the first cycle after release
  task automatic fabric_reset_check(input int edges);
    bit [31:0] original;
    bit [31:0] probe;
    bus_read(REG_STEER_MIN, original, RESP_OKAY, "STEER_MIN before the fabric reset");
    probe = original ^ 32'h5a5aa5a5;
    @(negedge hclk);
    hresetn = 1'b0;
    for (int k = 1; k < edges; k++) begin
      @(negedge hclk);
      if (k == 1) begin
        xq.delete();
        xq.push_back(make_xfer(1'b1, REG_STEER_MIN, ~original));
        present(0);
      end else begin
        hwdata = ~original;
        present(-1);
      end
    end
    @(negedge hclk);
    hresetn = 1'b1;
    xq.delete();
    xq.push_back(make_xfer(1'b1, REG_STEER_MIN, probe));
    xq.push_back(make_xfer(1'b0, REG_STEER_MIN, 32'h0));
    bus_go(1'b1);
    check_result(0, RESP_OKAY, 0, $sformatf("write in the first cycle after a %0d-cycle fabric reset", edges));
    check_result(1, RESP_OKAY, probe, $sformatf("read-back in the next cycle after a %0d-cycle fabric reset", edges));
    bus_write(REG_STEER_MIN, original, RESP_OKAY, "STEER_MIN restored");
    bus_check(REG_STEER_MIN, original, "STEER_MIN restored");
    note($sformatf("fabric reset of %0d cycles at sample %0d", edges, rx_driven));
  endtask

  // a fabric reset from the falling edge after the first data-phase edge, where the request is launched at the
  // earliest, reaches the core end before the request can have passed the three clk stages, so that write is lost
  localparam int FABRIC_CUT_CYCLES = 10;
  localparam int FABRIC_CUT_LOST = 2;

  task automatic fabric_cut_checks();
    bit [31:0] original;
    bit [31:0] expected;
    bit [31:0] cut_value;
    bit [31:0] next_value;
    bit must_lose;
    string what;
    bus_read(REG_STEER_MIN, original, RESP_OKAY, "STEER_MIN before the cut writes");
    expected = original;
    if (hclk_period / 2.0 >= 3.0 * clk_period)
      note("clk period too long for the lost-write check of a cut transfer, only the clean access is checked");
    for (int cut = 0; cut < FABRIC_CUT_CYCLES; cut++) begin
      cut_value = expected ^ (32'h00010001 << cut);
      next_value = expected ^ (32'h01000100 << (cut % 8));
      must_lose = cut <= FABRIC_CUT_LOST && hclk_period / 2.0 < 3.0 * clk_period;
      what = $sformatf("fabric reset at falling edge %0d of a write", cut);

      xq.delete();
      xq.push_back(make_xfer(1'b1, REG_STEER_MIN, cut_value));
      @(negedge hclk);
      ahb_lenient = 1'b1;
      fork
        bus_go(1'b0);
        begin
          repeat (cut) @(negedge hclk);
          hresetn = 1'b0;
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      ahb_lenient = 1'b0;

      // read, write and read back from the first cycle after the release
      xq.delete();
      xq.push_back(make_xfer(1'b0, REG_STEER_MIN, 32'h0));
      xq.push_back(make_xfer(1'b1, REG_STEER_MIN, next_value));
      xq.push_back(make_xfer(1'b0, REG_STEER_MIN, 32'h0));
      bus_go(1'b1);
      if (!resp_ok(xq[0], RESP_OKAY))
        fail($sformatf("%s: first read after the release got %s", what, resp_name(xq[0])));
      else if (must_lose && xq[0].rdata !== expected)
        fail($sformatf("%s: STEER_MIN reads 0x%08h, so the cut write of 0x%08h landed", what, xq[0].rdata, cut_value));
      else if (xq[0].rdata !== expected && xq[0].rdata !== cut_value)
        fail($sformatf("%s: STEER_MIN reads 0x%08h, neither 0x%08h nor the cut write 0x%08h", what, xq[0].rdata,
                       expected, cut_value));
      check_result(1, RESP_OKAY, 0, $sformatf("%s, then a write", what));
      check_result(2, RESP_OKAY, next_value, $sformatf("%s, then a write and read-back", what));
      expected = next_value;
    end

    bus_write(REG_STEER_MIN, original, RESP_OKAY, "STEER_MIN restored after the cut writes");
    bus_check(REG_STEER_MIN, original, "STEER_MIN restored after the cut writes");
    note($sformatf("%0d cut writes done at sample %0d", FABRIC_CUT_CYCLES, rx_driven));
  endtask

  task automatic test_reset_fabric();
    bit ok;
    string name;
    initial_reset();
    name = file_exists({case_root, "/order3/params.hex"}) ? "order3" : "workload";
    load_case(name, ok);
    if (!ok)
      return;
    if (n_rx < 5 * 256) begin
      fail($sformatf("case %s is too short for the fabric resets", name));
      return;
    end
    action_at.push_back(2 * 256 + 60);
    action_code.push_back(ACTION_FABRIC_SHORT);
    action_at.push_back(3 * 256 + 30);
    action_code.push_back(ACTION_FABRIC_CUT);
    action_at.push_back(4 * 256 + 60);
    action_code.push_back(ACTION_FABRIC_LONG);
    case_reset(n_rx);
    case_body(n_rx);
  endtask

  // core reset in mid-traffic, with the bus probed in its first cycle afterwards
  task automatic test_reset_core();
    bit ok;
    bit [31:0] data;
    int nonzero;
    int stop;
    string name;
    realtime reset_time;
    initial_reset();
    load_case("workload", ok);
    if (!ok)
      return;
    stop = case_has_figures && case_figures[1] + 200 < n_rx ? case_figures[1] + 200 : n_rx / 2;
    case_reset(n_rx);
    ops_done = 1'b0;
    ops_stop = stop;
    ->ops_kick;
    while (rx_index < stop)
      @(posedge clk);
    while (!ops_done)
      @(posedge clk);
    bus_read(REG_UPDATE, data, RESP_OKAY, "UPDATE before the core reset");
    if (data[31:16] == 0)
      fail("taps never changed before the core reset, so the reset is not tested on live state");
    nonzero = 0;
    for (int i = 0; i < 32; i++) begin
      bus_read(REG_TAP + 12'(4 * i), data, RESP_OKAY, "TAP before the core reset");
      if (data != 0)
        nonzero++;
    end
    bus_read(REG_DELAY, data, RESP_OKAY, "DELAY before the core reset");
    note($sformatf("before the core reset: %0d taps nonzero, D = %0d, at sample %0d", nonzero, data, rx_index));
    if (nonzero == 0)
      fail("all taps zero before the core reset");

    // minimum length, released just after a falling hclk edge; the access is sampled at the next rising edge
    @(posedge hclk);
    #(hclk_period / 2.0 + 0.2 - 2.0 * clk_period);
    core_assert(1'b1);
    #(2.0 * clk_period);
    core_release();
    xq.delete();
    xq.push_back(make_xfer(1'b0, REG_CTRL, 32'h0));
    bus_go(1'b0);
    if (xq[0].done && !xq[0].error && xq[0].rdata !== 32'h401)
      fail($sformatf("CTRL reads 0x%08h in the first cycle after the core reset", xq[0].rdata));
    note($sformatf("access in the first cycle after the core reset: %s", resp_name(xq[0])));
    start_random(EXPECT_BYPASS, 1'b1, "bypass after the core reset");
    repeat (4) @(posedge hclk);
    check_reset_values("after the core reset");
    wait_samples(100);

    // transfers while the core is held in reset
    core_assert(1'b1);
    repeat (3) @(posedge hclk);
    bus_write(REG_NCO_GAIN, 32'h1b, RESP_ERROR, "write during the core reset");
    bus_read(REG_ID, data, RESP_ERROR, "read during the core reset");
    core_release();
    resume_bypass();
    repeat (4) @(posedge hclk);
    bus_check(REG_NCO_GAIN, 32'h8, "NCO_GAIN after a write during the core reset");

    // core reset at every cycle of a transfer
    for (int j = 0; j < 10; j++) begin
      xq.delete();
      xq.push_back(make_xfer(1'b1, REG_STEER_RATIO, 32'h1f));
      @(negedge hclk);
      fork
        bus_go(1'b0);
        begin
          #(1.0 + hclk_period * j);
          reset_time = $realtime;
          core_pulse(2.0 * clk_period, 1'b1);
        end
      join
      if (xq[0].done && !xq[0].error && reset_time < xq[0].launch_time)
        fail($sformatf("transfer completed OKAY although the core reset started %0d cycles into it", j));
      note($sformatf("core reset in cycle %0d of a write: %s", j, resp_name(xq[0])));
      resume_bypass();
      repeat (4) @(posedge hclk);
      bus_check(REG_ID, ID_VALUE, $sformatf("clean access after a core reset in cycle %0d of a transfer", j));
      bus_check(REG_STEER_RATIO, 32'h10, $sformatf("STEER_RATIO after a core reset in cycle %0d of its write", j));
    end

    // run a case from a minimum-length reset taken in mid-traffic
    pick_short_case(name, ok);
    if (!ok)
      return;
    load_case(name, ok);
    if (!ok)
      return;
    wait_samples(10);
    core_assert(1'b1);
    #(2.0 * clk_period);
    arm_case_stream(n_rx);
    core_release();
    case_body(n_rx);
  endtask

  // random start, then both resets at minimum length together
  task automatic random_register_write();
    case ($urandom_range(0, 6))
      0: bus_write(REG_CTRL, 32'($urandom) & CTRL_MASK | 32'h2, RESP_OKAY, "random CTRL");
      1: bus_write(REG_DELAY, 32'($urandom_range(0, 1023)), RESP_OKAY, "random DELAY");
      2: bus_write(REG_NCO_FCW, 32'($urandom), RESP_OKAY, "random NCO_FCW");
      3: bus_write(REG_NCO_GAIN, 32'($urandom), RESP_OKAY, "random NCO_GAIN");
      4: bus_write(REG_STEER_MIN, 32'($urandom), RESP_OKAY, "random STEER_MIN");
      5: bus_write(REG_STEER_RATIO, 32'($urandom), RESP_OKAY, "random STEER_RATIO");
      default: bus_write(REG_STATUS, 32'($urandom), RESP_OKAY, "random STATUS");
    endcase
  endtask

  task automatic both_resets_into_case(input realtime core_offset);
    fork
      fabric_pulse(1);
      begin
        @(negedge hclk);
        #(core_offset);
        core_assert(1'b1);
        #(2.0 * clk_period);
        arm_case_stream(stop_sample);
        core_release();
      end
    join
  endtask

  task automatic test_reset_both();
    bit ok;
    string name;
    initial_reset();
    core_start();
    start_random(EXPECT_TIMING, 1'b0, "random start");
    bus_write(REG_CTRL, 32'h0000041e, RESP_OKAY, "CTRL adaptation and steering on");
    for (int k = $urandom_range(6, 12); k > 0; k--) begin
      wait_samples($urandom_range(10, 80));
      random_register_write();
    end
    wait_samples($urandom_range(0, 300));

    pick_short_case(name, ok);
    if (!ok)
      return;
    load_case(name, ok);
    if (!ok)
      return;
    stop_sample = n_rx;
    both_resets_into_case($urandom_range(0, 3900) / 1000.0);
    repeat (4) @(posedge hclk);
    bus_check(REG_ID, ID_VALUE, "clean access after both resets");
    case_body(n_rx);

    // both resets in each cycle of a transfer, each followed by the case
    for (int j = 0; j < 10; j++) begin
      start_random(EXPECT_TIMING, 1'b0, "random traffic");
      wait_samples(20);
      xq.delete();
      xq.push_back(make_xfer(1'b1, REG_NCO_GAIN, 32'h11));
      @(negedge hclk);
      ahb_lenient = 1'b1;
      fork
        bus_go(1'b0);
        begin
          repeat (j) @(negedge hclk);
          hresetn = 1'b0;
          #(0.3);
          core_assert(1'b1);
          #(2.0 * clk_period);
          arm_case_stream(n_rx);
          core_release();
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      ahb_lenient = 1'b0;
      note($sformatf("both resets in cycle %0d of a write: %s", j, resp_name(xq[0])));
      repeat (4) @(posedge hclk);
      bus_check(REG_ID, ID_VALUE, $sformatf("clean access after both resets in cycle %0d of a transfer", j));
      bus_check(REG_NCO_GAIN, 32'h8, $sformatf("NCO_GAIN after both resets in cycle %0d of its write", j));
      case_body(n_rx);
    end

    // the same case with the reset synchronizers bypassed; the minimum lengths rely on the synchronizers, so this
    // reset is held over several edges of both clocks
    start_random(EXPECT_TIMING, 1'b0, "random traffic");
    wait_samples(20);
    test_mode = 1'b1;
    core_assert(1'b1);
    #(4.0 * hclk_period);
    arm_case_stream(n_rx);
    core_release();
    repeat (4) @(posedge hclk);
    bus_check(REG_ID, ID_VALUE, "clean access in test mode");
    case_body(n_rx);
    test_mode = 1'b0;
  endtask

  task automatic test_review();
    initial_reset();
    for (int o = 0; o < 12; o++) begin
      run_case($sformatf("offset_%0d_d4", o));
      run_case($sformatf("offset_%0d_d100", o));
    end
    run_case("cold_start");
    run_case("midwrite");
    run_case("uneven");
  endtask

  // a clear at boundary c discards the solves that would apply at c, c + 1 and c + 2
  task automatic check_clear(input bit [31:0] ctrl_write, input string reason);
    bit [31:0] earlier;
    bit [31:0] start;
    bit [31:0] later;
    wait_capture_offset(40);
    bus_read(REG_UPDATE, earlier, RESP_OKAY, "UPDATE before a clear");
    wait_samples(256);
    bus_read(REG_UPDATE, start, RESP_OKAY, "UPDATE before a clear");
    bus_write(REG_CTRL, ctrl_write, RESP_OKAY, reason);
    for (int k = 0; k < 3; k++) begin
      wait_samples(256);
      bus_read(REG_UPDATE, later, RESP_OKAY, "UPDATE after a clear");
      if (later[31:16] != start[31:16] && start[31:16] != earlier[31:16])
        fail($sformatf("%s: UPDATE counts %0d at boundary %0d after the clear, was %0d", reason, later[31:16], k,
                       start[31:16]));
    end
    wait_samples(256);
    bus_read(REG_UPDATE, later, RESP_OKAY, "UPDATE three boundaries after a clear");
    note($sformatf("%s: UPDATE counts %0d, %0d, then %0d three boundaries after the clear", reason, earlier[31:16],
                   start[31:16], later[31:16]));
    if (start[31:16] == earlier[31:16])
      fail($sformatf("%s: no tap updates before the clear, so the clear is not tested", reason));
  endtask

  task automatic test_converge();
    bit [31:0] ctrl;
    initial_reset();
    run_case("converge");

    // clears from CTRL while the taps keep adapting to random traffic, in bypass
    bus_read(REG_CTRL, ctrl, RESP_OKAY, "CTRL after converge");
    ctrl = ctrl | 32'h3;
    bus_write(REG_CTRL, ctrl, RESP_OKAY, "CTRL bypass with adaptation");
    start_random(EXPECT_BYPASS, 1'b0, "bypass traffic with adaptation");
    wait_samples(3 * 256);
    check_clear(ctrl | 32'h80000000, "CLEAR");
    ctrl[10:8] = ctrl[10:8] == 3'd3 ? 3'd5 : 3'd3;
    check_clear(ctrl, "LAMBDA_M change");
    ctrl[4] = !ctrl[4];
    check_clear(ctrl, "ORDER change");
    stream_mode = STREAM_IDLE;
    drain_outputs();
  endtask

