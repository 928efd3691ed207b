module thc_capture #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 smp_valid,
  input  logic [31:0]          smp_ref,
  input  logic [127:0]         smp_err,
  input  logic                 record,
  input  logic                 kill,
  output logic [255:0]         line,
  output logic [127:0]         residual,
  output logic [3*LANES-1:0]   sel_a,
  output logic [4*LANES-1:0]   sel_b,
  output logic                 ctl_valid,
  output logic                 ctl_load,
  output logic                 ctl_add,
  output logic                 ctl_last,
  output logic                 wb_strobe,
  output logic [3:0]           wb_round,
  output logic                 wb_set,
  output logic                 pass_start,
  output logic                 pass_read_end
);

  localparam int R_ROUNDS = (36 + LANES - 1) / LANES;
  localparam int C_ROUNDS = (32 + LANES - 1) / LANES;
  localparam int ROUNDS = R_ROUNDS + C_ROUNDS;

  // operands of a lane in a round as {j, k}, where k of 8 and above selects residual k - 8
  function automatic logic [6:0] select_of(input logic [3:0] round, input int lane);
    int entry;
    int count;
    select_of = '0;
    if (int'(round) < R_ROUNDS) entry = int'(round) * LANES + lane;
    else entry = 36 + (int'(round) - R_ROUNDS) * LANES + lane;
    if (entry < 8) begin
      select_of = {3'(entry), 4'(entry)};
    end else if (entry < 36) begin
      count = 8;
      for (int j = 0; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          if (count == entry) select_of = {3'(j), 4'(k)};
          count++;
        end
      end
    end else if (entry < 68) begin
      select_of = {3'((entry - 36) % 8), 4'(8 + (entry - 36) / 8)};
    end
  endfunction

  // write side
  logic [7:0] smp_count;
  logic recording;
  logic take;
  assign take = (smp_count == 8'd0) ? record : recording;

  logic wr_valid, wr_last;
  logic [7:0] wr_index;
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_count <= '0;
      recording <= 1'b0;
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      wr_index <= '0;
    end else begin
      if (smp_valid) begin
        smp_count <= smp_count + 8'd1;
        recording <= take;
        wr_index <= smp_count;
        wr_last <= smp_count == 8'd255;
      end
      wr_valid <= smp_valid && take && !kill;
      if (kill) recording <= 1'b0;
    end
  end

  logic wr_gclk;
  thc_clock_gate u_write_gate (
    .clk(clk),
    .en(smp_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(wr_gclk)
  );

  logic [159:0] wr_data;
  always_ff @(posedge wr_gclk) begin
    wr_data <= {smp_err, smp_ref};
  end

  // read sequencer
  logic rd_active, rd_final, rd_set, wr_set;
  logic [7:0] rd_index;
  logic [3:0] rd_round;
  logic start;
  assign rd_final = rd_active && rd_index == 8'd255 && rd_round == 4'(ROUNDS - 1);
  assign start = wr_valid && wr_last && (!rd_active || rd_final) && !kill;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_active <= 1'b0;
      rd_index <= '0;
      rd_round <= '0;
      rd_set <= 1'b0;
      wr_set <= 1'b0;
      pass_start <= 1'b0;
      pass_read_end <= 1'b0;
    end else begin
      pass_start <= start;
      pass_read_end <= rd_final && !kill;
      if (kill) begin
        rd_active <= 1'b0;
      end else if (start) begin
        rd_active <= 1'b1;
        rd_index <= '0;
        rd_round <= '0;
        rd_set <= wr_set;
        wr_set <= !wr_set;
      end else if (rd_active) begin
        rd_index <= rd_index + 8'd1;
        if (rd_index == 8'd255) rd_round <= rd_round + 4'd1;
        if (rd_final) rd_active <= 1'b0;
      end
    end
  end

  // capture macros, set 0 at 0..4 and set 1 at 5..9
  logic [31:0] rdata [10];
  for (genvar q = 0; q < 10; q++) begin : u_capture_ram
    localparam logic SET = q >= 5;
    localparam int STREAM = q % 5;
    logic write, read;
    assign write = wr_valid && wr_set == SET;
    assign read = rd_active && rd_set == SET;
    thc_sram_256x32 u_ram (
      .clk(clk),
      .ce(write || read),
      .we(write),
      .addr(write ? wr_index : rd_index),
      .wdata(wr_data[32*STREAM +: 32]),
      .rdata(rdata[q])
    );
  end

  // read tags while the macro answers
  logic tag1_valid, tag2_valid, tag1_set, tag2_set;
  logic [7:0] tag1_index, tag2_index;
  logic [3:0] tag1_round, tag2_round;
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= rd_active;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_index <= rd_index;
    tag1_round <= rd_round;
    tag1_set <= rd_set;
    tag2_index <= tag1_index;
    tag2_round <= tag1_round;
    tag2_set <= tag1_set;
  end

  // broadcast of u[i], its seven predecessors and the residuals
  logic line_gclk;
  thc_clock_gate u_line_gate (
    .clk(clk),
    .en(tag2_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    line <= {line[223:0], tag2_set ? rdata[5] : rdata[0]};
    for (int b = 0; b < 4; b++) begin
      residual[32*b +: 32] <= tag2_set ? rdata[6 + b] : rdata[1 + b];
    end
    if (tag2_index == 8'd0) begin
      for (int l = 0; l < LANES; l++) begin
        {sel_a[3*l +: 3], sel_b[4*l +: 4]} <= select_of(tag2_round, l);
      end
    end
  end

  // accumulator control, then the writeback strobe when the lanes hold their sums
  logic [4:0] wb_valid_pipe;
  logic [3:0] wb_round_pipe [5];
  logic [4:0] wb_set_pipe;
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      ctl_valid <= 1'b0;
      ctl_load <= 1'b0;
      ctl_add <= 1'b0;
      ctl_last <= 1'b0;
      wb_valid_pipe <= '0;
    end else begin
      ctl_valid <= tag2_valid;
      ctl_load <= tag2_valid && tag2_index == 8'd7;
      ctl_add <= tag2_valid && tag2_index >= 8'd8;
      ctl_last <= tag2_valid && tag2_index == 8'd255;
      wb_valid_pipe <= {wb_valid_pipe[3:0], ctl_last};
    end
  end

  logic [3:0] ctl_round;
  logic ctl_set;
  always_ff @(posedge clk) begin
    ctl_round <= tag2_round;
    ctl_set <= tag2_set;
    wb_round_pipe[0] <= ctl_round;
    wb_set_pipe[0] <= ctl_set;
    for (int s = 1; s < 5; s++) begin
      wb_round_pipe[s] <= wb_round_pipe[s-1];
      wb_set_pipe[s] <= wb_set_pipe[s-1];
    end
  end

  assign wb_strobe = wb_valid_pipe[4];
  assign wb_round = wb_round_pipe[4];
  assign wb_set = wb_set_pipe[4];

  // the write set is never the set being read
  always_ff @(posedge clk) begin
    if (!rst) assert (!(wr_valid && rd_active && wr_set == rd_set))
      else $error("capture write into the set being read");
  end

endmodule
