deliberate test bug: the macro gate of each 256x32 wrapper opens one cycle after the chip enable

--- a/build/thc-1.3/src/rtl/thc_sram_256x32.sv
+++ b/build/thc-1.3/src/rtl/thc_sram_256x32.sv
@@ -14,10 +14,11 @@
 
   // the macro is clocked only in a cycle that reads or writes, while the read flag and the output register run on clk,
   // because the data are taken at the edge after the read, when the chip enable is often low
-  logic macro_clk;
+  logic macro_clk, ce_late;
+  always_ff @(posedge clk) ce_late <= ce;
   thc_macro_clock_gate u_macro_gate (
     .clk     (clk),
-    .en      (ce),
+    .en      (ce_late),
     .rst     (rst),
     .scan_en (scan_en),
     .gclk    (macro_clk)
