diff -ruN a/rtl/ackee_mdp.sv b/rtl/ackee_mdp.sv
--- a/rtl/ackee_mdp.sv
+++ b/rtl/ackee_mdp.sv
@@ -274,6 +274,7 @@
     .wb_valid      (core0_wb_valid),
     .wb_addr       (core0_wb_addr),
     .wb_data       (core0_wb_data),
+    .wb_hold       (core0_wb_hold),
     .wait_valid    (core0_wait_valid),
     .wait_thread   (core0_wait_thread),
     .enable        (core_enable[0]),
@@ -301,6 +302,7 @@
     .wb_valid      (core1_wb_valid),
     .wb_addr       (core1_wb_addr),
     .wb_data       (core1_wb_data),
+    .wb_hold       (core1_wb_hold),
     .wait_valid    (core1_wait_valid),
     .wait_thread   (core1_wait_thread),
     .enable        (core_enable[1]),
@@ -328,6 +330,7 @@
     .wb_valid      (core2_wb_valid),
     .wb_addr       (core2_wb_addr),
     .wb_data       (core2_wb_data),
+    .wb_hold       (core2_wb_hold),
     .wait_valid    (core2_wait_valid),
     .wait_thread   (core2_wait_thread),
     .enable        (core_enable[2]),
@@ -355,6 +358,7 @@
     .wb_valid      (core3_wb_valid),
     .wb_addr       (core3_wb_addr),
     .wb_data       (core3_wb_data),
+    .wb_hold       (core3_wb_hold),
     .wait_valid    (core3_wait_valid),
     .wait_thread   (core3_wait_thread),
     .enable        (core_enable[3]),
@@ -382,6 +386,7 @@
     .wb_valid      (core4_wb_valid),
     .wb_addr       (core4_wb_addr),
     .wb_data       (core4_wb_data),
+    .wb_hold       (core4_wb_hold),
     .wait_valid    (core4_wait_valid),
     .wait_thread   (core4_wait_thread),
     .enable        (core_enable[4]),
@@ -409,6 +414,7 @@
     .wb_valid      (core5_wb_valid),
     .wb_addr       (core5_wb_addr),
     .wb_data       (core5_wb_data),
+    .wb_hold       (core5_wb_hold),
     .wait_valid    (core5_wait_valid),
     .wait_thread   (core5_wait_thread),
     .enable        (core_enable[5]),
@@ -436,6 +442,7 @@
     .wb_valid      (core6_wb_valid),
     .wb_addr       (core6_wb_addr),
     .wb_data       (core6_wb_data),
+    .wb_hold       (core6_wb_hold),
     .wait_valid    (core6_wait_valid),
     .wait_thread   (core6_wait_thread),
     .enable        (core_enable[6]),
@@ -463,6 +470,7 @@
     .wb_valid      (core7_wb_valid),
     .wb_addr       (core7_wb_addr),
     .wb_data       (core7_wb_data),
+    .wb_hold       (core7_wb_hold),
     .wait_valid    (core7_wait_valid),
     .wait_thread   (core7_wait_thread),
     .enable        (core_enable[7]),
@@ -474,16 +482,7 @@
   );
 
   // TIE-OFFS
-  // The writeback hold stays low in this revision, and the scan outputs are
-  // driven once the flow inserts the chains.
-  assign core0_wb_hold = 1'b0;
-  assign core1_wb_hold = 1'b0;
-  assign core2_wb_hold = 1'b0;
-  assign core3_wb_hold = 1'b0;
-  assign core4_wb_hold = 1'b0;
-  assign core5_wb_hold = 1'b0;
-  assign core6_wb_hold = 1'b0;
-  assign core7_wb_hold = 1'b0;
+  // The scan outputs are driven once the flow inserts the chains.
   assign scan_out = 16'd0;
 
 endmodule
diff -ruN a/rtl/mdp_core_slice.sv b/rtl/mdp_core_slice.sv
--- a/rtl/mdp_core_slice.sv
+++ b/rtl/mdp_core_slice.sv
@@ -18,6 +18,7 @@
   input  logic         wb_valid,
   input  logic [7:0]   wb_addr,
   input  logic [31:0]  wb_data,
+  output logic         wb_hold,
   input  logic         wait_valid,
   input  logic [2:0]   wait_thread,
 
@@ -55,6 +56,7 @@
   logic       port_busy;
   logic       pick;
   logic [2:0] pick_thread;
+  logic       pair_waiting;
   logic       pair_grant;
   logic [2:0] pair_thread;
   logic [1:0] pair_index;
