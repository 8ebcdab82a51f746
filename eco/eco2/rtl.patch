--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/mdp_picker.sv",
     "rtl/mdp_ingress.sv",
     "rtl/mdp_ahb_slave.sv",
+    "rtl/mdp_stall.sv",
     "rtl/mdp_core_slice.sv",
     "rtl/ackee_mdp.sv"
   ],
diff -ruN a/rtl/ackee_mdp.sv b/rtl/ackee_mdp.sv
--- a/rtl/ackee_mdp.sv
+++ b/rtl/ackee_mdp.sv
@@ -204,6 +204,55 @@
     .sync_out (status_ack_fabric)
   );
 
+  // STALL STATUS AND ITS SYNCHRONIZERS
+  logic stall;
+  logic stall_fabric;
+  logic stall_clear_request;
+  logic stall_clear_request_core;
+  logic stall_clear_ack;
+  logic stall_clear_ack_fabric;
+
+  mdp_stall u_stall (
+    .clk           (core_clk),
+    .rst_n         (core_rst_n),
+    .not_ready     ({core7_rd1_not_ready, core7_rd0_not_ready, core6_rd1_not_ready, core6_rd0_not_ready,
+                     core5_rd1_not_ready, core5_rd0_not_ready, core4_rd1_not_ready, core4_rd0_not_ready,
+                     core3_rd1_not_ready, core3_rd0_not_ready, core2_rd1_not_ready, core2_rd0_not_ready,
+                     core1_rd1_not_ready, core1_rd0_not_ready, core0_rd1_not_ready, core0_rd0_not_ready}),
+    .clear_request (stall_clear_request_core),
+    .clear_ack     (stall_clear_ack),
+    .stall         (stall)
+  );
+
+  // The bit is core-domain state, so its synchronizer is reset by neither
+  // reset: a fabric reset alone leaves the bit as it was, and a read in the
+  // first cycle after it returns the bit.
+  mdp_sync u_stall_sync (
+    .clk      (fabric_clk),
+    .rst_n    (1'b1),
+    .async_in (stall),
+    .sync_out (stall_fabric)
+  );
+
+  // The clear is fabric-domain state, so the fabric side of its handshake is
+  // reset by the fabric reset, the acknowledge synchronizer to acknowledged,
+  // and its core side by neither reset.
+  mdp_sync u_stall_clear_request_sync (
+    .clk      (core_clk),
+    .rst_n    (1'b1),
+    .async_in (stall_clear_request),
+    .sync_out (stall_clear_request_core)
+  );
+
+  mdp_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_stall_clear_ack_sync (
+    .clk      (fabric_clk),
+    .rst_n    (fabric_rst_n),
+    .async_in (stall_clear_ack),
+    .sync_out (stall_clear_ack_fabric)
+  );
+
   // INGRESS
   logic [7:0]   stage_write;
   logic [255:0] stage_words;
@@ -249,11 +298,14 @@
     .ahb_hreadyout  (ahb_hreadyout),
     .ahb_hresp      (ahb_hresp),
     .enable         (fabric_enable),
-    .core_rst_n     (core_rst_n_fabric),
-    .status_rst_n   (status_rst_n),
-    .status_request (status_request),
-    .status_ack     (status_ack_fabric),
-    .status_hold    (status_hold)
+    .core_rst_n          (core_rst_n_fabric),
+    .status_rst_n        (status_rst_n),
+    .status_request      (status_request),
+    .status_ack          (status_ack_fabric),
+    .status_hold         (status_hold),
+    .stall_clear_request (stall_clear_request),
+    .stall_clear_ack     (stall_clear_ack_fabric),
+    .stall               (stall_fabric)
   );
 
   // CORE SLICES
diff -ruN a/rtl/mdp_ahb_slave.sv b/rtl/mdp_ahb_slave.sv
--- a/rtl/mdp_ahb_slave.sv
+++ b/rtl/mdp_ahb_slave.sv
@@ -24,7 +24,11 @@
   output logic         status_rst_n,
   output logic         status_request,
   input  logic         status_ack,      // synchronized
-  input  logic [127:0] status_hold      // core domain, stable while acknowledged
+  input  logic [127:0] status_hold,     // core domain, stable while acknowledged
+
+  output logic         stall_clear_request,
+  input  logic         stall_clear_ack,  // synchronized
+  input  logic         stall             // synchronized
 );
 
   // ADDRESS PHASE
@@ -106,6 +110,29 @@
 
   assign status_request = request_q;
 
+  // STALL CLEAR HANDSHAKE
+  // A write of 1 to STALL[0] stays pending until the request can be raised,
+  // which is once the acknowledge of the last request has been seen low, so a
+  // write in the return of a handshake is not lost. The request is then held
+  // until the acknowledge is seen high.
+  logic clear_write;
+  logic clear_pending_q;
+  logic clear_request_q;
+
+  assign clear_write = write_q && word_q == 6'h01 && ahb_hwdata[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_pending_q <= 1'b0;
+      clear_request_q <= 1'b0;
+    end else begin
+      clear_pending_q <= (clear_pending_q || clear_write) && (clear_request_q || stall_clear_ack);
+      clear_request_q <= !stall_clear_ack && (clear_request_q || clear_pending_q || clear_write);
+    end
+  end
+
+  assign stall_clear_request = clear_request_q;
+
   // READ DATA
   logic [15:0] core_status;
   logic [31:0] status_word;
@@ -124,6 +151,8 @@
   always_comb begin
     if (word_q == 6'h00)
       ahb_hrdata = {24'd0, enable_q};
+    else if (word_q == 6'h01)
+      ahb_hrdata = {31'd0, stall};
     else if (word_q == 6'h02)
       ahb_hrdata = 32'(STAGING_DEPTH);
     else if (status_selected)
diff -ruN a/rtl/mdp_stall.sv b/rtl/mdp_stall.sv
--- a/rtl/mdp_stall.sv
+++ b/rtl/mdp_stall.sv
@@ -0,0 +1,39 @@
+// Sticky stall bit of the read ports, with the core side of its clear handshake.
+module mdp_stall (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic [15:0] not_ready,       // every read port's output
+  input  logic        clear_request,   // synchronized
+  output logic        clear_ack,
+  output logic        stall
+);
+
+  // CLEAR HANDSHAKE
+  // The acknowledge follows the request, so the bit is cleared once, on the
+  // rising edge of the request. It is kept off the core reset, so that a core
+  // reset alone never moves a handshake in progress.
+  logic clear_ack_q;
+  logic clear;
+
+  always_ff @(posedge clk) begin
+    clear_ack_q <= clear_request;
+  end
+
+  assign clear = clear_request && !clear_ack_q;
+  assign clear_ack = clear_ack_q;
+
+  // STICKY BIT
+  // A stall in the cycle of a clear wins.
+  logic stall_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      stall_q <= 1'b0;
+    else
+      stall_q <= not_ready != 16'd0 || (stall_q && !clear);
+  end
+
+  assign stall = stall_q;
+
+endmodule
