Deliberate test bug: a held writeback to x0 is marked as held, as the first ECO 1 patch did, so a read of x0 returns not-ready.
diff -ruN a/rtl/mdp_write_arbiter.sv b/rtl/mdp_write_arbiter.sv
--- a/rtl/mdp_write_arbiter.sv
+++ b/rtl/mdp_write_arbiter.sv
@@ -48,7 +48,7 @@
   // reset, so they are invalid.
   always_ff @(posedge clk) begin
     loss_q <= loss;
-    held_writeback_q <= hold_q && wb_writes;
+    held_writeback_q <= hold_q && wb_valid;
   end
 
   always_ff @(posedge clk) begin
