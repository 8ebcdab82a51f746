diff -ruN a/model/mdp_reference.sv b/model/mdp_reference.sv
--- a/model/mdp_reference.sv
+++ b/model/mdp_reference.sv
@@ -12,6 +12,8 @@
     logic        known;       // data is defined (register written since power-up)
     logic        crossed;     // in the pipe at a core reset edge
     logic        forced;      // full bit clear before a reset edge R+2
+    logic        held;        // register of the writeback held in the request cycle
+    logic        held_wait;   // a0-a7 of the thread of the wait held in the request cycle
     logic [7:0]  addr;
     logic        not_ready;
     logic [31:0] data;
@@ -37,6 +39,11 @@
   int          staged        [CORES];
   int          assigned      [CORES];
 
+  // WRITEBACK HOLD
+  bit hold      [CORES];   // wb_hold in the coming cycle
+  bit lost_last [CORES];   // the current pair lost the port at the last edge
+  int lost_run  [CORES];
+
   // CREDITS AND ERRORS
   int outstanding    [CORES];
   int owed           [CORES];
@@ -91,6 +98,12 @@
   int count_reset_wait;
   int count_reset_beat;
   int count_reset_pairs;
+  int count_hold;
+  int count_held_writeback;
+  int count_held_wait;
+  int count_held_read;
+  int count_held_wait_read;
+  int count_held_x0_read;
 
   int error_count;
 
@@ -118,6 +131,12 @@
     count_reset_wait = 0;
     count_reset_beat = 0;
     count_reset_pairs = 0;
+    count_hold = 0;
+    count_held_writeback = 0;
+    count_held_wait = 0;
+    count_held_read = 0;
+    count_held_wait_read = 0;
+    count_held_x0_read = 0;
     for (int n = 0; n < CORES; n++) begin
       for (int a = 0; a < 256; a++) begin
         regs[n][a] = 32'h0;
@@ -168,6 +187,9 @@
     wait_thread[n] = 3'd0;
     wb_write[n] = 0;
     pair_write[n] = 0;
+    hold[n] = 0;
+    lost_last[n] = 0;
+    lost_run[n] = 0;
   endfunction
 
   // QUERIES