@@ -70,6 +72,7 @@
     .port_busy        (port_busy),
     .pick             (pick),
     .pick_thread      (pick_thread),
+    .pair_waiting     (pair_waiting),
     .pair_grant       (pair_grant),
     .pair_thread      (pair_thread),
     .pair_index       (pair_index),
@@ -79,6 +82,7 @@
   // WRITE PORT
   logic        writeback_valid;
   logic [7:0]  writeback_addr;
+  logic        held_writeback;
   logic [1:0]  pair_empty;
   logic        write_enable;
   logic [6:0]  write_row;
@@ -91,9 +95,14 @@
     .wb_valid        (wb_valid),
     .wb_addr         (wb_addr),
     .wb_data         (wb_data),
+    .wait_valid      (wait_valid),
+    .wait_thread     (wait_thread),
+    .wb_hold         (wb_hold),
     .writeback_valid (writeback_valid),
     .writeback_addr  (writeback_addr),
     .port_busy       (port_busy),
+    .held_writeback  (held_writeback),
+    .pair_waiting    (pair_waiting),
     .pair_grant      (pair_grant),
     .pair_thread     (pair_thread),
     .pair_index      (pair_index),
@@ -107,11 +116,13 @@
 
   // FULL/EMPTY BITS
   logic [2:0] lookup_thread_0;
-  logic [2:0] lookup_register_0;
+  logic [4:0] lookup_register_0;
   logic [2:0] lookup_thread_1;
-  logic [2:0] lookup_register_1;
+  logic [4:0] lookup_register_1;
   logic       lookup_full_0;
   logic       lookup_full_1;
+  logic       lookup_held_0;
+  logic       lookup_held_1;
 
   mdp_full_empty u_full_empty (
     .clk               (clk),
@@ -123,6 +134,8 @@
     .wait_bits         (wait_bits),
     .writeback_valid   (writeback_valid),
     .writeback_addr    (writeback_addr),
+    .hold              (wb_hold),
+    .held_writeback    (held_writeback),
     .pick              (pick),
     .pick_thread       (pick_thread),
     .pair_grant        (pair_grant),
@@ -132,9 +145,11 @@
     .lookup_thread_0   (lookup_thread_0),
     .lookup_register_0 (lookup_register_0),
     .lookup_full_0     (lookup_full_0),
+    .lookup_held_0     (lookup_held_0),
     .lookup_thread_1   (lookup_thread_1),
     .lookup_register_1 (lookup_register_1),
-    .lookup_full_1     (lookup_full_1)
+    .lookup_full_1     (lookup_full_1),
+    .lookup_held_1     (lookup_held_1)
   );
 
   // READ PORTS AND BANKS
@@ -155,6 +170,7 @@
     .lookup_thread   (lookup_thread_0),
     .lookup_register (lookup_register_0),
     .lookup_full     (lookup_full_0),
+    .lookup_held     (lookup_held_0),
     .write_enable    (write_enable),
     .write_row       (write_row),
     .write_mask      (write_mask),
@@ -174,6 +190,7 @@
     .lookup_thread   (lookup_thread_1),
     .lookup_register (lookup_register_1),
     .lookup_full     (lookup_full_1),
+    .lookup_held     (lookup_held_1),
     .write_enable    (write_enable),
     .write_row       (write_row),
     .write_mask      (write_mask),
diff -ruN a/rtl/mdp_full_empty.sv b/rtl/mdp_full_empty.sv
--- a/rtl/mdp_full_empty.sv
+++ b/rtl/mdp_full_empty.sv
@@ -12,6 +12,8 @@
 
   input  logic       writeback_valid,
   input  logic [7:0] writeback_addr,
+  input  logic       hold,                // waits and writebacks are held in this cycle
+  input  logic       held_writeback,      // writeback_addr is the held writeback's
 
   input  logic       pick,
   input  logic [2:0] pick_thread,
@@ -22,11 +24,13 @@
   output logic [1:0] pair_empty,
 
   input  logic [2:0] lookup_thread_0,
-  input  logic [2:0] lookup_register_0,   // low bits of an argument register number
+  input  logic [4:0] lookup_register_0,
   output logic       lookup_full_0,
+  output logic       lookup_held_0,
   input  logic [2:0] lookup_thread_1,
-  input  logic [2:0] lookup_register_1,
-  output logic       lookup_full_1
+  input  logic [4:0] lookup_register_1,
+  output logic       lookup_full_1,
+  output logic       lookup_held_1
 );
 
   // A full bit is indexed {thread, n} for argument register a(n), which is x(10 + n).
