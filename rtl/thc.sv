module thc #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  input  logic [15:0] rx0_in_i,
  input  logic [15:0] rx0_in_q,
  input  logic        rx0_in_valid,
  input  logic [15:0] rx1_in_i,
  input  logic [15:0] rx1_in_q,
  input  logic        rx1_in_valid,
  input  logic [15:0] rx2_in_i,
  input  logic [15:0] rx2_in_q,
  input  logic        rx2_in_valid,
  input  logic [15:0] rx3_in_i,
  input  logic [15:0] rx3_in_q,
  input  logic        rx3_in_valid,
  output logic [15:0] rx0_out_i,
  output logic [15:0] rx0_out_q,
  output logic        rx0_out_valid,
  output logic [15:0] rx1_out_i,
  output logic [15:0] rx1_out_q,
  output logic        rx1_out_valid,
  output logic [15:0] rx2_out_i,
  output logic [15:0] rx2_out_q,
  output logic        rx2_out_valid,
  output logic [15:0] rx3_out_i,
  output logic [15:0] rx3_out_q,
  output logic        rx3_out_valid,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  logic          rst_core;
  logic          core_rst_h;
  logic          rst_fabric;
  logic          rst_bus;

  logic          bus_req;
  logic          bus_write;
  logic [11:0]   bus_addr;
  logic [31:0]   bus_wdata;
  logic          bus_ack;
  logic [31:0]   bus_rdata;
  logic          bus_err;

  logic          bypass;
  logic          order;
  logic [31:0]   nco_fcw;
  logic [9:0]    delay;
  logic          apply;
  logic [1:0]    delay_mode;
  logic          tap_load;
  logic [1023:0] tap_next;
  logic          rx_strobe;
  logic          tx_strobe;
  logic          smp_valid;
  logic [31:0]   smp_ref;
  logic [127:0]  smp_err;
  logic [1023:0] taps;

  // reset synchronizers
  thc_reset_sync #(.STAGES(3)) u_rst_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  thc_reset_sync #(.STAGES(2)) u_rst_core_h (
    .clk       (hclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_h)
  );

  thc_reset_sync #(.STAGES(3)) u_rst_fabric (
    .clk       (clk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst       (rst_fabric)
  );

  assign rst_bus = rst_core | rst_fabric;

  // bus interface
  thc_ahb_slave u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .core_rst_h (core_rst_h),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .bus_err    (bus_err),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata)
  );

  // registers and adaptation
  thc_adaptation #(.LANES(LANES)) u_adaptation (
    .clk        (clk),
    .rst        (rst_core),
    .rst_bus    (rst_bus),
    .scan_en    (scan_en),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .bus_err    (bus_err),
    .rx_strobe  (rx_strobe),
    .tx_strobe  (tx_strobe),
    .smp_valid  (smp_valid),
    .smp_ref    (smp_ref),
    .smp_err    (smp_err),
    .taps       (taps),
    .bypass     (bypass),
    .order      (order),
    .nco_fcw    (nco_fcw),
    .delay      (delay),
    .apply      (apply),
    .delay_mode (delay_mode),
    .tap_load   (tap_load),
    .tap_next   (tap_next)
  );

  // reference path and cancellers
  thc_datapath u_datapath (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_valid      (tx_valid),
    .rx0_in_i      (rx0_in_i),
    .rx0_in_q      (rx0_in_q),
    .rx0_in_valid  (rx0_in_valid),
    .rx1_in_i      (rx1_in_i),
    .rx1_in_q      (rx1_in_q),
    .rx1_in_valid  (rx1_in_valid),
    .rx2_in_i      (rx2_in_i),
    .rx2_in_q      (rx2_in_q),
    .rx2_in_valid  (rx2_in_valid),
    .rx3_in_i      (rx3_in_i),
    .rx3_in_q      (rx3_in_q),
    .rx3_in_valid  (rx3_in_valid),
    .bypass        (bypass),
    .order         (order),
    .nco_fcw       (nco_fcw),
    .delay         (delay),
    .apply         (apply),
    .delay_mode    (delay_mode),
    .tap_load      (tap_load),
    .tap_next      (tap_next),
    .rx0_out_i     (rx0_out_i),
    .rx0_out_q     (rx0_out_q),
    .rx0_out_valid (rx0_out_valid),
    .rx1_out_i     (rx1_out_i),
    .rx1_out_q     (rx1_out_q),
    .rx1_out_valid (rx1_out_valid),
    .rx2_out_i     (rx2_out_i),
    .rx2_out_q     (rx2_out_q),
    .rx2_out_valid (rx2_out_valid),
    .rx3_out_i     (rx3_out_i),
    .rx3_out_q     (rx3_out_q),
    .rx3_out_valid (rx3_out_valid),
    .rx_strobe     (rx_strobe),
    .tx_strobe     (tx_strobe),
    .smp_valid     (smp_valid),
    .smp_ref       (smp_ref),
    .smp_err       (smp_err),
    .taps          (taps)
  );

  // tied low until the layout stitches the chains
  assign scan_out = '0;

endmodule
