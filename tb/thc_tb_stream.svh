  // case files
  localparam int MAX_TX = 8192;
  localparam int MAX_RX = 16384;
  localparam int MAX_OPS = 8192;
  localparam logic [127:0] SENTINEL = {4{32'hdeadbeef}};

  logic [31:0] case_params [0:15];
  logic [31:0] case_tx [0:MAX_TX-1];
  logic [127:0] case_rx [0:MAX_RX-1];
  logic [127:0] case_out [0:MAX_RX-1];
  logic [127:0] case_ops [0:MAX_OPS-1];
  logic [31:0] case_figures [0:7];
  string case_name = "";
  int n_tx = 0;
  int n_rx = 0;
  int tx_start = 0;
  int tx_period = 24;
  int rx_start = 0;
  int rx_period = 12;
  int n_ops = 0;
  int check_from = 0;
  bit case_has_figures = 1'b0;
  string case_names_needed [3] = '{"tx.hex", "rx.hex", "out.hex"};
  logic [31:0] ctrl_shadow = 32'h401;

  // stream state
  typedef enum int {STREAM_IDLE, STREAM_CASE, STREAM_RANDOM} stream_mode_t;
  typedef enum int {EXPECT_NONE, EXPECT_TIMING, EXPECT_BYPASS} random_expect_t;
  typedef enum int {KIND_EXACT, KIND_EITHER, KIND_TIMING} expect_kind_t;

  typedef struct {
    int cycle;
    int index;
    logic [31:0] want;
    logic [31:0] alt;
    expect_kind_t kind;
  } expect_t;

  stream_mode_t stream_mode = STREAM_IDLE;
  random_expect_t random_expect = EXPECT_NONE;
  bit random_full_scale = 1'b0;
  string stream_label = "none";
  int posedge_count = 0;
  int cycle0 = 0;
  bit cycle0_armed = 1'b0;
  bit cycle0_valid = 1'b0;
  int tx_index = 0;
  int rx_index = 0;
  int stop_sample = 0;
  int rx_driven = 0;
  int random_next_tx = 0;
  int random_next_rx = 0;
  bit schedule_missed = 1'b0;
  bit bypass_switching = 1'b0;
  bit bypass_settle = 1'b0;
  int tolerate_until = 0;
  int last_tx_edge = -1000;
  int last_rx_edge = -1000;

  expect_t expect_q [4][$];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_params(input string name, output bit ok);
    string path;
    path = {case_root, "/", name, "/params.hex"};
    ok = 1'b0;
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s not found", name, path));
      return;
    end
    for (int k = 0; k < 16; k++)
      case_params[k] = SENTINEL[31:0];
    $readmemh(path, case_params);
    for (int k = 0; k < 9; k++)
      if (case_params[k] === SENTINEL[31:0]) begin
        fail($sformatf("case %s: params.hex has fewer than 9 words", name));
        return;
      end
    ok = 1'b1;
  endtask

  task automatic load_case(input string name, output bit ok);
    string dir;
    bit found;
    dir = {case_root, "/", name};
    ok = 1'b0;
    if (stream_mode == STREAM_CASE)
      stream_mode = STREAM_IDLE;
    read_params(name, found);
    if (!found)
      return;

    n_tx = case_params[0];
    n_rx = case_params[1];
    tx_start = case_params[2];
    tx_period = case_params[3];
    rx_start = case_params[4];
    rx_period = case_params[5];
    n_ops = case_params[6];
    check_from = case_params[7];
    if (n_tx < 1 || n_tx >= MAX_TX || n_rx < 1 || n_rx >= MAX_RX || n_ops < 0 || n_ops >= MAX_OPS) begin
      fail($sformatf("case %s: sizes out of the bench's range (n_tx %0d, n_rx %0d, n_ops %0d)", name, n_tx, n_rx, n_ops));
      return;
    end
    if (tx_period < 24 || rx_period < 12 || tx_start < 32 || rx_start < 1) begin
      fail($sformatf("case %s: stream timing breaks the interface rules (tx %0d/%0d, rx %0d/%0d)", name, tx_start,
                     tx_period, rx_start, rx_period));
      return;
    end

    // a short file would leave the previous case's words behind, so mark both ends
    case_tx[n_tx - 1] = SENTINEL[31:0];
    case_tx[n_tx] = SENTINEL[31:0];
    case_rx[n_rx - 1] = SENTINEL;
    case_rx[n_rx] = SENTINEL;
    case_out[n_rx - 1] = SENTINEL;
    case_out[n_rx] = SENTINEL;
    foreach (case_figures[k])
      case_figures[k] = SENTINEL[31:0];
    foreach (case_names_needed[k])
      if (!file_exists({dir, "/", case_names_needed[k]})) begin
        fail($sformatf("case %s: %s missing", name, case_names_needed[k]));
        return;
      end
    $readmemh({dir, "/tx.hex"}, case_tx);
    $readmemh({dir, "/rx.hex"}, case_rx);
    $readmemh({dir, "/out.hex"}, case_out);
    if (n_ops > 0) begin
      case_ops[n_ops - 1] = SENTINEL;
      case_ops[n_ops] = SENTINEL;
      if (!file_exists({dir, "/ops.hex"})) begin
        fail($sformatf("case %s: ops.hex missing", name));
        return;
      end
      $readmemh({dir, "/ops.hex"}, case_ops);
      if (case_ops[n_ops - 1] === SENTINEL || case_ops[n_ops] !== SENTINEL) begin
        fail($sformatf("case %s: ops.hex does not hold %0d words", name, n_ops));
        return;
      end
    end
    if (case_tx[n_tx - 1] === SENTINEL[31:0] || case_tx[n_tx] !== SENTINEL[31:0]) begin
      fail($sformatf("case %s: tx.hex does not hold %0d words", name, n_tx));
      return;
    end
    if (case_rx[n_rx - 1] === SENTINEL || case_rx[n_rx] !== SENTINEL ||
        case_out[n_rx - 1] === SENTINEL || case_out[n_rx] !== SENTINEL) begin
      fail($sformatf("case %s: rx.hex or out.hex does not hold %0d words", name, n_rx));
      return;
    end
    case_has_figures = file_exists({dir, "/figures.hex"});
    if (case_has_figures)
      $readmemh({dir, "/figures.hex"}, case_figures);

    case_name = name;
    note($sformatf("case %s: %0d tx from cycle %0d every %0d, %0d rx from cycle %0d every %0d, %0d ops, checked from %0d",
                   name, n_tx, tx_start, tx_period, n_rx, rx_start, rx_period, n_ops, check_from));
    ok = 1'b1;
  endtask

  // cycle 0 of a case is the first rising edge with rst_n high after it was armed
  always @(posedge clk) begin
    posedge_count++;
    if (cycle0_armed && rst_n === 1'b1) begin
      cycle0 = posedge_count;
      cycle0_armed = 1'b0;
      cycle0_valid = 1'b1;
    end
  end

  function automatic logic [15:0] random_word(input bit full_scale);
    if (!full_scale)
      return 16'($urandom);
    case ($urandom_range(0, 5))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic push_expect(input int index, input int edge_number, input logic [127:0] want, input logic [127:0] alt,
                             input expect_kind_t kind);
    expect_t item;
    for (int b = 0; b < 4; b++) begin
      item.cycle = edge_number;
      item.index = index;
      item.want = want[32 * b +: 32];
      item.alt = alt[32 * b +: 32];
      item.kind = kind;
      expect_q[b].push_back(item);
    end
  endtask

  // inputs change on the falling edge, half a period clear of the sampling edge; data between strobes is junk
  always @(negedge clk) begin
    int next_edge;
    int cycle;
    logic [127:0] word;
    next_edge = posedge_count + 1;
    tx_valid = 1'b0;
    rx_in_valid = 1'b0;
    tx_i = 16'($urandom);
    tx_q = 16'($urandom);
    for (int b = 0; b < 4; b++) begin
      rx_in_i[b] = 16'($urandom);
      rx_in_q[b] = 16'($urandom);
    end

    if (stream_mode == STREAM_CASE && cycle0_valid) begin
      cycle = next_edge - cycle0;
      if ((tx_index < n_tx && cycle > tx_start + tx_index * tx_period) ||
          (rx_index < stop_sample && cycle > rx_start + rx_index * rx_period))
        if (!schedule_missed) begin
          schedule_missed = 1'b1;
          fail($sformatf("case %s: stream started after its first strobe", case_name));
        end
      if (tx_index < n_tx && cycle == tx_start + tx_index * tx_period) begin
        {tx_q, tx_i} = case_tx[tx_index];
        tx_valid = 1'b1;
        last_tx_edge = next_edge;
        tx_index++;
      end
      if (rx_index < stop_sample && cycle == rx_start + rx_index * rx_period) begin
        word = case_rx[rx_index];
        for (int b = 0; b < 4; b++)
          {rx_in_q[b], rx_in_i[b]} = word[32 * b +: 32];
        rx_in_valid = 1'b1;
        last_rx_edge = next_edge;
        if (rx_index < check_from)
          push_expect(rx_index, next_edge, case_out[rx_index], word, KIND_TIMING);
        else if (bypass_switching || bypass_settle)
          push_expect(rx_index, next_edge, case_out[rx_index], word, KIND_EITHER);
        else
          push_expect(rx_index, next_edge, case_out[rx_index], word, KIND_EXACT);
        if (!bypass_switching)
          bypass_settle = 1'b0;
        rx_index++;
        rx_driven = rx_index;
        heartbeat++;
      end
    end else if (stream_mode == STREAM_RANDOM) begin
      if (next_edge >= random_next_tx) begin
        tx_i = random_word(random_full_scale);
        tx_q = random_word(random_full_scale);
        tx_valid = 1'b1;
        last_tx_edge = next_edge;
        random_next_tx = next_edge + 24;
      end
      if (next_edge >= random_next_rx) begin
        for (int b = 0; b < 4; b++) begin
          rx_in_i[b] = random_word(random_full_scale);
          rx_in_q[b] = random_word(random_full_scale);
          word[32 * b +: 32] = {rx_in_q[b], rx_in_i[b]};
        end
        rx_in_valid = 1'b1;
        last_rx_edge = next_edge;
        if (random_expect == EXPECT_BYPASS)
          push_expect(rx_driven, next_edge, word, word, KIND_EXACT);
        else if (random_expect == EXPECT_TIMING)
          push_expect(rx_driven, next_edge, word, word, KIND_TIMING);
        else
          tolerate_until = next_edge + 8;
        random_next_rx = next_edge + 12;
        rx_driven++;
        heartbeat++;
      end
    end
  end

  // the first random strobes keep their distance from the last ones driven, whatever the mode was
  function automatic void schedule_random();
    random_next_rx = posedge_count + 2;
    if (random_next_rx < last_rx_edge + 12)
      random_next_rx = last_rx_edge + 12;
    random_next_tx = random_next_rx + 6;
    while (random_next_tx < last_tx_edge + 24)
      random_next_tx += 24;
  endfunction

  // random traffic, strobes 12 and 24 cycles apart with the transmit strobe 6 cycles off the receive one
  task automatic start_random(input random_expect_t expect_kind, input bit full_scale, input string label);
    @(posedge clk);
    random_expect = expect_kind;
    random_full_scale = full_scale;
    stream_label = label;
    schedule_random();
    stream_mode = STREAM_RANDOM;
  endtask

  // samples taken just after a core reset may be dropped, so checking resumes a little later
  task automatic resume_bypass();
    repeat (8) @(posedge clk);
    random_expect = EXPECT_BYPASS;
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = rx_driven + count;
    while (rx_driven < target)
      @(posedge clk);
  endtask

  // output monitor
  bit monitor_quiet = 1'b1;
  bit [3:0] have_last = '0;
  logic [3:0][31:0] last_out = '0;
  int last_strobe [4] = '{0, 0, 0, 0};
  bit [3:0] spacing_valid = '0;
  bit figures_on = 1'b0;
  int worst_latency = 0;
  int worst_spacing = 0;
  int case_mismatches = 0;
  int case_compared = 0;
  int bypass_unchecked = 0;
  int reset_generation = 0;
  logic [127:0] seen_out [0:MAX_RX-1];

  task automatic report_mismatch(input int b, input expect_t item, input logic [31:0] got);
    case_mismatches++;
    fail($sformatf("%s sample %0d branch %0d: expected (%0d, %0d), got (%0d, %0d)%s", stream_label, item.index, b,
                   $signed(item.want[15:0]), $signed(item.want[31:16]), $signed(got[15:0]), $signed(got[31:16]),
                   item.kind == KIND_EITHER ? $sformatf(" or the input (%0d, %0d)", $signed(item.alt[15:0]),
                                                        $signed(item.alt[31:16])) : ""));
  endtask

  task automatic check_output(input int b, input expect_t item, input logic [31:0] got);
    int latency;
    latency = posedge_count - item.cycle;
    if (figures_on && latency > worst_latency)
      worst_latency = latency;
    if (latency != 4)
      fail($sformatf("%s sample %0d branch %0d: rx%0d_out_valid %0d cycles after the sampling edge, not 4", stream_label,
                     item.index, b, b, latency));
    if (item.index >= 0 && item.index < MAX_RX)
      seen_out[item.index][32 * b +: 32] = got;
    case (item.kind)
      KIND_EXACT: begin
        case_compared++;
        if (got !== item.want)
          report_mismatch(b, item, got);
      end
      KIND_EITHER: begin
        case_compared++;
        if (got !== item.want && got !== item.alt) begin
          if (item.want === item.alt)
            bypass_unchecked++;
          else
            report_mismatch(b, item, got);
        end
      end
      default: ;
    endcase
  endtask

  always @(negedge clk) begin
    logic [31:0] got;
    expect_t item;
    for (int b = 0; b < 4; b++) begin
      got = {rx_out_q[b], rx_out_i[b]};
      if (rx_out_valid[b] === 1'b1) begin
        if (expect_q[b].size() == 0) begin
          if (!monitor_quiet && posedge_count > tolerate_until)
            fail($sformatf("%s: rx%0d_out_valid with no sample in flight", stream_label, b));
        end else begin
          item = expect_q[b].pop_front();
          check_output(b, item, got);
        end
        if (figures_on && spacing_valid[b] && posedge_count - last_strobe[b] > worst_spacing)
          worst_spacing = posedge_count - last_strobe[b];
        last_strobe[b] = posedge_count;
        spacing_valid[b] = 1'b1;
        last_out[b] = got;
        have_last[b] = 1'b1;
      end else begin
        if (rx_out_valid[b] !== 1'b0 && !monitor_quiet)
          fail($sformatf("%s: rx%0d_out_valid is %b", stream_label, b, rx_out_valid[b]));
        // a core reset may clear the outputs, so the held value is followed while the monitor is quiet
        if (have_last[b] && got !== last_out[b] && !monitor_quiet)
          fail($sformatf("%s: rx%0d_out changed while rx%0d_out_valid was low", stream_label, b, b));
        last_out[b] = got;
        if (expect_q[b].size() > 0 && posedge_count - expect_q[b][0].cycle > 8) begin
          item = expect_q[b].pop_front();
          fail($sformatf("%s sample %0d branch %0d: no output strobe", stream_label, item.index, b));
        end
      end
    end
  end

  task automatic flush_outputs();
    for (int b = 0; b < 4; b++)
      expect_q[b].delete();
    have_last = '0;
    spacing_valid = '0;
    monitor_quiet = 1'b1;
  endtask

  task automatic drain_outputs();
    int waited;
    waited = 0;
    while ((expect_q[0].size() + expect_q[1].size() + expect_q[2].size() + expect_q[3].size()) > 0 && waited < 64) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // resets
  task automatic core_assert(input bit keep_traffic);
    rst_n = 1'b0;
    reset_generation++;
    flush_outputs();
    if (keep_traffic && stream_mode != STREAM_IDLE) begin
      random_expect = EXPECT_NONE;
      if (stream_mode != STREAM_RANDOM)
        schedule_random();
      stream_mode = STREAM_RANDOM;
    end else
      stream_mode = STREAM_IDLE;
    bypass_switching = 1'b0;
    bypass_settle = 1'b0;
    ctrl_shadow = 32'h401;
  endtask

  task automatic quiet_after_release(input int generation);
    repeat (8) @(posedge clk);
    if (generation == reset_generation)
      monitor_quiet = 1'b0;
  endtask

  task automatic core_release();
    rst_n = 1'b1;
    rx_driven = 0;
    fork
      quiet_after_release(reset_generation);
    join_none
  endtask

  // the stream runs a case from the next rising edge with rst_n high
  task automatic arm_case_stream(input int stop);
    stream_mode = STREAM_IDLE;
    // a strobe set up on the last falling edge would otherwise be taken as cycle 0 of the case
    tx_valid = 1'b0;
    rx_in_valid = 1'b0;
    tx_index = 0;
    rx_index = 0;
    rx_driven = 0;
    stop_sample = stop;
    schedule_missed = 1'b0;
    stream_label = $sformatf("case %s", case_name);
    case_mismatches = 0;
    case_compared = 0;
    cycle0_valid = 1'b0;
    cycle0_armed = 1'b1;
    stream_mode = STREAM_CASE;
  endtask

  task automatic core_pulse(input realtime low_ns, input bit keep_traffic);
    core_assert(keep_traffic);
    #(low_ns);
    core_release();
  endtask

  task automatic fabric_pulse(input int edges);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (edges) @(negedge hclk);
    hresetn = 1'b1;
  endtask