@@ -39,17 +43,23 @@
   endfunction
 
   // WAIT PIN STAGE
+  // A wait presented in a hold cycle is registered but takes no effect. Only
+  // the lookup sees it, so that a read of the same cycle finds the thread's
+  // arguments empty, as it would if the wait were taken. The seen flag needs
+  // no reset, because after a reset edge it meets only invalid reads.
   logic       wait_valid_p1;
+  logic       wait_seen_p1;
   logic [2:0] wait_thread_p1;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       wait_valid_p1 <= 1'b0;
     else
-      wait_valid_p1 <= wait_valid;
+      wait_valid_p1 <= wait_valid && !hold;
   end
 
   always_ff @(posedge clk) begin
+    wait_seen_p1 <= wait_valid;
     wait_thread_p1 <= wait_thread;
   end
 
@@ -121,22 +131,29 @@
   // change made at the edge at which it registers the bit. The set and clear
   // terms are compared against the looked-up index rather than selected out of
   // full_next, which keeps the picker out of the 64-way select. At a reset edge
-  // every bit becomes full.
+  // every bit becomes full. The index compare with the writeback also finds
+  // the held writeback's register, with the two upper register bits added.
   logic [5:0] lookup_index_0;
+  logic       lookup_writeback_0;
   logic       lookup_set_0;
   logic       lookup_clear_0;
   logic [5:0] lookup_index_1;
+  logic       lookup_writeback_1;
   logic       lookup_set_1;
   logic       lookup_clear_1;
 
-  assign lookup_index_0 = argument_index(lookup_thread_0, lookup_register_0);
-  assign lookup_set_0 = (writeback_set && writeback_index == lookup_index_0) || (pair_grant && pair_base[5:1] == lookup_index_0[5:1]);
-  assign lookup_clear_0 = wait_valid_p1 && wait_thread_p1 == lookup_thread_0;
+  assign lookup_index_0 = argument_index(lookup_thread_0, lookup_register_0[2:0]);
+  assign lookup_writeback_0 = writeback_index == lookup_index_0;
+  assign lookup_set_0 = (writeback_set && lookup_writeback_0) || (pair_grant && pair_base[5:1] == lookup_index_0[5:1]);
+  assign lookup_clear_0 = wait_seen_p1 && wait_thread_p1 == lookup_thread_0;
   assign lookup_full_0 = !rst_n || ((full_q[lookup_index_0] || lookup_set_0) && !lookup_clear_0);
+  assign lookup_held_0 = held_writeback && lookup_writeback_0 && writeback_addr[4:3] == lookup_register_0[4:3];
 
-  assign lookup_index_1 = argument_index(lookup_thread_1, lookup_register_1);
-  assign lookup_set_1 = (writeback_set && writeback_index == lookup_index_1) || (pair_grant && pair_base[5:1] == lookup_index_1[5:1]);
-  assign lookup_clear_1 = wait_valid_p1 && wait_thread_p1 == lookup_thread_1;
+  assign lookup_index_1 = argument_index(lookup_thread_1, lookup_register_1[2:0]);
+  assign lookup_writeback_1 = writeback_index == lookup_index_1;
+  assign lookup_set_1 = (writeback_set && lookup_writeback_1) || (pair_grant && pair_base[5:1] == lookup_index_1[5:1]);
+  assign lookup_clear_1 = wait_seen_p1 && wait_thread_p1 == lookup_thread_1;
   assign lookup_full_1 = !rst_n || ((full_q[lookup_index_1] || lookup_set_1) && !lookup_clear_1);
+  assign lookup_held_1 = held_writeback && lookup_writeback_1 && writeback_addr[4:3] == lookup_register_1[4:3];
 
 endmodule
diff -ruN a/rtl/mdp_picker.sv b/rtl/mdp_picker.sv
--- a/rtl/mdp_picker.sv
+++ b/rtl/mdp_picker.sv
@@ -15,6 +15,7 @@
   output logic       pick,
   output logic [2:0] pick_thread,
 
+  output logic       pair_waiting,
   output logic       pair_grant,
   output logic [2:0] pair_thread,
   output logic [1:0] pair_index,
@@ -41,7 +42,8 @@
   assign next_drop = next_valid_q && (next_dropped_q || (wait_take && wait_take_thread == next_thread_q));
 
   // GRANT AND COMPLETION
