module thc_adaptation #(
  parameter int LANES = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_bus,
  input  logic          scan_en,
  input  logic          bus_req,
  input  logic          bus_write,
  input  logic [11:0]   bus_addr,
  input  logic [31:0]   bus_wdata,
  output logic          bus_ack,
  output logic [31:0]   bus_rdata,
  output logic          bus_err,
  input  logic          rx_strobe,
  input  logic          tx_strobe,
  input  logic          smp_valid,
  input  logic [31:0]   smp_ref,
  input  logic [127:0]  smp_err,
  input  logic [1023:0] taps,
  output logic          bypass,
  output logic          order,
  output logic [31:0]   nco_fcw,
  output logic [9:0]    delay,
  output logic          apply,
  output logic [1:0]    delay_mode,
  output logic          tap_load,
  output logic [1023:0] tap_next
);

  logic clear, kill, record;
  logic delay_steer, nco_steer;
  logic [2:0] lambda_m;
  logic [4:0] nco_gain, steer_ratio;
  logic [31:0] steer_min;
  logic result_valid, step_up, step_down, range_refused;
  logic [31:0] nco_correction;
  logic [31:0] tap_word;
  logic tap_grant;
  logic solver_tap_req;
  logic [4:0] solver_tap_index, steering_tap_index;

  // a clear at a boundary discards the capture being recorded, the pass in flight and the pending solve
  assign kill = apply && clear;

  thc_registers u_registers (
    .clk(clk),
    .rst(rst),
    .rst_bus(rst_bus),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .bus_err(bus_err),
    .rx_strobe(rx_strobe),
    .tx_strobe(tx_strobe),
    .taps(taps),
    .tap_index(solver_tap_req ? solver_tap_index : steering_tap_index),
    .tap_word(tap_word),
    .tap_grant(tap_grant),
    .result_valid(result_valid),
    .step_up(step_up),
    .step_down(step_down),
    .range_refused(range_refused),
    .nco_correction(nco_correction),
    .bypass(bypass),
    .order(order),
    .nco_fcw(nco_fcw),
    .delay(delay),
    .apply(apply),
    .delay_mode(delay_mode),
    .tap_load(tap_load),
    .clear(clear),
    .record(record),
    .delay_steer(delay_steer),
    .nco_steer(nco_steer),
    .lambda_m(lambda_m),
    .nco_gain(nco_gain),
    .steer_min(steer_min),
    .steer_ratio(steer_ratio)
  );

  // capture and lane schedule
  logic [255:0] line;
  logic [127:0] residual;
  logic [3*LANES-1:0] sel_a;
  logic [4*LANES-1:0] sel_b;
  logic ctl_valid, ctl_load, ctl_add, ctl_last;
  logic wb_strobe, wb_set;
  logic [3:0] wb_round;
  logic pass_start, pass_read_end;

  thc_capture #(.LANES(LANES)) u_capture (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_ref(smp_ref),
    .smp_err(smp_err),
    .record(record),
    .kill(kill),
    .line(line),
    .residual(residual),
    .sel_a(sel_a),
    .sel_b(sel_b),
    .ctl_valid(ctl_valid),
    .ctl_load(ctl_load),
    .ctl_add(ctl_add),
    .ctl_last(ctl_last),
    .wb_strobe(wb_strobe),
    .wb_round(wb_round),
    .wb_set(wb_set),
    .pass_start(pass_start),
    .pass_read_end(pass_read_end)
  );

  // correlation lanes
  logic [33*LANES-1:0] sum_re, sum_im;
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    thc_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .kill(kill),
      .line(line),
      .residual(residual),
      .sel_a(sel_a[3*l +: 3]),
      .sel_b(sel_b[4*l +: 4]),
      .ctl_valid(ctl_valid),
      .ctl_load(ctl_load),
      .ctl_add(ctl_add),
      .ctl_last(ctl_last),
      .sum_re(sum_re[33*l +: 33]),
      .sum_im(sum_im[33*l +: 33])
    );
  end

  // correlation store, shared with the solver
  logic pass_done, done_set, solver_busy;
  logic sol_req, sol_we, sol_grant;
  logic [6:0] sol_addr;
  logic [63:0] sol_wdata, correlation_rdata;

  thc_correlation #(.LANES(LANES)) u_correlation (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .kill(kill),
    .lambda_m(lambda_m),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .wb_strobe(wb_strobe),
    .wb_round(wb_round),
    .wb_set(wb_set),
    .pass_done(pass_done),
    .done_set(done_set),
    .solver_busy(solver_busy),
    .sol_req(sol_req),
    .sol_we(sol_we),
    .sol_addr(sol_addr),
    .sol_wdata(sol_wdata),
    .sol_grant(sol_grant),
    .rdata(correlation_rdata)
  );

  logic new_valid, solve_done;
  logic [31:0] new_tap;

  thc_solver #(.LANES(LANES)) u_solver (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .kill(kill),
    .apply(apply),
    .pass_start(pass_start),
    .pass_read_end(pass_read_end),
    .pass_done(pass_done),
    .done_set(done_set),
    .lambda_m(lambda_m),
    .sol_req(sol_req),
    .sol_we(sol_we),
    .sol_addr(sol_addr),
    .sol_wdata(sol_wdata),
    .sol_grant(sol_grant),
    .rdata(correlation_rdata),
    .tap_req(solver_tap_req),
    .tap_index(solver_tap_index),
    .tap_word(tap_word),
    .tap_grant(tap_grant),
    .new_valid(new_valid),
    .new_tap(new_tap),
    .solve_done(solve_done),
    .busy(solver_busy)
  );

  thc_steering u_steering (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .kill(kill),
    .apply(apply),
    .new_valid(new_valid),
    .new_tap(new_tap),
    .solve_done(solve_done),
    .tap_index(steering_tap_index),
    .tap_word(tap_word),
    .tap_grant(tap_grant),
    .delay_steer(delay_steer),
    .nco_steer(nco_steer),
    .steer_min(steer_min),
    .steer_ratio(steer_ratio),
    .nco_gain(nco_gain),
    .delay(delay),
    .tap_next(tap_next),
    .result_valid(result_valid),
    .step_up(step_up),
    .step_down(step_down),
    .range_refused(range_refused),
    .nco_correction(nco_correction)
  );

endmodule
