module thc_steering (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          kill,
  input  logic          apply,
  input  logic          new_valid,
  input  logic [31:0]   new_tap,
  input  logic          solve_done,
  output logic [4:0]    tap_index,
  input  logic [31:0]   tap_word,
  input  logic          tap_grant,
  input  logic          delay_steer,
  input  logic          nco_steer,
  input  logic [31:0]   steer_min,
  input  logic [4:0]    steer_ratio,
  input  logic [4:0]    nco_gain,
  input  logic [9:0]    delay,
  output logic [1023:0] tap_next,
  output logic          result_valid,
  output logic          step_up,
  output logic          step_down,
  output logic          range_refused,
  output logic [31:0]   nco_correction
);

  typedef enum logic [2:0] {IDLE, ENERGY, DRAIN, SCAN, RATIO, ROUND, SHIFT} state_t;
  state_t state;

  logic [4:0] index;
  logic [1:0] phase;
  logic [2:0] count;
  logic busy;
  assign busy = state != IDLE;

  logic gclk;
  thc_clock_gate u_gate (
    .clk(clk),
    .en(busy || new_valid || solve_done),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // new taps, shifted in by the solver in tap order and turned once for the energies and once for a delay step
  logic [31:0] ring [32];
  logic [31:0] feed;
  logic turn, toward_first;
  logic [31:0] previous;
  assign toward_first = step_up;
  always_comb begin
    feed = ring[0];
    if (new_valid) feed = new_tap;
    else if (state == SHIFT && toward_first) feed = index[2:0] == 3'd7 ? 32'd0 : ring[1];
    else if (state == SHIFT) feed = index[2:0] == 3'd0 ? 32'd0 : previous;
  end
  assign turn = new_valid || (state == ENERGY && phase == 2'd0 && tap_grant) || (state == SHIFT && (step_up || step_down));

  always_ff @(posedge gclk) begin
    if (turn) begin
      for (int i = 0; i < 31; i++) ring[i] <= ring[i + 1];
      ring[31] <= feed;
      previous <= ring[0];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_tap_next
    assign tap_next[32*i +: 32] = ring[i];
  end

  assign tap_index = index;

  // one multiplier for w'.re^2, w'.im^2, w'.im * w.re and w'.re * w.im
  logic signed [15:0] new_re, new_im, old_re, old_im;
  always_ff @(posedge gclk) begin
    if (state == ENERGY && phase == 2'd0 && tap_grant) begin
      new_re <= ring[0][15:0];
      new_im <= ring[0][31:16];
      old_re <= tap_word[15:0];
      old_im <= tap_word[31:16];
    end
  end

  logic issue_valid;
  logic [1:0] issue_phase;
  logic issue_first;
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= state == ENERGY && (phase != 2'd0 || tap_grant);
    end
  end

  always_ff @(posedge gclk) begin
    issue_phase <= phase;
    issue_first <= index < 5'd8;
  end

  logic signed [15:0] factor_a, factor_b;
  always_comb begin
    case (issue_phase)
      2'd0: begin factor_a = new_re; factor_b = new_re; end
      2'd1: begin factor_a = new_im; factor_b = new_im; end
      2'd2: begin factor_a = new_im; factor_b = old_re; end
      default: begin factor_a = new_re; factor_b = old_im; end
    endcase
  end

  logic m1_valid, m2_valid, m1_first, m2_first;
  logic [1:0] m1_phase, m2_phase;
  logic signed [23:0] part_high, part_low;
  logic signed [31:0] product;
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m1_valid <= issue_valid;
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    m1_phase <= issue_phase;
    m1_first <= issue_first;
    part_high <= 24'(factor_a * $signed(factor_b[15:8]));
    part_low <= 24'(factor_a * $signed({1'b0, factor_b[7:0]}));
    m2_phase <= m1_phase;
    m2_first <= m1_first;
    product <= 32'((40'(part_high) <<< 8) + 40'(part_low));
  end

  // energies by tap in a ring of eight, and the rotation term
  logic [33:0] energy [8];
  logic [31:0] square;
  logic signed [37:0] phi;
  logic [36:0] total;
  logic [33:0] peak;
  logic [2:0] peak_k;
  logic tie;
  logic [41:0] scaled_total, ratio_sum;
  logic [4:0] rounds_left;

  // the ratio state counts only to four, and the padding keeps the read defined where the count is out of that range
  logic [7:0] ratio_bits;
  assign ratio_bits = {3'b000, steer_ratio};

  always_ff @(posedge gclk) begin
    if (state == IDLE && solve_done) phi <= '0;
    else if (m2_valid && m2_phase == 2'd2) phi <= phi + 38'(product);
    else if (m2_valid && m2_phase == 2'd3) phi <= phi - 38'(product);
    else if (state == ROUND && rounds_left > 5'd1) phi <= phi >>> 1;
    else if (state == ROUND && rounds_left == 5'd1) phi <= 38'((39'(phi) + 39'sd1) >>> 1);

    if (m2_valid && m2_phase == 2'd0) square <= 32'(product);

    if ((m2_valid && m2_phase == 2'd1) || state == SCAN) begin
      for (int k = 0; k < 7; k++) energy[k] <= energy[k + 1];
      if (state == SCAN) energy[7] <= energy[0];
      else energy[7] <= (m2_first ? 34'd0 : energy[0]) + 34'(square) + 34'(product);
    end

    if (state == SCAN) begin
      total <= (count == 3'd0 ? 37'd0 : total) + 37'(energy[0]);
      if (count == 3'd0 || energy[0] > peak) begin
        peak <= energy[0];
        peak_k <= count;
        tie <= 1'b0;
      end else if (energy[0] == peak) begin
        tie <= 1'b1;
      end
    end

    if (state == RATIO) begin
      scaled_total <= count == 3'd0 ? 42'(total) <<< 1 : scaled_total <<< 1;
      ratio_sum <= (count == 3'd0 ? 42'd0 : ratio_sum) + (ratio_bits[count] ? (count == 3'd0 ? 42'(total) : scaled_total) : 42'd0);
    end
  end

  // delay rule
  logic want;
  assign want = delay_steer && (peak_k == 3'd0 || peak_k == 3'd7) && !tie && peak[33:2] > steer_min
                && {3'b000, peak, 5'b00000} > ratio_sum;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      state <= IDLE;
      result_valid <= 1'b0;
      step_up <= 1'b0;
      step_down <= 1'b0;
      range_refused <= 1'b0;
    end else begin
      if (apply) result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (solve_done) begin
            state <= ENERGY;
            index <= '0;
            phase <= '0;
          end
        end
        ENERGY: begin
          if (phase != 2'd0 || tap_grant) begin
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
              index <= index + 5'd1;
              if (index == 5'd31) state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (!issue_valid && !m1_valid && !m2_valid) begin
            state <= SCAN;
            count <= '0;
          end
        end
        SCAN: begin
          count <= count + 3'd1;
          if (count == 3'd7) begin
            state <= RATIO;
            count <= '0;
          end
        end
        RATIO: begin
          count <= count + 3'd1;
          if (count == 3'd4) begin
            state <= ROUND;
            rounds_left <= nco_gain;
          end
        end
        ROUND: begin
          if (rounds_left <= 5'd1) begin
            step_up <= want && peak_k == 3'd7 && delay != 10'd1023;
            step_down <= want && peak_k == 3'd0 && delay != 10'd0;
            range_refused <= want && ((peak_k == 3'd7 && delay == 10'd1023) || (peak_k == 3'd0 && delay == 10'd0));
            state <= SHIFT;
            index <= '0;
          end else begin
            rounds_left <= rounds_left - 5'd1;
          end
        end
        SHIFT: begin
          index <= index + 5'd1;
          if (!(step_up || step_down) || index == 5'd31) begin
            state <= IDLE;
            result_valid <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state == SHIFT) nco_correction <= nco_steer ? phi[31:0] : 32'd0;
  end

endmodule
