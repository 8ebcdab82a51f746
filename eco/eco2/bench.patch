diff -ruN a/model/mdp_reference.sv b/model/mdp_reference.sv
--- a/model/mdp_reference.sv
+++ b/model/mdp_reference.sv
@@ -37,6 +37,20 @@
   int          staged        [CORES];
   int          assigned      [CORES];
 
+  // STALL STATUS
+  // The sticky bit, the clear request synchronizer and the acknowledge in the core domain, the clear request,
+  // a pending clear and the acknowledge and stall synchronizers in the fabric domain.
+  bit stall;
+  bit clear_request_meta;
+  bit clear_request_core;
+  bit clear_ack;
+  bit clear_request;
+  bit clear_pending;
+  bit clear_ack_meta;
+  bit clear_ack_fabric;
+  bit stall_meta;
+  bit stall_fabric;
+
   // CREDITS AND ERRORS
   int outstanding    [CORES];
   int owed           [CORES];
@@ -91,6 +105,9 @@
   int count_reset_wait;
   int count_reset_beat;
   int count_reset_pairs;
+  int count_stall_clear;
+  int count_stall_clash;
+  int count_clear_queued;
 
   int error_count;
 
@@ -118,6 +135,19 @@
     count_reset_wait = 0;
     count_reset_beat = 0;
     count_reset_pairs = 0;
+    count_stall_clear = 0;
+    count_stall_clash = 0;
+    count_clear_queued = 0;
+    stall = 0;
+    clear_request_meta = 0;
+    clear_request_core = 0;
+    clear_ack = 0;
+    clear_request = 0;
+    clear_pending = 0;
+    clear_ack_meta = 1;
+    clear_ack_fabric = 1;
+    stall_meta = 0;
+    stall_fabric = 0;
     for (int n = 0; n < CORES; n++) begin
       for (int a = 0; a < 256; a++) begin
         regs[n][a] = 32'h0;
@@ -560,6 +590,56 @@
     end
   endtask
 
+  // STALL STATUS AT A CORE_CLK EDGE
+  // Called at the edge itself, before the read pipes move on, so that it sees the outputs of the cycle that
+  // ends. The request synchronizer and the acknowledge are reset by neither reset.
+  function automatic void stall_core_edge(bit rst_n);
+    bit stalled;
+    bit clear;
+    read_slot_t slot;
+    stalled = 0;
+    for (int n = 0; n < CORES; n++)
+      for (int r = 0; r < 2; r++) begin
+        slot = read_pipe[n][r][3];
+        stalled = stalled || slot.not_ready;
+      end
+    clear = clear_request_core && !clear_ack;
+    if (clear)
+      count_stall_clear++;
+    if (clear && stalled && rst_n)
+      count_stall_clash++;
+    stall = rst_n && (stalled || (stall && !clear));
+    clear_ack = clear_request_core;
+    clear_request_core = clear_request_meta;
+    clear_request_meta = clear_request;
+  endfunction
+
+  // STALL STATUS AT A FABRIC_CLK EDGE
+  // clear_write is a write of 1 to STALL[0] whose data phase ends at this edge. It waits while a request is
+  // raised or its acknowledge has not been seen low. The stall synchronizer runs through a fabric reset, which
+  // restarts the clear handshake alone.
+  function automatic void stall_fabric_edge(bit rst_n, bit clear_write);
+    bit pending_next;
+    bit request_next;
+    stall_fabric = stall_meta;
+    stall_meta = stall;
+    if (!rst_n) begin
+      clear_request = 0;
+      clear_pending = 0;
+      clear_ack_meta = 1;
+      clear_ack_fabric = 1;
+      return;
+    end
+    if (clear_write && (clear_request || clear_ack_fabric))
+      count_clear_queued++;
+    pending_next = (clear_pending || clear_write) && (clear_request || clear_ack_fabric);
+    request_next = !clear_ack_fabric && (clear_request || clear_pending || clear_write);
+    clear_pending = pending_next;
+    clear_request = request_next;
+    clear_ack_fabric = clear_ack_meta;
+    clear_ack_meta = clear_ack;
+  endfunction
+
   // ONE CORE_CLK EDGE
   // Inputs are the values at the pins in the cycle that this edge ends.
   // enable is the enable as seen in the core domain, dut_credit the msg_credit of the block just after the edge.
diff -ruN a/tb/ackee_mdp_tb.sv b/tb/ackee_mdp_tb.sv
--- a/tb/ackee_mdp_tb.sv
+++ b/tb/ackee_mdp_tb.sv
@@ -368,6 +368,10 @@
     enable_history[0] <= ahb_enable_model;
   end
 
