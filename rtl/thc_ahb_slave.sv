module thc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_h,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        bus_req,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata
);

  typedef enum logic [1:0] {
    DATA,
    LAUNCH,
    WAIT
  } phase_t;

  phase_t phase;
  logic   handshake_rst;
  logic   ack_seen;
  logic   start;
  logic   refused;
  logic   pending;
  logic   launch;
  logic   done;

  // handshake, hclk end
  assign handshake_rst = !hresetn | core_rst_h;

  thc_sync #(.STAGES(2)) u_ack_sync (
    .clk (hclk),
    .rst (handshake_rst),
    .d   (bus_ack),
    .q   (ack_seen)
  );

  // address phase decode
  assign start   = hsel & hready & htrans[1];
  assign refused = hsize != 3'd2 || haddr[1:0] != 2'd0 || core_rst_h;

  // hreadyout low with hresp low is a wait state, with hresp high the first error cycle
  assign pending = !hreadyout && !hresp;

  // a new request waits until the acknowledge of the previous one has fallen
  assign launch = pending && phase != WAIT && !ack_seen;
  assign done   = pending && phase == WAIT && ack_seen;

  // core_rst_h rises asynchronously, so each response decision samples it in one flop only. A completion that meets the
  // reset edge only stays a wait state, and the error follows one cycle later, because the reset lasts several hclk edges.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
      phase     <= DATA;
    end else if (hreadyout) begin
      hreadyout <= !start;
      hresp     <= start && refused;
      hrdata    <= '0;
      phase     <= DATA;
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= done && !bus_err && !core_rst_h;
      hresp     <= done ? bus_err : core_rst_h;
      hrdata    <= done && !bus_err && !core_rst_h && !bus_write ? bus_rdata : '0;
      if (launch) begin
        phase <= WAIT;
      end else if (phase == DATA) begin
        phase <= LAUNCH;
      end
    end
  end

  // request and transfer words
  always_ff @(posedge hclk) begin
    if (handshake_rst) begin
      bus_req <= 1'b0;
    end else if (launch) begin
      bus_req <= 1'b1;
    end else if (done) begin
      bus_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hreadyout && start) begin
      bus_write <= hwrite;
      bus_addr  <= haddr;
    end
  end

  always_ff @(posedge hclk) begin
    if (pending && phase == DATA) begin
      bus_wdata <= hwdata;
    end
  end

endmodule
