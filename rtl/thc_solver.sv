module thc_solver #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        kill,
  input  logic        apply,
  input  logic        pass_start,
  input  logic        pass_read_end,
  input  logic        pass_done,
  input  logic        done_set,
  input  logic [2:0]  lambda_m,
  output logic        sol_req,
  output logic        sol_we,
  output logic [6:0]  sol_addr,
  output logic [63:0] sol_wdata,
  input  logic        sol_grant,
  input  logic [63:0] rdata,
  output logic        tap_req,
  output logic [4:0]  tap_index,
  input  logic [31:0] tap_word,
  input  logic        tap_grant,
  output logic        new_valid,
  output logic [31:0] new_tap,
  output logic        solve_done,
  output logic        busy
);

  localparam int ROUNDS = (36 + LANES - 1) / LANES + (32 + LANES - 1) / LANES;
  localparam int PERIODS = (ROUNDS + 11) / 12;
  localparam int REPLAYED = LANES >= 6 ? 2 : 1;

  // word that holds element j of column k, with its place as 0 above, 1 on or 2 below the diagonal
  function automatic logic [7:0] column_word(input logic [2:0] j, input logic [2:0] k);
    int row, column;
    if (j == k) begin
      column_word = {6'(28 + int'(k) / 2), 2'd1};
    end else begin
      row = j < k ? int'(j) : int'(k);
      column = j < k ? int'(k) : int'(j);
      column_word = {6'(row * (15 - row) / 2 + column - row - 1), j < k ? 2'd0 : 2'd2};
    end
  endfunction

  function automatic logic signed [31:0] round_shift(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [31:0] partial;
    logic signed [32:0] bumped;
    partial = value >>> (shift - 5'd1);
    bumped = 33'(partial) + 33'sd1;
    round_shift = 32'(bumped >>> 1);
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
    if (value > 33'sh0_7fff_ffff) sat32 = 32'sh7fff_ffff;
    else if (value < -33'sh0_8000_0000) sat32 = -32'sh8000_0000;
    else sat32 = value[31:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sh0_7fff) sat16 = 16'sh7fff;
    else if (value < -17'sh0_8000) sat16 = -16'sh8000;
    else sat16 = value[15:0];
  endfunction

  // start after the pass and after its boundaries
  logic pending, pass_finished;
  logic [1:0] applies, wait_applies;
  logic solve_set;

  typedef enum logic [3:0] {
    IDLE, LOAD, REPLAY, STEP, SETTLE, DIAGONAL, DIAGONAL_WAIT, THRESHOLD, CHECK, WRITE, NEW_TAPS
  } state_t;
  state_t state, after_step;

  logic start;
  assign start = pending && pass_finished && wait_applies == 2'd0 && state == IDLE;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      pending <= 1'b0;
      pass_finished <= 1'b0;
      applies <= '0;
      wait_applies <= '0;
    end else begin
      if (pass_start) applies <= '0;
      else if (apply && applies != 2'(PERIODS)) applies <= applies + 2'd1;
      if (pass_read_end) begin
        pending <= 1'b1;
        pass_finished <= 1'b0;
        if (32'(applies) + 32'(apply) >= PERIODS) wait_applies <= '0;
        else wait_applies <= 2'(PERIODS - int'(applies) - int'(apply));
      end else begin
        if (apply && wait_applies != 2'd0) wait_applies <= wait_applies - 2'd1;
        if (pass_done) begin
          pass_finished <= 1'b1;
          solve_set <= done_set;
        end
        if (start) pending <= 1'b0;
      end
    end
  end

  // sequencing
  logic [1:0] branch;
  logic [2:0] issue;
  logic [4:0] position;
  logic [3:0] updates;
  logic [3:0] exponent;
  logic [2:0] step_k;
  logic step_imag, step_negative;
  logic [4:0] step_shift;
  logic drained;
  logic signed [31:0] threshold, diagonal;

  // best coordinate
  logic [31:0] best;
  logic [3:0] best_p;
  logic best_negative;

  // step log as {p, sigma negative, e}, one chain per branch with the older solve in 0..7 and the newer in 8..15
  logic [8:0] chain [4][16];
  logic [3:0] older [4];
  logic [3:0] newer [4];
  logic [8:0] head;
  logic head_valid;
  assign head = chain[branch][0];
  always_comb begin
    if (position < 5'd8) head_valid = REPLAYED == 2 && 4'(position) < older[branch];
    else if (position < 5'd16) head_valid = 4'(position - 5'd8) < newer[branch];
    else head_valid = 1'b0;
  end

  logic le;
  assign le = $signed({2'b00, best}) <= 34'(threshold);

  // macro requests
  logic [7:0] element;
  assign element = column_word(issue, step_k);
  always_comb begin
    sol_req = 1'b0;
    sol_we = 1'b0;
    sol_addr = {solve_set, 6'd0};
    case (state)
      LOAD: begin
        sol_req = 1'b1;
        sol_addr = {solve_set, 1'b1, branch, issue};
      end
      STEP: begin
        sol_req = 1'b1;
        sol_addr = {solve_set, element[7:2]};
      end
      DIAGONAL: begin
        sol_req = 1'b1;
        sol_addr = {solve_set, 6'(28 + int'(best_p[3:2]))};
      end
      WRITE: begin
        sol_req = 1'b1;
        sol_we = 1'b1;
        sol_addr = {solve_set, 1'b1, branch, issue};
      end
      default: ;
    endcase
  end

  logic granted;
  assign granted = sol_req && sol_grant;
  assign tap_req = state == NEW_TAPS;
  assign tap_index = {branch, issue};
  assign busy = pending || state != IDLE;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      state <= IDLE;
      solve_done <= 1'b0;
      new_valid <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        older[b] <= '0;
        newer[b] <= '0;
      end
    end else begin
      solve_done <= 1'b0;
      new_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            branch <= '0;
            issue <= '0;
          end
        end
        LOAD: begin
          if (granted) begin
            issue <= issue + 3'd1;
            if (issue == 3'd7) begin
              state <= REPLAY;
              position <= '0;
              updates <= '0;
              exponent <= 4'd11;
            end
          end
        end
        REPLAY: begin
          if (position == 5'd23) begin
            older[branch] <= newer[branch];
            newer[branch] <= '0;
            state <= SETTLE;
          end else if (head_valid) begin
            step_k <= head[8:6];
            step_imag <= head[5];
            step_negative <= head[4];
            step_shift <= 5'd12 + 5'(lambda_m) - 5'(head[3:0]);
            after_step <= REPLAY;
            state <= STEP;
          end
          if (!head_valid) position <= position + 5'd1;
        end
        STEP: begin
          if (granted) begin
            issue <= issue + 3'd1;
            if (issue == 3'd7) begin
              state <= after_step;
              if (after_step == REPLAY) position <= position + 5'd1;
            end
          end
        end
        SETTLE: begin
          if (drained) state <= updates == 4'd8 ? WRITE : DIAGONAL;
        end
        DIAGONAL: begin
          if (granted) state <= DIAGONAL_WAIT;
        end
        DIAGONAL_WAIT: begin
          if (drained) state <= THRESHOLD;
        end
        THRESHOLD: begin
          state <= CHECK;
        end
        CHECK: begin
          if (le && exponent != 4'd0) begin
            exponent <= exponent - 4'd1;
            state <= THRESHOLD;
          end else if (le) begin
            state <= WRITE;
          end else begin
            newer[branch] <= newer[branch] + 4'd1;
            updates <= updates + 4'd1;
            step_k <= best_p[3:1];
            step_imag <= best_p[0];
            step_negative <= best_negative;
            step_shift <= 5'd12 - 5'(exponent);
            after_step <= SETTLE;
            state <= STEP;
          end
        end
        WRITE: begin
          if (granted) begin
            issue <= issue + 3'd1;
            if (issue == 3'd7) state <= NEW_TAPS;
          end
        end
        NEW_TAPS: begin
          if (tap_grant) begin
            new_valid <= 1'b1;
            issue <= issue + 3'd1;
            if (issue == 3'd7) begin
              branch <= branch + 2'd1;
              if (branch == 2'd3) begin
                state <= IDLE;
                solve_done <= 1'b1;
              end else begin
                state <= LOAD;
              end
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // the chain turns once per position, 24 times in all, so the newer half becomes the older
  logic rotate_chain, log_step;
  assign rotate_chain = (state == REPLAY && !head_valid) || (state == STEP && granted && issue == 3'd7 && after_step == REPLAY);
  assign log_step = state == CHECK && !le;

  // working registers
  logic gclk;
  thc_clock_gate u_gate (
    .clk(clk),
    .en(busy || !drained),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (rotate_chain) begin
      for (int q = 0; q < 15; q++) chain[branch][q] <= chain[branch][q + 1];
      chain[branch][15] <= chain[branch][0];
    end else if (log_step && newer[branch] < 4'd8) begin
      chain[branch][{1'b1, newer[branch][2:0]}] <= {best_p, best_negative, exponent};
    end
  end

  // read tags
  localparam int TAG = 15;
  logic [2:0] tag_valid;
  logic [TAG-1:0] tag [3];
  logic [TAG-1:0] issued;
  always_comb begin
    if (state == DIAGONAL) issued = {2'b01, 3'd0, 2'd1, best_p[1], 2'd0, 5'd0};
    else issued = {state == LOAD, 1'b0, issue, element[1:0], step_k[0], step_imag, step_negative, step_shift};
  end

  always_ff @(posedge clk) begin
    if (rst || kill) tag_valid <= '0;
    else tag_valid <= {tag_valid[1:0], granted && !sol_we};
  end

  always_ff @(posedge gclk) begin
    tag[0] <= issued;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  // column element, shifted part by part
  logic c_load, c_diagonal, c_half, c_imag, c_negative;
  logic [2:0] c_j;
  logic [1:0] c_relation;
  logic [4:0] c_shift;
  assign {c_load, c_diagonal, c_j, c_relation, c_half, c_imag, c_negative, c_shift} = tag[2];

  logic signed [31:0] part_re, part_im, shift_in;
  logic [4:0] shift_by;
  always_comb begin
    part_re = (c_relation == 2'd1 && c_half) ? rdata[63:32] : rdata[31:0];
    part_im = rdata[63:32];
    shift_in = state == THRESHOLD ? diagonal : part_re;
    shift_by = state == THRESHOLD ? 5'd13 - 5'(exponent) : c_shift;
  end

  logic d_valid, d_load, d_imag, d_negative, d_conj;
  logic [2:0] d_j;
  logic signed [31:0] col_re, col_im;
  always_ff @(posedge clk) begin
    if (rst || kill) d_valid <= 1'b0;
    else d_valid <= tag_valid[2] && !c_diagonal;
  end

  always_ff @(posedge gclk) begin
    if (tag_valid[2] && c_diagonal) diagonal <= part_re;
    if (state == THRESHOLD) threshold <= round_shift(shift_in, shift_by);
    d_load <= c_load;
    d_imag <= c_imag;
    d_negative <= c_negative;
    d_conj <= c_relation == 2'd2;
    d_j <= c_j;
    if (c_load) begin
      col_re <= rdata[31:0];
      col_im <= rdata[63:32];
    end else begin
      col_re <= round_shift(shift_in, shift_by);
      col_im <= c_relation == 2'd1 ? 32'sd0 : round_shift(part_im, c_shift);
    end
  end

  // residual update, rho rotates by one for every element
  logic signed [31:0] rho_re [8];
  logic signed [31:0] rho_im [8];
  logic signed [31:0] add_re, add_im;
  logic sub_re, sub_im;
  logic signed [31:0] next_re, next_im;
  always_comb begin
    // a real coordinate takes sigma * col off rho, an imaginary one adds sigma * col.im to re and takes sigma * col.re off im
    if (!d_imag) begin
      add_re = col_re;
      sub_re = !d_negative;
      add_im = col_im;
      sub_im = d_negative == d_conj;
    end else begin
      add_re = col_im;
      sub_re = d_negative != d_conj;
      add_im = col_re;
      sub_im = !d_negative;
    end
    if (d_load) begin
      next_re = col_re;
      next_im = col_im;
    end else begin
      next_re = sat32(sub_re ? 33'(rho_re[0]) - 33'(add_re) : 33'(rho_re[0]) + 33'(add_re));
      next_im = sat32(sub_im ? 33'(rho_im[0]) - 33'(add_im) : 33'(rho_im[0]) + 33'(add_im));
    end
  end

  logic rotate_write;
  assign rotate_write = state == WRITE && granted;
  assign sol_wdata = {rho_im[0], rho_re[0]};

  always_ff @(posedge gclk) begin
    if (d_valid || rotate_write) begin
      for (int q = 0; q < 7; q++) begin
        rho_re[q] <= rho_re[q + 1];
        rho_im[q] <= rho_im[q + 1];
      end
      rho_re[7] <= d_valid ? next_re : rho_re[0];
      rho_im[7] <= d_valid ? next_im : rho_im[0];
    end
  end

  // largest |rho_p| over the elements as they are written
  logic m1_valid, m2_valid;
  logic [2:0] m1_j, m2_j;
  logic [31:0] abs_re, abs_im;
  logic neg_re, neg_im;
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m1_valid <= d_valid;
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    m1_j <= d_j;
    m2_j <= m1_j;
    abs_re <= rho_re[7][31] ? 32'(-33'(rho_re[7])) : 32'(rho_re[7]);
    abs_im <= rho_im[7][31] ? 32'(-33'(rho_im[7])) : 32'(rho_im[7]);
    neg_re <= rho_re[7][31];
    neg_im <= rho_im[7][31];
  end

  logic re_wins, im_wins, im_over_re;
  assign re_wins = m2_j == 3'd0 || abs_re > best;
  assign im_wins = m2_j == 3'd0 || abs_im > best;
  assign im_over_re = abs_im > abs_re;

  always_ff @(posedge gclk) begin
    if (m2_valid) begin
      if (im_over_re && im_wins) begin
        best <= abs_im;
        best_p <= {m2_j, 1'b1};
        best_negative <= neg_im;
      end else if (!im_over_re && re_wins) begin
        best <= abs_re;
        best_p <= {m2_j, 1'b0};
        best_negative <= neg_re;
      end
    end
  end

  assign drained = tag_valid == 3'd0 && !d_valid && !m1_valid && !m2_valid;

  // tap corrections
  logic signed [15:0] delta [16];
  always_ff @(posedge gclk) begin
    if (state == LOAD && issue == 3'd0) begin
      for (int p = 0; p < 16; p++) delta[p] <= '0;
    end else if (state == CHECK && !le) begin
      delta[best_p] <= delta[best_p] + (best_negative ? -(16'sd1 <<< exponent) : (16'sd1 <<< exponent));
    end
  end

  logic signed [15:0] tap_re, tap_im;
  assign tap_re = tap_word[15:0];
  assign tap_im = tap_word[31:16];
  always_ff @(posedge gclk) begin
    if (state == NEW_TAPS && tap_grant) begin
      new_tap <= {sat16(17'(tap_im) + 17'(delta[{issue, 1'b1}])), sat16(17'(tap_re) + 17'(delta[{issue, 1'b0}]))};
    end
  end

endmodule