+  // The model's stall status crosses between the domains at the clock edges themselves, as the design's does.
+  always @(posedge core_clk)
+    model.stall_core_edge(applied_rst_n);
+
   initial begin
     #200000.0;
     $display("BENCH FAIL watchdog expired in test %s", test_name);
@@ -1062,6 +1066,8 @@
     end
     if (dp_addr == ADDR_ENABLE)
       expected = {24'h0, ahb_enable_model};
+    else if (dp_addr == ADDR_STALL)
+      expected = {31'h0, model.stall_fabric};
     else if (dp_addr == ADDR_PARAMS)
       expected = 32'(depth);
     else
@@ -1084,8 +1090,10 @@
   task automatic fabric_edge();
     bit taken;
     bit phase_ended;
+    bit clear_write;
     // a data phase that meets the reset is abandoned
     if (!applied_fabric_rst_n) begin
+      model.stall_fabric_edge(0, 0);
       if (dp_active) begin
         ahb_done++;
         if (dp_error)
@@ -1108,14 +1116,17 @@
 
     // data phase ends
     phase_ended = 0;
+    clear_write = 0;
     if (dp_active && err_stage != 1) begin
       if (dp_write && !dp_error && dp_addr == ADDR_ENABLE)
         ahb_enable_model = applied_hwdata[7:0];
+      clear_write = dp_write && !dp_error && dp_addr == ADDR_STALL && applied_hwdata[0];
       phase_ended = !dp_error;
       dp_active = 0;
       ahb_done++;
     end
     err_stage = (err_stage == 1) ? 2 : 0;
+    model.stall_fabric_edge(1, clear_write);
 
     // address phase
     taken = applied_op.sel && applied_hready && applied_op.trans[1];
@@ -1427,6 +1438,9 @@
                model.count_reset_read_through, model.count_reset_read_full, model.count_reset_read_zeroed,
                model.count_reset_write, model.count_reset_writeback, model.count_reset_wait,
                model.count_reset_beat, model.count_reset_pairs);
+    if (model.count_stall_clear != 0)
+      $display("stall status: clears %0d, stalls at the edge of a clear %0d, clears written while one was raised %0d",
+               model.count_stall_clear, model.count_stall_clash, model.count_clear_queued);
     if (count_status_checked != 0)
       $display("CORE_STATUS reads: checked %0d, changed within the last fabric period %0d",
                count_status_checked, count_status_fresh);
@@ -2816,6 +2830,172 @@
     check_settled_status(8'hff);
   endtask
 
+  // Reads a0 of thread 7, which waits with its arguments empty, so that port r of core n returns not-ready
+  // in one cycle.
+  task automatic stall_once(int n, int r);
+    read_expect(n, r, address(7, 10), 1, 32'h0);
+    cycle();
+  endtask
+
+  task automatic expect_stall(bit value, string text);
+    logic [31:0] data;
+    ahb_read(ADDR_STALL, data);
+    if (data !== {31'h0, value})
+      fail($sformatf("STALL reads %h %s", data, text));
+  endtask
+
+  task automatic clear_stall();
+    ahb_write(ADDR_STALL, 32'h1);
+    idle(40);
+  endtask
+
+  // fabric_rst_n low for two fabric cycles, the least that the integration rules allow
+  task automatic fabric_reset_alone();
+    ahb_wait();
+    ahb_push(fabric_reset_op());
+    ahb_push(fabric_reset_op());
+    ahb_wait();
+  endtask
+
+  // Thread t of core 0 waits, and a read of one of its argument registers two cycles later is not ready and
+  // sets STALL[0]. fabric_rst_n is then low for length fabric cycles, and STALL is read back to back from the
+  // first fabric cycle after release. The model keeps the bit through the reset, so every read must return 1.
+  task automatic stall_through_fabric_reset(int t, int length);
+    clear_stall();
+    expect_stall(0, $sformatf("before the wait of thread %0d", t));
+    thread_wait(0, t);
+    cycle();
+    cycle();
+    read_expect(0, t % 2, address(t, 10 + t), 1, 32'h0);
+    cycle();
+    idle(30);
+    expect_stall(1, $sformatf("after a read of a waiting thread %0d", t));
+
+    for (int i = 0; i < length; i++)
+      ahb_push(fabric_reset_op());
+    for (int i = 0; i < 12; i++)
+      ahb_push(ahb_transfer(0, ADDR_STALL, 32'h0));
+    ahb_wait();
+    if (model.stall_fabric !== 1'b1)
+      fail($sformatf("model STALL %b after a fabric reset of %0d cycles", model.stall_fabric, length));
+    ahb_write(ADDR_ENABLE, 32'hff);
+  endtask
+
+  // stall status: a set by each read port, a clear against a stall, fabric resets after clears
+  task automatic test_stall_status();
+    logic [31:0] data;
+    int clashes;
+    int previous;
+    int queued;
+    int guard;
+    bring_up(8'hff);
+    wait_on_every_core(7);
+    idle(4);
+    clear_stall();
+    expect_stall(0, "after a clear with no stall");
+
+    // an isolated one-cycle stall on every read port
+    for (int n = 0; n < CORES; n++)
+      for (int r = 0; r < 2; r++) begin
+        stall_once(n, r);
+        idle(30);
+        expect_stall(1, $sformatf("after one stall on core %0d port %0d", n, r));
+        clear_stall();
+        expect_stall(0, $sformatf("after the clear of a stall on core %0d port %0d", n, r));
+      end
+
+    // A clear in mid-traffic on cores 1 to 7, with a stall of core 0 at offsets around the edge of the clear.
+    // Where the stall meets the clear it wins and the bit stays set.
+    clashes = model.count_stall_clash;
+    start_random_traffic(8'hfe);
+    read_rate = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      stall_once(0, 0);
+      idle(30);
+      previous = model.count_stall_clash;
+      ahb_wait();
+      ahb_push(ahb_transfer(1, ADDR_STALL, 32'h1));
+      idle(offset);
+      stall_once(0, 0);
+      idle(40);
+      ahb_read(ADDR_STALL, data);
+      if (model.count_stall_clash != previous && data !== 32'h1)
+        fail($sformatf("STALL reads %h after a stall at the edge of a clear", data));
+    end
+    expect_more("stall at the edge of a clear", clashes, model.count_stall_clash);
+
+    // A clear written while the last one is still acknowledged is kept and done after it.
+    queued = model.count_clear_queued;
+    stall_once(0, 1);
+    idle(30);
+    previous = model.count_stall_clear;
+    ahb_wait();
+    ahb_push(ahb_transfer(1, ADDR_STALL, 32'h1));
+    guard = 0;
+    while (model.count_stall_clear == previous && guard < 40) begin
+      cycle();
+      guard++;
+    end
+    stall_once(0, 1);
+    ahb_push(ahb_transfer(1, ADDR_STALL, 32'h1));
+    idle(60);
+    expect_stall(0, "after a clear written while the last one was acknowledged");
+    expect_more("clear written while the last one was acknowledged", queued, model.count_clear_queued);
+    traffic_mode = MODE_IDLE;
+    idle(40);
+
+    // A fabric reset alone after one clear and after two. The request returns to 0, which is no clear, so the
+    // stall recorded after the clears stays set.
+    for (int clears = 1; clears <= 2; clears++) begin
+      fabric_reset_alone();
+      ahb_write(ADDR_ENABLE, 32'hff);
+      for (int i = 0; i < clears; i++)
+        clear_stall();
+      expect_stall(0, $sformatf("after %0d clears", clears));
+      stall_once(0, 1);
+      idle(30);
+      expect_stall(1, "after a stall");
+      fabric_reset_alone();
+      idle(40);
+      expect_stall(1, $sformatf("after a fabric reset that followed %0d clears", clears));
+      ahb_write(ADDR_ENABLE, 32'hff);
+    end
+
+    // fabric resets that cut a clear short, at every point of its handshake
+    for (int delay = 0; delay < 16; delay++) begin
+      stall_once(0, 0);
+      idle(30);
+      ahb_wait();
+      ahb_push(ahb_transfer(1, ADDR_STALL, 32'h1));
+      for (int i = 0; i < delay; i++)
+        ahb_push(ahb_idle());
+      ahb_push(fabric_reset_op());
+      ahb_push(fabric_reset_op());
+      ahb_wait();
+      idle(40);
+      ahb_read(ADDR_STALL, data);
+      ahb_write(ADDR_ENABLE, 32'hff);
+    end
+
+    // STALL read from the first cycle after a fabric reset alone, 2 to 4 cycles long
+    for (int length = 2; length <= 4; length++)
+      stall_through_fabric_reset(length + 1, length);
+
+    // random traffic with the status polled and STALL written among other transfers
+    ahb_background = 2;
+    ahb_enable_toggles = 1;
+    start_random_traffic(8'hff);
+    idle(1500);
+    ahb_enable_toggles = 0;
+    ahb_background = 0;
+    ahb_wait();
+    ahb_write(ADDR_ENABLE, 32'hff);
+    pause_requests = 1;
+    pause_beats = 1;
+    idle(80);
+    check_settled_status(8'hff);
+  endtask
+
   // MAIN
   initial begin : main
     int core_hold;
@@ -2853,6 +3033,8 @@
       test_random();
     else if (test_name == "workload")
       test_workload();
+    else if (test_name == "stall_status")
+      test_stall_status();
     else
       fail($sformatf("unknown test %s", test_name));
     finish_run();
