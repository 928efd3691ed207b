module thc_datapath (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [15:0]   tx_i,
  input  logic [15:0]   tx_q,
  input  logic          tx_valid,
  input  logic [15:0]   rx0_in_i,
  input  logic [15:0]   rx0_in_q,
  input  logic          rx0_in_valid,
  input  logic [15:0]   rx1_in_i,
  input  logic [15:0]   rx1_in_q,
  input  logic          rx1_in_valid,
  input  logic [15:0]   rx2_in_i,
  input  logic [15:0]   rx2_in_q,
  input  logic          rx2_in_valid,
  input  logic [15:0]   rx3_in_i,
  input  logic [15:0]   rx3_in_q,
  input  logic          rx3_in_valid,
  input  logic          bypass,
  input  logic          order,
  input  logic [31:0]   nco_fcw,
  input  logic [9:0]    delay,
  input  logic          apply,
  input  logic [1:0]    delay_mode,
  input  logic          tap_load,
  input  logic [1023:0] tap_next,
  output logic [15:0]   rx0_out_i,
  output logic [15:0]   rx0_out_q,
  output logic          rx0_out_valid,
  output logic [15:0]   rx1_out_i,
  output logic [15:0]   rx1_out_q,
  output logic          rx1_out_valid,
  output logic [15:0]   rx2_out_i,
  output logic [15:0]   rx2_out_q,
  output logic          rx2_out_valid,
  output logic [15:0]   rx3_out_i,
  output logic [15:0]   rx3_out_q,
  output logic          rx3_out_valid,
  output logic          rx_strobe,
  output logic          tx_strobe,
  output logic          smp_valid,
  output logic [31:0]   smp_ref,
  output logic [127:0]  smp_err,
  output logic [1023:0] taps
);

  // transmit input register
  logic [31:0] transmit;

  always_ff @(posedge clk) begin
    transmit <= {tx_q, tx_i};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_strobe <= 1'b0;
    end else begin
      tx_strobe <= tx_valid;
    end
  end

  // order and frequency word of each transmit sample, carried to the harmonic generator
  logic        transmit_clk;
  logic        transmit_order;
  logic [31:0] transmit_fcw;
  logic        interp_clk;
  logic        interp_order;
  logic [31:0] interp_fcw;
  logic        first_valid;
  logic [31:0] first_even;
  logic [31:0] first_odd;

  thc_clock_gate u_transmit_gate (
    .clk     (clk),
    .en      (tx_strobe),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (transmit_clk)
  );

  always_ff @(posedge transmit_clk) begin
    transmit_order <= order;
    transmit_fcw <= nco_fcw;
  end

  thc_clock_gate u_interp_gate (
    .clk     (clk),
    .en      (first_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (interp_clk)
  );

  always_ff @(posedge interp_clk) begin
    interp_order <= transmit_order;
    interp_fcw <= transmit_fcw;
  end

  // interpolators
  // the centre tap of the first reaches the second 12 cycles after the filtered sample, one input per 12 cycles
  logic [3:0]  split_step;
  logic        split_fire;
  logic        second_valid;
  logic [31:0] second_even;
  logic [31:0] second_odd;

  thc_halfband_interp #(.TAPS(23)) u_interp1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (tx_strobe),
    .in_sample (transmit),
    .out_valid (first_valid),
    .out_even  (first_even),
    .out_odd   (first_odd)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      split_step <= '0;
    end else if (first_valid) begin
      split_step <= 4'd1;
    end else if (split_step == 4'd12) begin
      split_step <= '0;
    end else if (split_step != '0) begin
      split_step <= split_step + 4'd1;
    end
  end

  assign split_fire = split_step == 4'd12;

  thc_halfband_interp #(.TAPS(11)) u_interp2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (first_valid | split_fire),
    .in_sample (split_fire ? first_odd : first_even),
    .out_valid (second_valid),
    .out_even  (second_even),
    .out_odd   (second_odd)
  );

  // harmonic generator, NCO and mixer
  logic [31:0] rotation_even;
  logic [31:0] rotation_odd;
  logic [31:0] harmonic;
  logic        harmonic_even;
  logic        harmonic_odd;

  thc_nco u_nco (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (second_valid),
    .fcw           (interp_fcw),
    .rotation_even (rotation_even),
    .rotation_odd  (rotation_odd)
  );

  thc_harmonic u_harmonic (
    .clk           (clk),
    .rst           (rst),
    .start         (second_valid),
    .sample_even   (second_even),
    .sample_odd    (second_odd),
    .order         (interp_order),
    .rotation_even (rotation_even),
    .rotation_odd  (rotation_odd),
    .harmonic      (harmonic),
    .harmonic_even (harmonic_even),
    .harmonic_odd  (harmonic_odd)
  );

  // decimator
  logic        reference_valid;
  logic [31:0] reference_sample;

  thc_halfband_decim u_decim (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .harmonic_even (harmonic_even),
    .harmonic_odd  (harmonic_odd),
    .harmonic      (harmonic),
    .out_valid     (reference_valid),
    .out_sample    (reference_sample)
  );

  // receive phase
  // phase is 1 in the cycle after rx_strobe, and active marks the cycles that form an estimate
  logic [3:0] phase;
  logic       active;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      active <= 1'b0;
    end else if (rx_strobe) begin
      phase <= 4'd1;
      active <= 1'b1;
    end else if (phase == 4'd11) begin
      phase <= '0;
      active <= 1'b0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rx_strobe && active))
        else $error("receive samples less than 12 cycles apart");
    end
  end

  // history and reference line
  logic [31:0] reference;

  thc_history u_history (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sample_valid (reference_valid),
    .sample       (reference_sample),
    .rx_strobe    (rx_strobe),
    .phase        (phase),
    .active       (active),
    .delay        (delay),
    .apply        (apply),
    .delay_mode   (delay_mode),
    .reference    (reference),
    .head         (smp_ref)
  );

  // branch cancellers
  logic [15:0] in_i [4];
  logic [15:0] in_q [4];
  logic [3:0]  in_valid;
  logic [15:0] out_i [4];
  logic [15:0] out_q [4];
  logic [3:0]  out_valid;
  logic [3:0]  sampled;

  assign in_i = '{rx0_in_i, rx1_in_i, rx2_in_i, rx3_in_i};
  assign in_q = '{rx0_in_q, rx1_in_q, rx2_in_q, rx3_in_q};
  assign in_valid = {rx3_in_valid, rx2_in_valid, rx1_in_valid, rx0_in_valid};

  for (genvar b = 0; b < 4; b++) begin : u_branch
    thc_branch u_canceller (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_i      (in_i[b]),
      .in_q      (in_q[b]),
      .in_valid  (in_valid[b]),
      .bypass    (bypass),
      .phase     (phase),
      .active    (active),
      .reference (reference),
      .apply     (apply),
      .tap_load  (tap_load),
      .tap_next  (tap_next[256 * b +: 256]),
      .out_i     (out_i[b]),
      .out_q     (out_q[b]),
      .out_valid (out_valid[b]),
      .sampled   (sampled[b]),
      .residual  (smp_err[32 * b +: 32]),
      .taps      (taps[256 * b +: 256])
    );
  end

  assign rx_strobe = sampled[0];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (sampled == '0 || sampled == '1)
        else $error("receive strobes of the four branches apart");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= rx_strobe;
    end
  end

  assign rx0_out_i = out_i[0];
  assign rx0_out_q = out_q[0];
  assign rx0_out_valid = out_valid[0];
  assign rx1_out_i = out_i[1];
  assign rx1_out_q = out_q[1];
  assign rx1_out_valid = out_valid[1];
  assign rx2_out_i = out_i[2];
  assign rx2_out_q = out_q[2];
  assign rx2_out_valid = out_valid[2];
  assign rx3_out_i = out_i[3];
  assign rx3_out_q = out_q[3];
  assign rx3_out_valid = out_valid[3];

endmodule
