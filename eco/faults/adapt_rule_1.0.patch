deliberate test bug: the clear rule of release 1.0, in which setting ADAPT again does not clear the adaptation

--- a/build/thc-1.1/src/rtl/thc_registers.sv
+++ b/build/thc-1.1/src/rtl/thc_registers.sv
@@ -239,8 +239,7 @@
 
       apply <= boundary;
       tap_load <= boundary && use_result;
-      // a restart of ADAPT clears after the due solve, so no logged step is replayed into a capture that holds it
-      clear <= boundary && (software_clear || (use_result && (step_up || step_down)) || (adapt_staged && !adapt));
+      clear <= boundary && (software_clear || (use_result && (step_up || step_down)));
       delay_mode <= 2'd0;
       if (apply) record <= adapt && distance >= $signed({4'd0, delay});
 
