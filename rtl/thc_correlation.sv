module thc_correlation #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                kill,
  input  logic [2:0]          lambda_m,
  input  logic [33*LANES-1:0] sum_re,
  input  logic [33*LANES-1:0] sum_im,
  input  logic                wb_strobe,
  input  logic [3:0]          wb_round,
  input  logic                wb_set,
  output logic                pass_done,
  output logic                done_set,
  input  logic                solver_busy,
  input  logic                sol_req,
  input  logic                sol_we,
  input  logic [6:0]          sol_addr,
  input  logic [63:0]         sol_wdata,
  output logic                sol_grant,
  output logic [63:0]         rdata
);

  localparam int R_ROUNDS = (36 + LANES - 1) / LANES;
  localparam int C_ROUNDS = (32 + LANES - 1) / LANES;
  localparam int ROUNDS = R_ROUNDS + C_ROUNDS;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  function automatic int entry_of(input logic [3:0] round, input int lane);
    if (int'(round) < R_ROUNDS) begin
      entry_of = int'(round) * LANES + lane;
      if (entry_of >= 36) entry_of = -1;
    end else begin
      entry_of = 36 + (int'(round) - R_ROUNDS) * LANES + lane;
      if (entry_of >= 68) entry_of = -1;
    end
  endfunction

  // round in progress
  logic busy, fresh, pass_fresh, pass_set;
  logic [3:0] round;
  logic [LANE_BITS-1:0] lane;
  logic [2:0] phase;
  logic [1:0] kind;
  logic [5:0] word;
  logic half;

  localparam logic [1:0] DIAGONAL = 2'd0;
  localparam logic [1:0] OFF_DIAGONAL = 2'd1;
  localparam logic [1:0] CROSS = 2'd2;
  localparam logic [1:0] NONE = 2'd3;

  // entry of the current lane
  always_comb begin
    int entry;
    entry = -1;
    for (int l = 0; l < LANES; l++) begin
      if (int'(lane) == l) entry = entry_of(round, l);
    end
    kind = NONE;
    word = '0;
    half = 1'b0;
    if (entry >= 0 && entry < 8) begin
      kind = DIAGONAL;
      word = 6'(28 + entry / 2);
      half = entry[0];
    end else if (entry >= 8 && entry < 36) begin
      kind = OFF_DIAGONAL;
      word = 6'(entry - 8);
    end else if (entry >= 36) begin
      kind = CROSS;
      word = 6'(entry - 4);
    end
  end

  logic last_lane;
  assign last_lane = int'(lane) == LANES - 1;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      busy <= 1'b0;
      fresh <= 1'b1;
      pass_done <= 1'b0;
      phase <= '0;
      lane <= '0;
    end else begin
      pass_done <= 1'b0;
      if (wb_strobe) begin
        busy <= 1'b1;
        round <= wb_round;
        lane <= '0;
        phase <= '0;
        if (wb_round == 4'd0) begin
          pass_fresh <= fresh;
          pass_set <= wb_set;
          fresh <= 1'b0;
        end
      end else if (busy) begin
        if (kind == NONE || phase == 3'd5) begin
          phase <= '0;
          if (last_lane) begin
            busy <= 1'b0;
            pass_done <= int'(round) == ROUNDS - 1;
            done_set <= pass_set;
          end else begin
            lane <= lane + 1'b1;
          end
        end else begin
          phase <= phase + 3'd1;
        end
      end
    end
  end

  // working registers
  logic gclk;
  thc_clock_gate u_gate (
    .clk(clk),
    .en(busy),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  logic [32:0] lane_re, lane_im;
  always_comb begin
    lane_re = sum_re[32:0];
    lane_im = sum_im[32:0];
    for (int l = 0; l < LANES; l++) begin
      if (int'(lane) == l) begin
        lane_re = sum_re[33*l +: 33];
        lane_im = sum_im[33*l +: 33];
      end
    end
  end

  function automatic logic signed [31:0] sat32(input logic signed [47:0] value);
    if (value > 48'sh0000_7fff_ffff) sat32 = 32'sh7fff_ffff;
    else if (value < -48'sh0000_8000_0000) sat32 = -32'sh8000_0000;
    else sat32 = value[31:0];
  endfunction

  // a lane sum comes from bit 11 up, so rounding at bit 12 adds one and halves
  function automatic logic signed [31:0] scale(input logic [32:0] sum);
    logic signed [33:0] rounded;
    rounded = ($signed({sum[32], sum}) + 34'sd1) >>> 1;
    scale = sat32(48'(rounded));
  endfunction

  function automatic logic signed [31:0] round_shift(input logic signed [31:0] value, input logic [2:0] shift);
    logic signed [32:0] biased;
    biased = 33'(value) + (33'sd1 <<< (shift - 3'd1));
    round_shift = 32'(biased >>> shift);
  endfunction

  logic signed [31:0] s32_re, s32_im, prev_re, prev_im, cut_re, cut_im, new_re, new_im, diagonal_hold;
  always_ff @(posedge gclk) begin
    if (phase == 3'd0) begin
      s32_re <= scale(lane_re);
      s32_im <= scale(lane_im);
    end
    if (phase == 3'd3) begin
      prev_re <= (kind == DIAGONAL && half) ? rdata[63:32] : rdata[31:0];
      prev_im <= rdata[63:32];
      cut_re <= round_shift((kind == DIAGONAL && half) ? rdata[63:32] : rdata[31:0], lambda_m);
      cut_im <= round_shift(rdata[63:32], lambda_m);
    end
    if (phase == 3'd4) begin
      if (pass_fresh && kind == CROSS) begin
        new_re <= s32_re;
        new_im <= s32_im;
      end else if (pass_fresh) begin
        new_re <= sat32(48'(s32_re) <<< lambda_m);
        new_im <= sat32(48'(s32_im) <<< lambda_m);
      end else begin
        new_re <= sat32(48'(prev_re) - 48'(cut_re) + 48'(s32_re));
        new_im <= sat32(48'(prev_im) - 48'(cut_im) + 48'(s32_im));
      end
    end
    if (phase == 3'd5 && kind == DIAGONAL && !half) diagonal_hold <= new_re;
  end

  // macro port, the writeback first and the solver in every other cycle
  logic wb_read, wb_write, wb_req;
  assign wb_read = busy && kind != NONE && phase == 3'd0 && !pass_fresh;
  assign wb_write = busy && phase == 3'd5 && (kind == OFF_DIAGONAL || kind == CROSS || (kind == DIAGONAL && half));
  assign wb_req = wb_read || wb_write;
  assign sol_grant = !wb_req;

  logic ram_ce, ram_we;
  logic [6:0] ram_addr;
  logic [63:0] ram_wdata;
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= wb_req || sol_req;
      ram_we <= wb_req ? wb_write : sol_we;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_read) ram_addr <= {!pass_set, word};
    else if (wb_write) ram_addr <= {pass_set, word};
    else ram_addr <= sol_addr;
    if (wb_write && kind == DIAGONAL) ram_wdata <= {new_re, diagonal_hold};
    else if (wb_write) ram_wdata <= {new_im, new_re};
    else ram_wdata <= sol_wdata;
  end

  thc_sram_128x64 u_correlation_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(rdata)
  );

  // the solve of the previous capture has written its residuals before the first cross-correlation writeback
  always_ff @(posedge clk) begin
    if (!rst && !kill && wb_strobe && int'(wb_round) == R_ROUNDS && !pass_fresh)
      assert (!solver_busy) else $error("solve still running at the first cross-correlation writeback");
  end

endmodule