-  assign pair_grant = current_valid_q && !current_drop && !port_busy;
+  assign pair_waiting = current_valid_q && !current_drop;
+  assign pair_grant = pair_waiting && !port_busy;
   assign pair_thread = current_thread_q;
   assign pair_index = current_pair_q;
   assign complete = current_drop || (pair_grant && current_pair_q == 2'd3);
diff -ruN a/rtl/mdp_read_pipe.sv b/rtl/mdp_read_pipe.sv
--- a/rtl/mdp_read_pipe.sv
+++ b/rtl/mdp_read_pipe.sv
@@ -9,8 +9,9 @@
   output logic        rd_not_ready,
 
   output logic [2:0]  lookup_thread,
-  output logic [2:0]  lookup_register,   // low bits of the register number
+  output logic [4:0]  lookup_register,
   input  logic        lookup_full,       // full bit just after the next edge
+  input  logic        lookup_held,       // register of the writeback held in the last cycle
 
   input  logic        write_enable,
   input  logic [6:0]  write_row,
@@ -38,7 +39,7 @@
   end
 
   assign lookup_thread = addr_p1[7:5];
-  assign lookup_register = addr_p1[2:0];
+  assign lookup_register = addr_p1[4:0];
 
   // MACRO ADDRESS STAGE
   logic       valid_p2;
@@ -49,12 +50,14 @@
 
   // Only the pin stage is reset. A read presented before a core reset still
   // completes, and one presented during it enters the pipe as invalid.
+  // A read of the held writeback's register is taken as a read of an empty
+  // argument register, so it returns not-ready.
   always_ff @(posedge clk) begin
     valid_p2 <= valid_p1;
     addr_p2 <= addr_p1;
-    full_p2 <= lookup_full;
+    full_p2 <= lookup_full && !lookup_held;
     x0_p2 <= addr_p1[4:0] == 5'd0;
-    argument_p2 <= addr_p1[4:0] >= 5'd10 && addr_p1[4:0] <= 5'd17;
+    argument_p2 <= (addr_p1[4:0] >= 5'd10 && addr_p1[4:0] <= 5'd17) || lookup_held;
   end
 
   assign macro_read = valid_p2;
diff -ruN a/rtl/mdp_write_arbiter.sv b/rtl/mdp_write_arbiter.sv
--- a/rtl/mdp_write_arbiter.sv
+++ b/rtl/mdp_write_arbiter.sv
@@ -6,11 +6,16 @@
   input  logic         wb_valid,
   input  logic [7:0]   wb_addr,
   input  logic [31:0]  wb_data,          // one cycle after wb_valid
+  input  logic         wait_valid,
+  input  logic [2:0]   wait_thread,
+  output logic         wb_hold,
 
   output logic         writeback_valid,  // writeback number, registered
   output logic [7:0]   writeback_addr,
   output logic         port_busy,        // the writeback takes the port at the next edge
+  output logic         held_writeback,   // writeback_addr is that of a held writeback, not to x0
 
+  input  logic         pair_waiting,     // the current pair asks for the port
   input  logic         pair_grant,
   input  logic [2:0]   pair_thread,
   input  logic [1:0]   pair_index,
@@ -23,6 +28,39 @@
   output logic [63:0]  write_data
 );
 
+  // WRITEBACK HOLD
+  // The hold is raised after an edge at which the pair lost the port for the
+  // second time running, when the writeback registered at that edge will take
+  // the port from it a third time. The pair then wins the edge after the hold
+  // cycle. A wait of the pair's thread registered at that edge drops the pair
+  // instead, so it raises no hold.
+  logic loss;
+  logic loss_q;
+  logic hold_q;
+  logic wb_writes;
+  logic held_writeback_q;
+
+  assign loss = pair_waiting && port_busy;
+  assign wb_writes = wb_valid && wb_addr[4:0] != 5'd0;
+
+  // Neither flag needs a reset. No pair waits in the cycle after a reset edge,
+  // and the only reads that a stale held flag meets were presented during the
+  // reset, so they are invalid.
+  always_ff @(posedge clk) begin
+    loss_q <= loss;
+    held_writeback_q <= hold_q && wb_writes;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      hold_q <= 1'b0;
+    else
+      hold_q <= loss && loss_q && !hold_q && wb_writes && !(wait_valid && wait_thread == pair_thread);
+  end
+
+  assign wb_hold = hold_q;
+  assign held_writeback = held_writeback_q;
+
   // WRITEBACK NUMBER
   logic       wb_valid_p1;
   logic [7:0] wb_addr_p1;
@@ -31,7 +69,7 @@
     if (!rst_n)
       wb_valid_p1 <= 1'b0;
     else
-      wb_valid_p1 <= wb_valid;
+      wb_valid_p1 <= wb_valid && !hold_q;
   end
 
   always_ff @(posedge clk) begin
