diff -ruN a/rtl/ackee_mdp.sv b/rtl/ackee_mdp.sv
--- a/rtl/ackee_mdp.sv
+++ b/rtl/ackee_mdp.sv
@@ -283,7 +283,7 @@
     .status_ack          (status_ack_fabric),
     .status_hold         (status_hold),
     .stall_clear_request (stall_clear_request),
-    .stall_clear_ack     (stall_clear_ack_fabric),
+    .stall_clear_ack     (stall_clear_ack),
     .stall               (stall_fabric)
   );
 
