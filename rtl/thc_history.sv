module thc_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic        rx_strobe,
  input  logic [3:0]  phase,
  input  logic        active,
  input  logic [9:0]  delay,
  input  logic        apply,
  input  logic [1:0]  delay_mode,
  output logic [31:0] reference,
  output logic [31:0] head
);

  // held reference sample, written at phase 1, which no read uses
  logic        hold_clk;
  logic [31:0] write_data;
  logic [9:0]  write_address;
  logic        write_pending;
  logic        write_slot;

  thc_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (sample_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_data <= sample;
  end

  assign write_slot = write_pending & (phase == 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_address <= '0;
    end else begin
      write_pending <= sample_valid | (write_pending & ~write_slot);
      if (write_slot) begin
        write_address <= write_address + 10'd1;
      end
    end
  end

  // receive sample count
  logic [9:0] count;
  logic       count_wrapped;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      count_wrapped <= 1'b0;
    end else if (rx_strobe) begin
      count <= count + 10'd1;
      if (count == 10'd1023) begin
        count_wrapped <= 1'b1;
      end
    end
  end

  // read addresses for the next sample, at phase 1 with the new delay
  logic        step_up;
  logic        step_down;
  logic [9:0]  index;
  logic        index_negative;
  logic        earlier_negative;
  logic        address_clk;
  logic [9:0]  address_first;
  logic [9:0]  address_second;
  logic        read_first;
  logic        read_second;
  logic        zero_first;
  logic        zero_second;
  logic        two_reads;

  assign step_up = apply & (delay_mode == 2'd1);
  assign step_down = apply & (delay_mode == 2'd2);
  assign index = count - delay;
  assign index_negative = ~count_wrapped & (count < delay);
  assign earlier_negative = ~count_wrapped & (count <= delay);

  thc_clock_gate u_address_gate (
    .clk     (clk),
    .en      (active & (phase == 4'd1)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      two_reads <= 1'b0;
    end else begin
      read_first <= ~step_up;
      read_second <= step_down;
      two_reads <= step_down;
    end
  end

  always_ff @(posedge address_clk) begin
    address_first <= step_down ? index - 10'd1 : index;
    address_second <= index;
    zero_first <= step_down ? earlier_negative : index_negative;
    zero_second <= index_negative;
  end

  // macros
  logic        request_first;
  logic        request_second;
  logic [31:0] read_data [4];
  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [7:0]  ram_address;

  assign request_first = active & (phase == 4'd2) & read_first & ~zero_first;
  assign request_second = active & (phase == 4'd3) & read_second & ~zero_second;

  always_comb begin
    if (write_slot) begin
      ram_address = write_address[7:0];
    end else if (phase == 4'd2) begin
      ram_address = address_first[7:0];
    end else begin
      ram_address = address_second[7:0];
    end
    for (int m = 0; m < 4; m++) begin
      write_enable[m] = write_slot & (write_address[9:8] == 2'(m));
      read_enable[m] = (request_first & (address_first[9:8] == 2'(m))) |
                       (request_second & (address_second[9:8] == 2'(m)));
    end
  end

  for (genvar m = 0; m < 4; m++) begin : u_history_ram
    thc_sram_256x32 u_ram (
      .clk   (clk),
      .ce    (read_enable[m] | write_enable[m]),
      .we    (write_enable[m]),
      .addr  (ram_address),
      .wdata (write_data),
      .rdata (read_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 4; m++) begin
        assert (!(read_enable[m] && write_enable[m]))
          else $error("history macro %0d read and written in one cycle", m);
      end
      assert (!(sample_valid && write_pending && !write_slot))
        else $error("history sample overwritten before its write");
    end
  end

  // reference line
  logic        line_clk;
  logic [31:0] line [8];
  logic [31:0] value_first;
  logic [31:0] value_second;

  assign value_first = zero_first ? '0 : read_data[address_first[9:8]];
  assign value_second = zero_second ? '0 : read_data[address_second[9:8]];

  thc_clock_gate u_line_gate (
    .clk     (clk),
    .en      (active & (((phase == 4'd1) & ~step_up) | ((phase == 4'd4) & read_first) |
                        ((phase == 4'd5) & read_second))),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  // a step down shifts the old entries by two and fills v[1] and v[0] from the two reads
  always_ff @(posedge line_clk) begin
    if (rst) begin
      for (int k = 0; k < 8; k++) begin
        line[k] <= '0;
      end
    end else if (phase == 4'd1) begin
      for (int k = 2; k < 8; k++) begin
        line[k] <= step_down ? line[k - 2] : line[k - 1];
      end
      if (!step_down) begin
        line[1] <= line[0];
      end
    end else if (phase == 4'd4 && two_reads) begin
      line[1] <= value_first;
    end else if (phase == 4'd4) begin
      line[0] <= value_first;
    end else begin
      line[0] <= value_second;
    end
  end

  assign head = line[0];

  // line operand for the branches, v[7] down to v[0]
  // at phase 1 the line has not moved yet, so v[7] of the new line is taken from its old place
  always_ff @(posedge clk) begin
    if (phase == 4'd1) begin
      if (step_up) begin
        reference <= line[7];
      end else if (step_down) begin
        reference <= line[5];
      end else begin
        reference <= line[6];
      end
    end else begin
      reference <= line[3'(4'd8 - phase)];
    end
  end

endmodule