@@ -324,6 +346,7 @@
       slot.crossed = slot.valid;
       slot.forced = slot.valid && slot.addr[4:0] >= 5'd10 && slot.addr[4:0] <= 5'd17
                     && !full[n][slot.addr[7:5]][slot.addr[4:0] - 5'd10];
+      slot.not_ready = slot.valid && slot.held;
       read_pipe[n][r][1] = slot;
 
       slot = '0;
@@ -361,6 +384,8 @@
     bit       wait_now;
     int       wait_target;
     bit       port_taken;
+    bit       lost;
+    bit       hold_next;
     bit       completed;
     int       count;
     int       thread;
@@ -462,11 +487,13 @@
 
     // current message: grant, drop or completion
     completed = 0;
+    lost = 0;
     if (assigned[n] > 0) begin
       if (entry_dropped[n][0]) begin
         completed = 1;
       end else if (port_taken) begin
         count_pair_blocked++;
+        lost = 1;
       end else begin
         pair = entry_pair[n][0];
         thread = entry_thread[n][0];
@@ -525,10 +552,25 @@
     if (initial_done[n] && outstanding[n] + owed[n] + staged[n] + int'(free_pending[n]) != depth)
       report($sformatf("core %0d credit sum %0d+%0d+%0d+%0d", n, outstanding[n], owed[n], staged[n], free_pending[n]));
 
-    // requests sampled at this edge
-    wb_valid[n] = in_wb_valid;
+    // Writeback hold. A pair that lost the port at the last two edges, and
+    // will lose it at the next one to the writeback sampled now, wins the slot
+    // after that, and the writeback of the coming cycle is held.
+    lost_run[n] = lost ? lost_run[n] + 1 : 0;
+    if (lost_run[n] > 3)
+      report($sformatf("core %0d pair lost the port %0d times running", n, lost_run[n]));
+    hold_next = lost && lost_last[n] && !hold[n] && in_wb_valid && in_wb_addr[4:0] != 5'd0
+                && !(in_wait_valid && in_wait_thread == 3'(entry_thread[n][0]));
+    if (hold_next)
+      count_hold++;
+    if (hold[n] && in_wb_valid)
+      count_held_writeback++;
+    if (hold[n] && in_wait_valid)
+      count_held_wait++;
+
+    // requests sampled at this edge, none in a hold cycle
+    wb_valid[n] = in_wb_valid && !hold[n];
     wb_addr[n] = in_wb_addr;
-    wait_valid[n] = in_wait_valid;
+    wait_valid[n] = in_wait_valid && !hold[n];
     wait_thread[n] = in_wait_thread;
 
     // read pipelines
@@ -549,6 +591,8 @@
       thread = int'(slot.addr[7:5]);
       if (slot.valid && number >= 10 && number <= 17)
         slot.not_ready = !full[n][thread][number - 10];
+      if (slot.valid && (slot.held || slot.held_wait))
+        slot.not_ready = 1;
       read_pipe[n][r][1] = slot;
 
       slot = '0;
@@ -556,8 +600,23 @@
       slot.addr = in_rd_addr[8 * r +: 8];
       slot.care = 1;
       slot.known = 1;
+      // A read in a hold cycle returns not-ready for the held writeback's register, x0 aside, and for a0-a7 of
+      // the held wait's thread, as if that wait were taken. A reset edge R+2 sets every full bit, which
+      // overrides the wait but not the writeback.
+      number = int'(slot.addr[4:0]);
+      slot.held = hold[n] && in_wb_valid && in_wb_addr[4:0] != 5'd0 && slot.addr == in_wb_addr;
+      slot.held_wait = hold[n] && in_wait_valid && in_wait_thread == slot.addr[7:5] && number >= 10 && number <= 17;
+      if (slot.valid && slot.held)
+        count_held_read++;
+      if (slot.valid && slot.held_wait)
+        count_held_wait_read++;
+      if (slot.valid && hold[n] && in_wb_valid && in_wb_addr[4:0] == 5'd0 && number == 0)
+        count_held_x0_read++;
       read_pipe[n][r][0] = slot;
     end
+
+    lost_last[n] = lost;
+    hold[n] = hold_next;
   endtask
 
   // ONE CORE_CLK EDGE
diff -ruN a/tb/ackee_mdp_tb.sv b/tb/ackee_mdp_tb.sv
--- a/tb/ackee_mdp_tb.sv
+++ b/tb/ackee_mdp_tb.sv
@@ -9,6 +9,7 @@
   localparam real FABRIC_START = 0.2;       // first fabric_clk rise
   localparam real SNAPSHOT_AGE = 35.0;      // 14 fabric cycles
   localparam int  HISTORY = 96;
+  localparam int  STAGE_SLOTS = 16;
 
   localparam int MODE_IDLE = 0;
   localparam int MODE_RANDOM = 1;
@@ -230,6 +231,16 @@
   bit           wb_data_due     [CORES];
   logic [31:0]  wb_data_value   [CORES];
 
+  // CORE WRITEBACK STAGES
+  // Writebacks and waits of a core are presented in order, and one presented in a hold cycle is presented again.
+  bit           stage_wb_valid    [CORES][STAGE_SLOTS];
+  logic [7:0]   stage_wb_addr     [CORES][STAGE_SLOTS];
+  logic [31:0]  stage_wb_data     [CORES][STAGE_SLOTS];
+  bit           stage_wait_valid  [CORES][STAGE_SLOTS];
+  logic [2:0]   stage_wait_thread [CORES][STAGE_SLOTS];
+  int           stage_head        [CORES];
+  int           stage_count       [CORES];
+
   // VALUES AT THE PINS IN THIS CYCLE
   bit           applied_rst_n;
   bit   [15:0]  applied_rd_valid;
@@ -445,6 +456,8 @@
       wait_thread[n] = 3'd0;
       wb_data_due[n] = 0;
       wb_data_value[n] = 32'h0;
+      stage_head[n] = 0;
+      stage_count[n] = 0;
       disp_credits[n] = 0;
       probe_mode[n] = 0;
       probe_thread[n] = 0;
@@ -576,6 +589,10 @@
   // CORE DOMAIN DRIVER
   task automatic drive_core_inputs();
     int slot;
+    int index;
+    bit present;
+    bit present_wb;
+    bit present_wait;
     slot = cycle_count % 8;
     core_rst_n = !core_reset_request;
     applied_rst_n = !core_reset_request;
@@ -589,18 +606,43 @@
         history_rd_addr[slot][n][r] = rd_addr[n][r];
       end
 
-      wb_valid[n] = req_wb_valid[n];
-      wb_addr[n] = req_wb_valid[n] ? req_wb_addr[n] : 8'(random32());
+      // The core is reset with core_rst_n and forgets what its stage held.
+      if (core_reset_request)
+        stage_count[n] = 0;
+      if (req_wb_valid[n] || req_wait_valid[n]) begin
+        if (stage_count[n] == STAGE_SLOTS) begin
+          fail($sformatf("writeback stage of core %0d overflows", n));
+        end else begin
+          index = (stage_head[n] + stage_count[n]) % STAGE_SLOTS;
+          stage_wb_valid[n][index] = req_wb_valid[n];
+          stage_wb_addr[n][index] = req_wb_addr[n];
+          stage_wb_data[n][index] = req_wb_data[n];
+          stage_wait_valid[n][index] = req_wait_valid[n];
+          stage_wait_thread[n][index] = req_wait_thread[n];
+          stage_count[n]++;
+        end
+      end
+      index = stage_head[n];
+      present = stage_count[n] != 0;
+      if (present && (core_reset_request || wb_hold[n] !== 1'b1)) begin
+        stage_head[n] = (stage_head[n] + 1) % STAGE_SLOTS;
+        stage_count[n]--;
+      end
+
+      present_wb = present && stage_wb_valid[n][index];
+      wb_valid[n] = present_wb;
+      wb_addr[n] = present_wb ? stage_wb_addr[n][index] : 8'(random32());
       wb_data[n] = wb_data_due[n] ? wb_data_value[n] : random32();
-      wb_data_due[n] = req_wb_valid[n];
-      wb_data_value[n] = req_wb_data[n];
-      applied_wb_valid[n] = req_wb_valid[n];
+      wb_data_due[n] = present_wb;
+      wb_data_value[n] = stage_wb_data[n][index];
+      applied_wb_valid[n] = present_wb;
       applied_wb_addr[8 * n +: 8] = wb_addr[n];
       applied_wb_data[32 * n +: 32] = wb_data[n];
 
-      wait_valid[n] = req_wait_valid[n];
-      wait_thread[n] = req_wait_valid[n] ? req_wait_thread[n] : 3'(random32());
-      applied_wait_valid[n] = req_wait_valid[n];
+      present_wait = present && stage_wait_valid[n][index];
+      wait_valid[n] = present_wait;
+      wait_thread[n] = present_wait ? stage_wait_thread[n][index] : 3'(random32());
+      applied_wait_valid[n] = present_wait;
       applied_wait_thread[3 * n +: 3] = wait_thread[n];
     end
 
@@ -625,8 +667,8 @@
               fail($sformatf("core%0d_rd%0d_data %h, expected %h", n, r, rd_data[n][r], model.result_data(n, r)));
           end
         end
-        if (wb_hold[n] !== 1'b0)
-          fail($sformatf("core%0d_wb_hold is %b", n, wb_hold[n]));
+        if (wb_hold[n] !== model.hold[n])
+          fail($sformatf("core%0d_wb_hold %b, expected %b", n, wb_hold[n], model.hold[n]));
       end
       expected_credit = model.credit_vector();
       if (msg_credit !== expected_credit)
@@ -853,6 +895,9 @@
       for (int r = 0; r < 2; r++)
         if (!req_rd_valid[n][r] && chance(read_rate))
           read(n, r, random_read_address());
+      // a core stalled by a hold makes no new writeback or wait
+      if (stage_count[n] != 0)
+        continue;
       if (!req_wb_valid[n] && chance(writeback_rate))
         writeback(n, random_writeback_address(), random32());
       if (!req_wait_valid[n] && chance(wait_rate))
@@ -1427,6 +1472,12 @@
                model.count_reset_read_through, model.count_reset_read_full, model.count_reset_read_zeroed,
                model.count_reset_write, model.count_reset_writeback, model.count_reset_wait,
                model.count_reset_beat, model.count_reset_pairs);
+    if (model.count_hold != 0) begin
+      $display("writeback hold: holds %0d, held writebacks %0d, held waits %0d",
+               model.count_hold, model.count_held_writeback, model.count_held_wait);
+      $display("reads in a hold cycle: of the held register %0d, of the held wait's thread %0d, of x0 with x0 held %0d",
+               model.count_held_read, model.count_held_wait_read, model.count_held_x0_read);
+    end
     if (count_status_checked != 0)
       $display("CORE_STATUS reads: checked %0d, changed within the last fabric period %0d",
                count_status_checked, count_status_fresh);
@@ -2816,6 +2867,189 @@
     check_settled_status(8'hff);
   endtask
 
+  // Stages a message for thread t of core n and presents a writeback to a plain register of thread 0 in every
+  // cycle after the beat, so that the first pair loses the port. Returns at the start of the first hold cycle.
+  task automatic run_to_hold(int n, int t, output logic [255:0] words);
+    int guard;
+    thread_wait(n, t);
+    cycle();
+    idle(3);
+    beat(n, 8);
+    words = req_msg_words;
+    cycle();
+    guard = 0;
+    while (wb_hold[n] !== 1'b1 && guard < 8) begin
+      writeback(n, address(0, 1 + guard), random32());
+      cycle();
+      guard++;
+    end
+    if (wb_hold[n] !== 1'b1)
+      fail($sformatf("no writeback hold on core %0d", n));
+  endtask
+
+  // writeback hold: when it is raised, what a hold cycle takes, reads in a hold cycle
+  task automatic test_writeback_hold();
+    logic [255:0] words;
+    logic [31:0]  value;
+    logic [31:0]  other;
+    bit           hold_expected;
+    int           holds;
+    int           held_waits;
+    int           held_writebacks;
+    int           held_reads;
+    int           held_wait_reads;
+    int           held_x0_reads;
+    bring_up(8'hff);
+    holds = model.count_hold;
+    held_waits = model.count_held_wait;
+    held_writebacks = model.count_held_writeback;
+    held_reads = model.count_held_read;
+    held_wait_reads = model.count_held_wait_read;
+    held_x0_reads = model.count_held_x0_read;
+
+    // A writeback in every cycle from the cycle after the beat (cycle 0) on. Each pair loses the port three
+    // cycles running, the third time in a hold cycle (5, 9, 13 and 17), and wins the edge after the next
+    // (7, 11, 15 and 19), so a0 to a7 fill one pair every four cycles.
+    thread_wait(0, 2);
+    cycle();
+    idle(3);
+    beat(0, 8);
+    words = req_msg_words;
+    cycle();
+    for (int i = 1; i <= 24; i++) begin
+      if (i <= 20)
+        writeback(0, address(1, 1 + i % 9), random32());
+      hold_expected = i >= 5 && i <= 17 && i % 4 == 1;
+      if ((wb_hold[0] === 1'b1) != hold_expected)
+        fail($sformatf("core0_wb_hold %b in cycle %0d after the beat", wb_hold[0], i));
+      for (int k = 0; k < 4; k++) begin
+        if (i == 4 + 4 * k)
+          read_expect(0, 0, address(2, 10 + 2 * k), 1, 32'h0);
+        if (i == 5 + 4 * k)
+          read_expect(0, 1, address(2, 11 + 2 * k), 0, words[64 * k + 32 +: 32]);
+      end
+      cycle();
+    end
+    idle(8);
+
+    // A wait in a hold cycle is taken only when it is presented again, in the next cycle, and then once. A read
+    // of a0-a7 of its thread in the hold cycle already returns not-ready, as in a cycle that takes the wait, while
+    // the thread's other registers read as usual.
+    value = random32();
+    other = random32();
+    writeback(1, address(5, 10), value);
+    cycle();
+    writeback(1, address(5, 6), other);
+    cycle();
+    idle(4);
+    run_to_hold(1, 3, words);
+    thread_wait(1, 5);
+    read_expect(1, 0, address(5, 10), 1, 32'h0);
+    read_expect(1, 1, address(5, 6), 0, other);
+    cycle();
+    read_expect(1, 0, address(5, 10), 1, 32'h0);
+    cycle();
+    for (int i = 0; i < 4; i++) begin
+      read_expect(1, 0, address(5, 10), 1, 32'h0);
+      cycle();
+    end
+    idle(16);
+    if (model.waiting[1] != 8'h20)
+      fail($sformatf("core 1 waiting threads %b after a wait in a hold cycle", model.waiting[1]));
+    beat(1, 8);
+    words = req_msg_words;
+    cycle();
+    idle(12);
+    read_expect(1, 0, address(5, 10), 0, words[31:0]);
+    read_expect(1, 1, address(5, 17), 0, words[255:224]);
+    cycle();
+
+    // A read in a hold cycle of the held writeback's register returns not-ready, and the new value from the
+    // next cycle on, when the writeback is presented again and when the core replays the read. The other half
+    // of the row reads as usual.
+    other = random32();
+    writeback(2, address(4, 20), other);
+    cycle();
+    writeback(2, address(4, 21), random32());
+    cycle();
+    idle(4);
+    run_to_hold(2, 6, words);
+    value = random32();
+    writeback(2, address(4, 21), value);
+    read_expect(2, 0, address(4, 21), 1, 32'h0);
+    read_expect(2, 1, address(4, 20), 0, other);
+    cycle();
+    read_expect(2, 0, address(4, 21), 0, value);
+    read_expect(2, 1, address(4, 21), 0, value);
+    cycle();
+    idle(3);
+    read_expect(2, 1, address(4, 21), 0, value);
+    cycle();
+    idle(16);
+
+    // both ports on the held register, which is an argument register of a waiting thread
+    thread_wait(3, 7);
+    cycle();
+    idle(4);
+    run_to_hold(3, 1, words);
+    value = random32();
+    writeback(3, address(7, 13), value);
+    read_expect(3, 0, address(7, 13), 1, 32'h0);
+    read_expect(3, 1, address(7, 13), 1, 32'h0);
+    cycle();
+    read_expect(3, 0, address(7, 13), 0, value);
+    read_expect(3, 1, address(7, 12), 1, 32'h0);
+    cycle();
+    idle(16);
+    beat(3, 8);
+    words = req_msg_words;
+    cycle();
+    idle(12);
+    read_expect(3, 0, address(7, 13), 0, value);
+    read_expect(3, 1, address(7, 12), 0, words[95:64]);
+    cycle();
+    idle(8);
+
+    // A held writeback to x0 matches no read. x0 reads as zero and ready, and so does x1 of the same thread.
+    other = random32();
+    writeback(4, address(2, 1), other);
+    cycle();
+    idle(4);
+    run_to_hold(4, 6, words);
+    writeback(4, address(2, 0), random32());
+    read_expect(4, 0, address(2, 0), 0, 32'h0);
+    read_expect(4, 1, address(2, 1), 0, other);
+    cycle();
+    read_expect(4, 0, address(2, 0), 0, 32'h0);
+    read_expect(4, 1, address(2, 1), 0, other);
+    cycle();
+    idle(16);
+    expect_more("writeback hold", holds + 6, model.count_hold);
+    expect_more("wait in a hold cycle", held_waits, model.count_held_wait);
+    expect_more("writeback in a hold cycle", held_writebacks + 3, model.count_held_writeback);
+    expect_more("read of the held register in a hold cycle", held_reads + 2, model.count_held_read);
+    expect_more("read of the held wait's thread in a hold cycle", held_wait_reads, model.count_held_wait_read);
+    expect_more("read of x0 in a hold cycle of a writeback to x0", held_x0_reads, model.count_held_x0_read);
+
+    // random traffic with writebacks on most cycles
+    holds = model.count_hold;
+    held_reads = model.count_held_read;
+    ahb_background = 1;
+    start_random_traffic(8'hff);
+    writeback_rate = 850;
+    writeback_arg_rate = 400;
+    idle(2500);
+    expect_more("writeback hold under random traffic", holds + 100, model.count_hold);
+    expect_more("read of the held register under random traffic", held_reads, model.count_held_read);
+    pause_requests = 1;
+    pause_beats = 1;
+    idle(80);
+    ahb_background = 0;
+    ahb_wait();
+    check_settled_status(8'hff);
+    sweep_all();
+  endtask
+
   // MAIN
   initial begin : main
     int core_hold;
@@ -2853,6 +3087,8 @@
       test_random();
     else if (test_name == "workload")
       test_workload();
+    else if (test_name == "writeback_hold")
+      test_writeback_hold();
     else
       fail($sformatf("unknown test %s", test_name));
     finish_run();
