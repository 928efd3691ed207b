module thc_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] fcw,
  output logic [31:0] rotation_even,
  output logic [31:0] rotation_odd
);

  // four lookups per pair: T[i] and T[255 - i] of the even sample, then of the odd one
  logic [1:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (start) begin
      step <= 2'd1;
    end else if (step != '0) begin
      step <= step + 2'd1;
    end
  end

  // frequency word of the pair
  logic        frequency_clk;
  logic [31:0] frequency;

  thc_clock_gate u_frequency_gate (
    .clk     (clk),
    .en      (start),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    frequency <= fcw;
  end

  // phase, advanced after each sample's second lookup
  logic        phase_clk;
  logic [31:0] phase;

  thc_clock_gate u_phase_gate (
    .clk     (clk),
    .en      (step[0]),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + frequency;
    end
  end

  // quarter-wave table
  logic [7:0]  index;
  logic [14:0] value;

  assign index = phase[29:22] ^ {8{step[0]}};

  thc_nco_table u_table (
    .index (index),
    .value (value)
  );

  // lookups, with the quadrant of their phase
  logic        lookup_clk;
  logic [16:0] lookup [4];

  thc_clock_gate u_lookup_gate (
    .clk     (clk),
    .en      (start | (step != '0)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup[0] <= {phase[31:30], value};
    for (int k = 1; k < 4; k++) begin
      lookup[k] <= lookup[k - 1];
    end
  end

  // sin and cos from T[i] and T[255 - i] by quadrant
  function automatic logic [31:0] rotation(input logic [16:0] direct, input logic [14:0] mirrored);
    logic [1:0]  quadrant;
    logic [15:0] sine;
    logic [15:0] cosine;
    quadrant = direct[16:15];
    sine = quadrant[0] ? {1'b0, mirrored} : {1'b0, direct[14:0]};
    cosine = quadrant[0] ? {1'b0, direct[14:0]} : {1'b0, mirrored};
    if (quadrant[1]) begin
      sine = -sine;
    end
    if (quadrant[1] ^ quadrant[0]) begin
      cosine = -cosine;
    end
    return {sine, cosine};
  endfunction

  assign rotation_even = rotation(lookup[3], lookup[2][14:0]);
  assign rotation_odd = rotation(lookup[1], lookup[0][14:0]);

endmodule
