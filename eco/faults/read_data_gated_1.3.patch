deliberate test bug: the read data register of each 256x32 wrapper on the macro's gated clock

--- a/build/thc-1.3/src/rtl/thc_sram_256x32.sv
+++ b/build/thc-1.3/src/rtl/thc_sram_256x32.sv
@@ -37,7 +37,7 @@
     read_pending <= ce & ~we;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge macro_clk) begin
     if (read_pending) begin
       rdata <= macro_rdata;
     end
