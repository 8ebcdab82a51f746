Deliberate test bug: the reads of a hold cycle ignore the held wait, as the first ECO 1 patch did.
diff -ruN a/rtl/mdp_full_empty.sv b/rtl/mdp_full_empty.sv
--- a/rtl/mdp_full_empty.sv
+++ b/rtl/mdp_full_empty.sv
@@ -145,14 +145,14 @@
   assign lookup_index_0 = argument_index(lookup_thread_0, lookup_register_0[2:0]);
   assign lookup_writeback_0 = writeback_index == lookup_index_0;
   assign lookup_set_0 = (writeback_set && lookup_writeback_0) || (pair_grant && pair_base[5:1] == lookup_index_0[5:1]);
-  assign lookup_clear_0 = wait_seen_p1 && wait_thread_p1 == lookup_thread_0;
+  assign lookup_clear_0 = wait_valid_p1 && wait_thread_p1 == lookup_thread_0;
   assign lookup_full_0 = !rst_n || ((full_q[lookup_index_0] || lookup_set_0) && !lookup_clear_0);
   assign lookup_held_0 = held_writeback && lookup_writeback_0 && writeback_addr[4:3] == lookup_register_0[4:3];
 
   assign lookup_index_1 = argument_index(lookup_thread_1, lookup_register_1[2:0]);
   assign lookup_writeback_1 = writeback_index == lookup_index_1;
   assign lookup_set_1 = (writeback_set && lookup_writeback_1) || (pair_grant && pair_base[5:1] == lookup_index_1[5:1]);
-  assign lookup_clear_1 = wait_seen_p1 && wait_thread_p1 == lookup_thread_1;
+  assign lookup_clear_1 = wait_valid_p1 && wait_thread_p1 == lookup_thread_1;
   assign lookup_full_1 = !rst_n || ((full_q[lookup_index_1] || lookup_set_1) && !lookup_clear_1);
   assign lookup_held_1 = held_writeback && lookup_writeback_1 && writeback_addr[4:3] == lookup_register_1[4:3];
 
