diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/thc_sync.sv",
     "rtl/thc_reset_sync.sv",
     "rtl/thc_clock_gate.sv",
+    "rtl/thc_macro_clock_gate.sv",
     "rtl/thc_sram_256x32.sv",
     "rtl/thc_sram_128x64.sv",
     "rtl/thc_nco_table.sv",
@@ -55,6 +56,7 @@
     "top": "thc_tb",
     "files": [
       "tb/models/ICGx1_ASAP7_75t_L.v",
+      "tb/models/ICGx8DC_ASAP7_75t_L.v",
       "tb/models/AND2x2_ASAP7_75t_L.v",
       "tb/models/fakeram7_256x32.v",
       "tb/models/fakeram7_128x64.v",
diff -ruN a/rtl/thc_capture.sv b/rtl/thc_capture.sv
--- a/rtl/thc_capture.sv
+++ b/rtl/thc_capture.sv
@@ -137,6 +137,8 @@
     assign read = rd_active && rd_set == SET;
     thc_sram_256x32 u_ram (
       .clk(clk),
+      .rst(rst),
+      .scan_en(scan_en),
       .ce(write || read),
       .we(write),
       .addr(write ? wr_index : rd_index),
diff -ruN a/rtl/thc_correlation.sv b/rtl/thc_correlation.sv
--- a/rtl/thc_correlation.sv
+++ b/rtl/thc_correlation.sv
@@ -212,6 +212,8 @@
 
   thc_sram_128x64 u_correlation_ram (
     .clk(clk),
+    .rst(rst),
+    .scan_en(scan_en),
     .ce(ram_ce),
     .we(ram_we),
     .addr(ram_addr),
diff -ruN a/rtl/thc_history.sv b/rtl/thc_history.sv
--- a/rtl/thc_history.sv
+++ b/rtl/thc_history.sv
@@ -140,6 +140,8 @@
   for (genvar m = 0; m < 4; m++) begin : u_history_ram
     thc_sram_256x32 u_ram (
       .clk   (clk),
+      .rst   (rst),
+      .scan_en (scan_en),
       .ce    (read_enable[m] | write_enable[m]),
       .we    (write_enable[m]),
       .addr  (ram_address),
diff -ruN a/rtl/thc_macro_clock_gate.sv b/rtl/thc_macro_clock_gate.sv
--- a/rtl/thc_macro_clock_gate.sv
+++ b/rtl/thc_macro_clock_gate.sv
@@ -0,0 +1,17 @@
+module thc_macro_clock_gate (
+  input  logic clk,
+  input  logic en,
+  input  logic rst,
+  input  logic scan_en,
+  output logic gclk
+);
+
+  // the gate alone drives the macro's clock pin, so it is the strongest of the kit
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .GCLK (gclk),
+    .ENA  (en | rst),
+    .SE   (scan_en),
+    .CLK  (clk)
+  );
+
+endmodule
diff -ruN a/rtl/thc_sram_128x64.sv b/rtl/thc_sram_128x64.sv
--- a/rtl/thc_sram_128x64.sv
+++ b/rtl/thc_sram_128x64.sv
@@ -1,5 +1,7 @@
 module thc_sram_128x64 (
   input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -10,12 +12,23 @@
   logic [63:0] macro_rdata;
   logic        read_pending;
 
+  // the macro is clocked only in a cycle that reads or writes, while the read flag and the output register run on clk,
+  // because the data are taken at the edge after the read, when the chip enable is often low
+  logic macro_clk;
+  thc_macro_clock_gate u_macro_gate (
+    .clk     (clk),
+    .en      (ce),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
     .rd_out  (macro_rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
diff -ruN a/rtl/thc_sram_256x32.sv b/rtl/thc_sram_256x32.sv
--- a/rtl/thc_sram_256x32.sv
+++ b/rtl/thc_sram_256x32.sv
@@ -1,5 +1,7 @@
 module thc_sram_256x32 (
   input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -10,12 +12,23 @@
   logic [31:0] macro_rdata;
   logic        read_pending;
 
+  // the macro is clocked only in a cycle that reads or writes, while the read flag and the output register run on clk,
+  // because the data are taken at the edge after the read, when the chip enable is often low
+  logic macro_clk;
+  thc_macro_clock_gate u_macro_gate (
+    .clk     (clk),
+    .en      (ce),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
     .rd_out  (macro_rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
diff -ruN a/tb/models/ICGx8DC_ASAP7_75t_L.v b/tb/models/ICGx8DC_ASAP7_75t_L.v
--- a/tb/models/ICGx8DC_ASAP7_75t_L.v
+++ b/tb/models/ICGx8DC_ASAP7_75t_L.v
@@ -0,0 +1,19 @@
+module ICGx8DC_ASAP7_75t_L (
+  output wire GCLK,
+  input  wire ENA,
+  input  wire SE,
+  input  wire CLK
+);
+
+  reg enable_latch;
+
+  // latch open while CLK is low
+  always_latch begin
+    if (!CLK) begin
+      enable_latch = ENA | SE;
+    end
+  end
+
+  assign GCLK = CLK & enable_latch;
+
+endmodule
