module thc_registers (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_bus,
  input  logic          bus_req,
  input  logic          bus_write,
  input  logic [11:0]   bus_addr,
  input  logic [31:0]   bus_wdata,
  output logic          bus_ack,
  output logic [31:0]   bus_rdata,
  output logic          bus_err,
  input  logic          rx_strobe,
  input  logic          tx_strobe,
  input  logic [1023:0] taps,
  input  logic [4:0]    tap_index,
  output logic [31:0]   tap_word,
  output logic          tap_grant,
  input  logic          result_valid,
  input  logic          step_up,
  input  logic          step_down,
  input  logic          range_refused,
  input  logic [31:0]   nco_correction,
  output logic          bypass,
  output logic          order,
  output logic [31:0]   nco_fcw,
  output logic [9:0]    delay,
  output logic          apply,
  output logic [1:0]    delay_mode,
  output logic          tap_load,
  output logic          clear,
  output logic          record,
  output logic          delay_steer,
  output logic          nco_steer,
  output logic [2:0]    lambda_m,
  output logic [4:0]    nco_gain,
  output logic [31:0]   steer_min,
  output logic [4:0]    steer_ratio
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] DELAY = 12'h008;
  localparam logic [11:0] NCO_FCW = 12'h00c;
  localparam logic [11:0] NCO_GAIN = 12'h010;
  localparam logic [11:0] STEER_MIN = 12'h014;
  localparam logic [11:0] STEER_RATIO = 12'h018;
  localparam logic [11:0] STATUS = 12'h01c;
  localparam logic [11:0] UPDATE = 12'h020;

  // main end of the handshake
  logic req_seen;
  thc_sync #(.STAGES(3)) u_req_sync (
    .clk(clk),
    .rst(rst_bus),
    .d(bus_req),
    .q(req_seen)
  );

  logic sampled, write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic access;
  assign access = sampled && !bus_ack;

  logic is_tap, mapped, read_only, error;
  logic [31:0] read_value;
  assign is_tap = addr[11:7] == 5'b00010;

  always_ff @(posedge clk) begin
    if (rst_bus) begin
      sampled <= 1'b0;
      bus_ack <= 1'b0;
      bus_err <= 1'b0;
      bus_rdata <= '0;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
    end else begin
      if (req_seen && !bus_ack && !sampled) begin
        sampled <= 1'b1;
        write <= bus_write;
        addr <= bus_addr;
        wdata <= bus_wdata;
      end
      if (access) begin
        bus_ack <= 1'b1;
        bus_err <= error;
        bus_rdata <= write || error ? 32'd0 : read_value;
      end
      if (!req_seen && bus_ack) begin
        bus_ack <= 1'b0;
        sampled <= 1'b0;
      end
    end
  end

  // taps in effect, one read port shared with the solver and the steering unit
  logic [4:0] tap_select;
  assign tap_grant = !(access && is_tap);
  assign tap_select = tap_grant ? tap_index : addr[6:2];
  assign tap_word = taps[32*tap_select +: 32];

  // staged fields
  logic adapt_staged, delay_steer_staged, nco_steer_staged, order_staged;
  logic [2:0] lambda_staged;
  logic [9:0] delay_staged;
  logic [31:0] fcw_staged, steer_min_staged;
  logic [4:0] nco_gain_staged, steer_ratio_staged;
  logic [1:0] status;
  logic [15:0] update_count, update_sample;

  logic write_ctrl, write_delay, write_fcw, write_status;
  assign write_ctrl = access && write && !error && addr == CTRL;
  assign write_delay = access && write && !error && addr == DELAY;
  assign write_fcw = access && write && !error && addr == NCO_FCW;
  assign write_status = access && write && !error && addr == STATUS;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    if (is_tap) begin
      read_only = 1'b1;
      read_value = tap_word;
    end else begin
      case (addr)
        ID: begin
          read_only = 1'b1;
          read_value = 32'h5448_4301;
        end
        CTRL: read_value = {21'd0, lambda_staged, 3'd0, order_staged, nco_steer_staged, delay_steer_staged, adapt_staged, bypass};
        DELAY: read_value = {22'd0, delay};
        NCO_FCW: read_value = nco_fcw;
        NCO_GAIN: read_value = {27'd0, nco_gain_staged};
        STEER_MIN: read_value = steer_min_staged;
        STEER_RATIO: read_value = {27'd0, steer_ratio_staged};
        STATUS: read_value = {30'd0, status};
        UPDATE: begin
          read_only = 1'b1;
          read_value = {update_count, update_sample};
        end
        default: mapped = 1'b0;
      endcase
    end
    error = !mapped || (write && read_only);
  end

  // software writes that clear the adaptation at the next boundary
  logic delay_written, fcw_written, order_changed, clear_requested;
  logic order_write, clearing_write;
  assign order_write = write_ctrl && wdata[4] != order_staged;
  assign clearing_write = write_delay || write_fcw || order_write
                          || (write_ctrl && (wdata[10:8] != lambda_staged || wdata[31]));

  // receive samples and boundaries
  logic [15:0] samples;
  logic boundary;
  assign boundary = rx_strobe && samples[7:0] == 8'hff;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass <= 1'b1;
      adapt_staged <= 1'b0;
      delay_steer_staged <= 1'b0;
      nco_steer_staged <= 1'b0;
      order_staged <= 1'b0;
      lambda_staged <= 3'd4;
      delay_staged <= '0;
      fcw_staged <= '0;
      nco_gain_staged <= 5'd8;
      steer_min_staged <= 32'h0000_1000;
      steer_ratio_staged <= 5'd16;
    end else begin
      if (write_ctrl) begin
        bypass <= wdata[0];
        adapt_staged <= wdata[1];
        delay_steer_staged <= wdata[2];
        nco_steer_staged <= wdata[3];
        order_staged <= wdata[4];
        lambda_staged <= wdata[10:8];
      end
      if (write_delay) delay_staged <= wdata[9:0];
      if (write_fcw) fcw_staged <= wdata;
      if (access && write && !error && addr == NCO_GAIN) nco_gain_staged <= wdata[4:0];
      if (access && write && !error && addr == STEER_MIN) steer_min_staged <= wdata;
      if (access && write && !error && addr == STEER_RATIO) steer_ratio_staged <= wdata[4:0];
    end
  end

  // lead counts n - 2t and distance counts n - G, so 256c - D >= G becomes distance >= D.
  // Both saturate, which stays exact while the transmit stream leads by fewer than 8,192 reference samples.
  logic signed [13:0] lead, distance, lead_next;
  always_comb begin
    logic signed [15:0] sum;
    sum = 16'(lead) + (rx_strobe ? 16'sd1 : 16'sd0) - (tx_strobe ? 16'sd2 : 16'sd0);
    if (sum > 16'sd8191) lead_next = 14'sd8191;
    else if (sum < -16'sd8192) lead_next = -14'sd8192;
    else lead_next = sum[13:0];
  end

  logic use_result, software_clear, new_reference;
  assign software_clear = clear_requested;
  assign use_result = result_valid && !software_clear;
  assign new_reference = fcw_written || order_changed;

  logic adapt;
  logic [2:0] lambda_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      samples <= '0;
      lead <= '0;
      distance <= '0;
      delay_written <= 1'b0;
      fcw_written <= 1'b0;
      order_changed <= 1'b0;
      clear_requested <= 1'b0;
      adapt <= 1'b0;
      delay_steer <= 1'b0;
      nco_steer <= 1'b0;
      order <= 1'b0;
      lambda_active <= 3'd4;
      nco_gain <= 5'd8;
      steer_min <= 32'h0000_1000;
      steer_ratio <= 5'd16;
      delay <= '0;
      nco_fcw <= '0;
      apply <= 1'b0;
      delay_mode <= 2'd0;
      tap_load <= 1'b0;
      clear <= 1'b0;
      record <= 1'b0;
      status <= '0;
      update_count <= '0;
      update_sample <= '0;
    end else begin
      if (rx_strobe) samples <= samples + 16'd1;
      lead <= lead_next;

      apply <= boundary;
      tap_load <= boundary && use_result;
      clear <= boundary && (software_clear || (use_result && (step_up || step_down)));
      delay_mode <= 2'd0;
      if (apply) record <= adapt && distance >= $signed({4'd0, delay});

      if (boundary) begin
        adapt <= adapt_staged;
        delay_steer <= delay_steer_staged;
        nco_steer <= nco_steer_staged;
        order <= order_staged;
        lambda_active <= lambda_staged;
        nco_gain <= nco_gain_staged;
        steer_min <= steer_min_staged;
        steer_ratio <= steer_ratio_staged;

        if (delay_written) begin
          delay <= delay_staged;
          delay_mode <= 2'd3;
        end else if (use_result && step_up) begin
          delay <= delay + 10'd1;
          delay_mode <= 2'd1;
        end else if (use_result && step_down) begin
          delay <= delay - 10'd1;
          delay_mode <= 2'd2;
        end

        if (fcw_written) nco_fcw <= fcw_staged;
        else if (use_result) nco_fcw <= nco_fcw + nco_correction;

        if (new_reference) distance <= lead_next - 14'sd11;
        else if (distance != 14'sd8191) distance <= distance + 14'sd1;

        if (use_result) begin
          update_count <= update_count + 16'd1;
          update_sample <= samples + 16'd1;
        end
      end else if (rx_strobe && distance != 14'sd8191) begin
        distance <= distance + 14'sd1;
      end

      // a write in the cycle of a boundary waits for the next one
      delay_written <= (delay_written && !boundary) || write_delay;
      fcw_written <= (fcw_written && !boundary) || write_fcw;
      order_changed <= (order_changed && !boundary) || order_write;
      clear_requested <= (clear_requested && !boundary) || clearing_write;

      status <= (status & ~(write_status ? wdata[1:0] : 2'b00))
                | (boundary && use_result ? {step_up || step_down, range_refused} : 2'b00);
    end
  end

  assign lambda_m = lambda_active == 3'd0 ? 3'd1 : lambda_active;

endmodule
