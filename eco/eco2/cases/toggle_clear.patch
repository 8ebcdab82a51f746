diff -ruN a/rtl/mdp_ahb_slave.sv b/rtl/mdp_ahb_slave.sv
--- a/rtl/mdp_ahb_slave.sv
+++ b/rtl/mdp_ahb_slave.sv
@@ -109,8 +109,8 @@
       clear_pending_q <= 1'b0;
       clear_request_q <= 1'b0;
     end else begin
-      clear_pending_q <= (clear_pending_q || clear_write) && (clear_request_q || stall_clear_ack);
-      clear_request_q <= !stall_clear_ack && (clear_request_q || clear_pending_q || clear_write);
+      clear_pending_q <= 1'b0;
+      clear_request_q <= clear_request_q ^ clear_write;
     end
   end
 
diff -ruN a/rtl/mdp_stall.sv b/rtl/mdp_stall.sv
--- a/rtl/mdp_stall.sv
+++ b/rtl/mdp_stall.sv
@@ -20,7 +20,7 @@
     clear_ack_q <= clear_request;
   end
 
-  assign clear = clear_request && !clear_ack_q;
+  assign clear = clear_request != clear_ack_q;
   assign clear_ack = clear_ack_q;
 
   // STICKY BIT
