  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DELAY = 12'h008;
  localparam logic [11:0] REG_NCO_FCW = 12'h00c;
  localparam logic [11:0] REG_NCO_GAIN = 12'h010;
  localparam logic [11:0] REG_STEER_MIN = 12'h014;
  localparam logic [11:0] REG_STEER_RATIO = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01c;
  localparam logic [11:0] REG_UPDATE = 12'h020;
  localparam logic [11:0] REG_TAP = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h54484301;
  localparam logic [31:0] CTRL_MASK = 32'h0000071f;

  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ANY} resp_t;

  typedef struct {
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit done;
    bit error;
    bit [31:0] rdata;
    int waits;
    realtime launch_time;
  } xfer_t;

  xfer_t xq [$];
  bit ahb_busy = 1'b0;
  bit ahb_lenient = 1'b0;
  bit bus_monitor_on = 1'b0;
  int ahb_timeout = 64;
  int ahb_max_waits = 0;
  realtime hclk_rise_time = 0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  function automatic xfer_t make_xfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                      input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10, input bit sel = 1'b1);
    xfer_t item;
    item.sel = sel;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.addr = addr;
    item.wdata = wdata;
    item.done = 1'b0;
    item.error = 1'b0;
    item.rdata = '0;
    item.waits = 0;
    item.launch_time = 0;
    return item;
  endfunction

  function automatic bit is_transfer(input xfer_t item);
    return item.sel && item.trans[1];
  endfunction

  task automatic present(input int index);
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    if (index < 0) begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
    end else begin
      hsel = xq[index].sel;
      htrans = xq[index].trans;
      haddr = xq[index].addr;
      hwrite = xq[index].write;
      hsize = xq[index].size;
    end
  endtask

  // runs xq to the end; each negedge first acts on the rising edge just passed, then samples the slave's response
  task automatic ahb_run(input bit pipelined);
    int next_index;
    int presented;
    int data;
    int waits;
    bit accepted;
    bit error_first;
    ahb_busy = 1'b1;
    data = -1;
    waits = 0;
    error_first = 1'b0;
    presented = 0;
    next_index = 1;
    present(0);
    accepted = hreadyout === 1'b1 && !hready_block;
    forever begin
      @(negedge hclk);
      if (accepted) begin
        data = presented;
        waits = 0;
        error_first = 1'b0;
        hwdata = data >= 0 && xq[data].write ? xq[data].wdata : 32'($urandom);
        if (next_index < xq.size() && (pipelined || data < 0)) begin
          presented = next_index;
          next_index++;
        end else
          presented = -1;
        present(presented);
        if (data < 0 && presented < 0)
          break;
      end

      if (data >= 0) begin
        if (hreadyout !== 1'b1) begin
          if (hresp === 1'b1) begin
            if (error_first && !ahb_lenient)
              fail($sformatf("bus: ERROR first cycle repeated at 0x%03h", xq[data].addr));
            error_first = 1'b1;
          end else begin
            if (error_first && !ahb_lenient)
              fail($sformatf("bus: hresp fell inside the ERROR response at 0x%03h", xq[data].addr));
            waits++;
          end
          if (hrdata !== 32'd0 && !ahb_lenient)
            fail($sformatf("bus: hrdata 0x%08h while waiting at 0x%03h", hrdata, xq[data].addr));
          if (waits > ahb_timeout) begin
            fail($sformatf("bus: transfer at 0x%03h hangs, hreadyout low for %0d cycles", xq[data].addr, waits));
            present(-1);
            break;
          end
        end else begin
          xq[data].done = 1'b1;
          xq[data].waits = waits;
          xq[data].launch_time = hclk_rise_time;
          xq[data].error = hresp === 1'b1;
          if (hresp === 1'b1) begin
            if (!error_first && !ahb_lenient)
              fail($sformatf("bus: ERROR at 0x%03h without its first cycle", xq[data].addr));
            if (hrdata !== 32'd0 && !ahb_lenient)
              fail($sformatf("bus: hrdata 0x%08h with ERROR at 0x%03h", hrdata, xq[data].addr));
          end else begin
            if (hresp !== 1'b0 && !ahb_lenient)
              fail($sformatf("bus: hresp is %b at 0x%03h", hresp, xq[data].addr));
            if (error_first && !ahb_lenient)
              fail($sformatf("bus: ERROR at 0x%03h without its second cycle", xq[data].addr));
            if (is_transfer(xq[data]) && !xq[data].write)
              xq[data].rdata = hrdata;
            else if (hrdata !== 32'd0 && !ahb_lenient)
              fail($sformatf("bus: hrdata 0x%08h at the end of a write or idle cycle at 0x%03h", hrdata,
                             xq[data].addr));
          end
          if (!is_transfer(xq[data]) && (waits > 0 || hresp !== 1'b0) && !ahb_lenient)
            fail($sformatf("bus: no zero-wait OKAY for hsel %b htrans %b", xq[data].sel, xq[data].trans));
          if (is_transfer(xq[data]) && waits > ahb_max_waits && !ahb_lenient)
            ahb_max_waits = waits;
        end
      end else if (!ahb_lenient && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0))
        fail($sformatf("bus: slave not idle between transfers (hreadyout %b, hresp %b, hrdata 0x%08h)", hreadyout,
                       hresp, hrdata));
      accepted = hreadyout === 1'b1 && !hready_block;
    end
    heartbeat++;
    ahb_busy = 1'b0;
  endtask

  // one bus master process, so the engine is elaborated once; callers fill xq and hand it over
  event bus_kick;
  event bus_finished;
  bit bus_pipelined = 1'b0;

  initial
    forever begin
      @(bus_kick);
      ahb_run(bus_pipelined);
      ->bus_finished;
    end

  task automatic bus_go(input bit pipelined);
    bus_pipelined = pipelined;
    ->bus_kick;
    @(bus_finished);
  endtask

  // idle bus: nothing but a zero-wait OKAY and zero read data
  always @(negedge hclk)
    if (bus_monitor_on && !ahb_busy && !ahb_lenient && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0))
      fail($sformatf("bus: idle slave shows hreadyout %b, hresp %b, hrdata 0x%08h", hreadyout, hresp, hrdata));

  task automatic ahb_single(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                            output xfer_t result);
    xq.delete();
    xq.push_back(make_xfer(write, addr, wdata, size));
    @(negedge hclk);
    bus_go(1'b0);
    result = xq[0];
  endtask

  function automatic bit resp_ok(input xfer_t item, input resp_t want);
    if (!item.done)
      return 1'b0;
    case (want)
      RESP_OKAY: return !item.error;
      RESP_ERROR: return item.error;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string resp_name(input xfer_t item);
    if (!item.done)
      return "no response";
    return item.error ? "ERROR" : "OKAY";
  endfunction

  task automatic bus_write(input bit [11:0] addr, input bit [31:0] data, input resp_t want, input string what,
                           input bit [2:0] size = 3'd2);
    xfer_t result;
    ahb_single(1'b1, addr, data, size, result);
    if (!resp_ok(result, want))
      fail($sformatf("%s: write of 0x%08h to 0x%03h (hsize %0d) got %s", what, data, addr, size, resp_name(result)));
  endtask

  task automatic bus_read(input bit [11:0] addr, output bit [31:0] data, input resp_t want, input string what,
                          input bit [2:0] size = 3'd2);
    xfer_t result;
    ahb_single(1'b0, addr, 32'd0, size, result);
    data = result.rdata;
    if (!resp_ok(result, want))
      fail($sformatf("%s: read of 0x%03h (hsize %0d) got %s", what, addr, size, resp_name(result)));
  endtask

  task automatic bus_check(input bit [11:0] addr, input bit [31:0] want, input string what,
                           input bit [31:0] mask = 32'hffffffff);
    xfer_t result;
    ahb_single(1'b0, addr, 32'd0, 3'd2, result);
    if (!resp_ok(result, RESP_OKAY))
      fail($sformatf("%s: read of 0x%03h got %s", what, addr, resp_name(result)));
    else if ((result.rdata & mask) !== (want & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, result.rdata, want, mask));
  endtask

  // bench actions that run between case operations
  typedef enum int {ACTION_READ_UPDATE, ACTION_FABRIC_SHORT, ACTION_FABRIC_LONG, ACTION_FABRIC_CUT,
                    ACTION_STABLE_FIRST, ACTION_STABLE_SECOND} action_t;
  localparam int STABLE_COUNT = 6;
  localparam logic [11:0] STABLE_ADDR [STABLE_COUNT] = '{REG_STATUS, REG_DELAY, REG_NCO_FCW, REG_UPDATE, REG_TAP,
                                                         REG_TAP + 12'h1c};
  int action_at [$];
  action_t action_code [$];
  bit ops_done = 1'b0;
  bit [31:0] update_first = '0;
  bit update_first_valid = 1'b0;
  bit [31:0] stable_value [STABLE_COUNT];

  task automatic run_action(input action_t code);
    case (code)
      ACTION_READ_UPDATE: begin
        bit [31:0] data;
        bus_read(REG_UPDATE, data, RESP_OKAY, "UPDATE for the update period");
        update_first = data;
        update_first_valid = 1'b1;
      end
      ACTION_STABLE_FIRST:
        for (int k = 0; k < STABLE_COUNT; k++)
          bus_read(STABLE_ADDR[k], stable_value[k], RESP_OKAY, "read early in a capture");
      ACTION_STABLE_SECOND:
        for (int k = 0; k < STABLE_COUNT; k++)
          bus_check(STABLE_ADDR[k], stable_value[k], $sformatf("read late in the capture of sample %0d", rx_driven));
      ACTION_FABRIC_SHORT: fabric_reset_check(1);
      ACTION_FABRIC_LONG: fabric_reset_check(6);
      ACTION_FABRIC_CUT: fabric_cut_checks();
      default: ;
    endcase
  endtask

  task automatic run_due_actions(input int limit);
    while (action_at.size() > 0 && action_at[0] <= limit) begin
      while (rx_driven < action_at[0])
        @(negedge hclk);
      run_action(action_code[0]);
      void'(action_at.pop_front());
      void'(action_code.pop_front());
    end
  endtask

  // case operations
  task automatic run_ops(input int stop);
    logic [127:0] op;
    int at;
    int kind;
    int capture;
    int issued;
    bit [2:0] size;
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] mask;
    xfer_t result;
    string what;
    for (int k = 0; k < n_ops; k++) begin
      op = case_ops[k];
      at = op[127:96];
      kind = int'(op[95:88]);
      size = op[82:80];
      addr = op[75:64];
      data = op[63:32];
      mask = op[31:0];
      if (at >= stop)
        break;
      run_due_actions(at);
      while (rx_driven < at)
        @(negedge hclk);
      what = $sformatf("case %s op %0d (at_sample %0d, kind %0d, 0x%03h)", case_name, k, at, kind, addr);
      capture = at / 256;
      issued = rx_driven;
      if (issued / 256 != capture)
        fail($sformatf("%s: issued late, at sample %0d", what, issued));

      if (kind == 1 && addr == REG_CTRL && size == 3'd2 && data[0] != ctrl_shadow[0])
        bypass_switching = 1'b1;
      ahb_single(kind == 1 || kind == 3, addr, data, size, result);
      if (bypass_switching) begin
        bypass_switching = 1'b0;
        bypass_settle = 1'b1;
      end
      if (kind == 1 && addr == REG_CTRL && size == 3'd2 && !result.error)
        ctrl_shadow = data;
      if (kind == 1 && addr == REG_STATUS && size == 3'd2 && !result.error)
        stable_value[0] &= ~data;
      if (rx_driven > 256 * capture + 254)
        fail($sformatf("%s: completed at sample %0d, too close to the boundary", what, rx_driven));

      case (kind)
        1: if (!resp_ok(result, RESP_OKAY))
             fail($sformatf("%s: write of 0x%08h got %s", what, data, resp_name(result)));
        2: if (!resp_ok(result, RESP_OKAY))
             fail($sformatf("%s: read got %s", what, resp_name(result)));
           else if ((result.rdata & mask) !== (data & mask))
             fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, result.rdata, data, mask));
        3: if (!resp_ok(result, RESP_ERROR))
             fail($sformatf("%s: write of 0x%08h got %s, expected ERROR", what, data, resp_name(result)));
        4: if (!resp_ok(result, RESP_ERROR))
             fail($sformatf("%s: read got %s, expected ERROR", what, resp_name(result)));
        default: fail($sformatf("%s: unknown kind", what));
      endcase
    end
    run_due_actions(stop - 1);
    action_at.delete();
    action_code.delete();
  endtask

  // the operations of a case start once the core end of the bus is out of reset
  event ops_kick;
  int ops_stop = 0;

  initial
    forever begin
      @(ops_kick);
      repeat (4) @(posedge hclk);
      run_ops(ops_stop);
      ops_done = 1'b1;
    end
