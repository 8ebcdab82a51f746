`timescale 1ns/1ps

module mdp_reference;

  localparam int CORES = 8;
  localparam int THREADS = 8;
  localparam int SLOTS = 4;

  typedef struct packed {
    logic        valid;
    logic        care;        // result is defined by the interface
    logic        known;       // data is defined (register written since power-up)
    logic        crossed;     // in the pipe at a core reset edge
    logic        forced;      // full bit clear before a reset edge R+2
    logic [7:0]  addr;
    logic        not_ready;
    logic [31:0] data;
  } read_slot_t;

  int depth;

  // REGISTER FILE
  logic [31:0] regs  [CORES][256];
  bit          known [CORES][256];

  // FULL/EMPTY BITS AND WAITS
  bit [7:0] full        [CORES][THREADS];   // bit i is a(i) of the thread
  bit [7:0] waiting     [CORES];
  int       round_robin [CORES];

  // STAGING AND PICKER
  // Entries 0 to assigned-1 are assigned, entry 0 is the current message.
  logic [31:0] entry_words   [CORES][SLOTS][8];
  int          entry_thread  [CORES][SLOTS];
  int          entry_pair    [CORES][SLOTS];
  bit          entry_dropped [CORES][SLOTS];
  int          staged        [CORES];
  int          assigned      [CORES];

  // CREDITS AND ERRORS
  int outstanding    [CORES];
  int owed           [CORES];
  bit free_pending   [CORES];
  bit initial_done   [CORES];
  int align_edges    [CORES];
  bit credit         [CORES];
  bit nocredit_error [CORES];
  bit header_error   [CORES];
  int accepted       [CORES];

  // PIPELINE REGISTERS
  bit           beat_valid;
  logic [15:0]  beat_header;
  logic [255:0] beat_words;
  bit           wb_valid    [CORES];
  logic [7:0]   wb_addr     [CORES];
  bit           wait_valid  [CORES];
  logic [2:0]   wait_thread [CORES];

  // MACRO WRITES DUE AT THE NEXT EDGE
  bit          wb_write        [CORES];
  logic [7:0]  wb_write_addr   [CORES];
  logic [31:0] wb_write_data   [CORES];
  bit          pair_write      [CORES];
  logic [7:0]  pair_write_addr [CORES];   // even register of the row
  bit   [1:0]  pair_write_mask [CORES];
  logic [63:0] pair_write_data [CORES];

  // READ PIPELINES
  // Index 0 holds a request after edge R+1, 1 after R+2, 2 after R+3, 3 is the output in cycle R+4.
  read_slot_t read_pipe [CORES][2][4];

  // EVENT COUNTERS
  int count_wait_at_pick;
  int count_drop_current;
  int count_drop_next;
  int count_pair_blocked;
  int count_pair_masked;
  int count_header_error;
  int count_nocredit;
  int count_back_to_back;
  int count_grants;
  int count_x0_write;
  int count_initial;
  int count_wb_wait_clash;
  int count_reset_read_through;  // results after a core reset edge
  int count_reset_read_full;
  int count_reset_read_zeroed;
  int count_reset_write;
  int count_reset_writeback;
  int count_reset_wait;
  int count_reset_beat;
  int count_reset_pairs;

  int error_count;

  // POWER-UP
  initial begin
    depth = 3;
    error_count = 0;
    count_wait_at_pick = 0;
    count_drop_current = 0;
    count_drop_next = 0;
    count_pair_blocked = 0;
    count_pair_masked = 0;
    count_header_error = 0;
    count_nocredit = 0;
    count_back_to_back = 0;
    count_grants = 0;
    count_x0_write = 0;
    count_initial = 0;
    count_wb_wait_clash = 0;
    count_reset_read_through = 0;
    count_reset_read_full = 0;
    count_reset_read_zeroed = 0;
    count_reset_write = 0;
    count_reset_writeback = 0;
    count_reset_wait = 0;
    count_reset_beat = 0;
    count_reset_pairs = 0;
    for (int n = 0; n < CORES; n++) begin
      for (int a = 0; a < 256; a++) begin
        regs[n][a] = 32'h0;
        known[n][a] = 0;
      end
      for (int e = 0; e < SLOTS; e++) begin
        entry_thread[n][e] = 0;
        entry_pair[n][e] = 0;
        entry_dropped[n][e] = 0;
        for (int i = 0; i < 8; i++)
          entry_words[n][e][i] = 32'h0;
      end
      accepted[n] = 0;
      clear_control(n);
      for (int r = 0; r < 2; r++)
        for (int s = 0; s < 4; s++)
          read_pipe[n][r][s] = '0;
    end
    beat_valid = 0;
    beat_header = 16'h0;
    beat_words = '0;
  end

  function automatic void report(string text);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL model: %s at %0t", text, $time);
  endfunction

  function automatic void clear_control(int n);
    staged[n] = 0;
    assigned[n] = 0;
    round_robin[n] = 0;
    waiting[n] = 8'h00;
    for (int t = 0; t < THREADS; t++)
      full[n][t] = 8'hff;
    outstanding[n] = 0;
    owed[n] = 0;
    free_pending[n] = 0;
    initial_done[n] = 0;
    align_edges[n] = 0;
    credit[n] = 0;
    nocredit_error[n] = 0;
    header_error[n] = 0;
    wb_valid[n] = 0;
    wb_addr[n] = 8'h00;
    wait_valid[n] = 0;
    wait_thread[n] = 3'd0;
    wb_write[n] = 0;
    pair_write[n] = 0;
  endfunction

  // QUERIES
  function automatic logic [31:0] status_word(int n);
    logic [31:0] word;
    word = 32'h0;
    word[2:0] = 3'(outstanding[n]);
    word[6:4] = 3'(staged[n] + int'(free_pending[n]));
    word[15:8] = waiting[n];
    word[16] = nocredit_error[n];
    word[17] = header_error[n];
    return word;
  endfunction

  function automatic bit thread_assigned(int n, int t);
    for (int e = 0; e < assigned[n]; e++)
      if (entry_thread[n][e] == t)
        return 1;
    return 0;
  endfunction

  function automatic int current_thread(int n);
    if (assigned[n] == 0)
      return -1;
    return entry_thread[n][0];
  endfunction

  function automatic bit next_holds(int n, int t);
    return assigned[n] == 2 && entry_thread[n][1] == t;
  endfunction

  function automatic bit wait_in_flight(int n, int t);
    return wait_valid[n] && wait_thread[n] == 3'(t);
  endfunction

  function automatic int next_thread(int n);
    if (assigned[n] < 2)
      return -1;
    return entry_thread[n][1];
  endfunction

  function automatic int upcoming_thread(int n);
    for (int i = 0; i < THREADS; i++)
      if (waiting[n][(round_robin[n] + i) % THREADS])
        return (round_robin[n] + i) % THREADS;
    return -1;
  endfunction

  function automatic bit [7:0] credit_vector();
    bit [7:0] vector;
    for (int n = 0; n < CORES; n++)
      vector[n] = credit[n];
    return vector;
  endfunction

  function automatic bit result_care(int n, int r);
    read_slot_t slot;
    slot = read_pipe[n][r][3];
    return slot.care;
  endfunction

  function automatic bit result_known(int n, int r);
    read_slot_t slot;
    slot = read_pipe[n][r][3];
    return slot.known;
  endfunction

  function automatic bit result_not_ready(int n, int r);
    read_slot_t slot;
    slot = read_pipe[n][r][3];
    return slot.not_ready;
  endfunction

  function automatic logic [31:0] result_data(int n, int r);
    read_slot_t slot;
    slot = read_pipe[n][r][3];
    return slot.data;
  endfunction

  function automatic int total_accepted();
    int sum;
    sum = 0;
    for (int n = 0; n < CORES; n++)
      sum += accepted[n];
    return sum;
  endfunction

  // MACRO WRITES
  function automatic void apply_writes(int n);
    if (wb_write[n]) begin
      regs[n][wb_write_addr[n]] = wb_write_data[n];
      known[n][wb_write_addr[n]] = 1;
      wb_write[n] = 0;
    end
    if (pair_write[n]) begin
      if (pair_write_mask[n][0]) begin
        regs[n][pair_write_addr[n]] = pair_write_data[n][31:0];
        known[n][pair_write_addr[n]] = 1;
      end
      if (pair_write_mask[n][1]) begin
        regs[n][pair_write_addr[n] + 8'd1] = pair_write_data[n][63:32];
        known[n][pair_write_addr[n] + 8'd1] = 1;
      end
      pair_write[n] = 0;
    end
  endfunction

  // macro read at edge R+3, after the writes of that edge
  function automatic read_slot_t read_macro(int n, read_slot_t slot);
    if (slot.valid && !slot.not_ready && slot.addr[4:0] != 5'd0) begin
      slot.data = regs[n][slot.addr];
      slot.known = known[n][slot.addr];
    end
    return slot;
  endfunction

  // RESET EDGE
  // Writes already granted and a writeback registered at the edge before go on to the macros. Reads registered
  // before the reset go on through the pipe, see every full bit set at a reset edge R+2, and are replaced at the
  // output by zero at a reset edge R+4.
  task automatic reset_edge(int n, logic [31:0] in_wb_data);
    read_slot_t slot;
    bit         carry;
    logic [7:0] carry_addr;

    if (wb_write[n] || pair_write[n])
      count_reset_write++;
    apply_writes(n);
    carry = wb_valid[n] && wb_addr[n][4:0] != 5'd0;
    carry_addr = wb_addr[n];
    if (carry)
      count_reset_writeback++;
    if (wait_valid[n])
      count_reset_wait++;
    if (beat_valid && beat_header[2:0] == 3'(n))
      count_reset_beat++;
    if (assigned[n] > 0 && !entry_dropped[n][0])
      count_reset_pairs++;

    for (int r = 0; r < 2; r++) begin
      slot = read_pipe[n][r][2];
      if (slot.valid)
        count_reset_read_zeroed++;
      slot = '0;
      slot.care = 1;
      slot.known = 1;
      read_pipe[n][r][3] = slot;

      slot = read_macro(n, read_pipe[n][r][1]);
      slot.crossed = slot.valid;
      read_pipe[n][r][2] = slot;

      slot = read_pipe[n][r][0];
      slot.crossed = slot.valid;
      slot.forced = slot.valid && slot.addr[4:0] >= 5'd10 && slot.addr[4:0] <= 5'd17
                    && !full[n][slot.addr[7:5]][slot.addr[4:0] - 5'd10];
      read_pipe[n][r][1] = slot;

      slot = '0;
      slot.care = 1;
      slot.known = 1;
      read_pipe[n][r][0] = slot;
    end

    clear_control(n);
    align_edges[n] = 4;

    if (carry) begin
      wb_write[n] = 1;
      wb_write_addr[n] = carry_addr;
      wb_write_data[n] = in_wb_data;
    end
  endtask

  // ONE CORE AT ONE EDGE
  task automatic core_step(
      input int          n,
      input bit          enable,
      input bit          dut_credit,
      input bit    [1:0] in_rd_valid,
      input logic [15:0] in_rd_addr,
      input bit          in_wb_valid,
      input logic  [7:0] in_wb_addr,
      input logic [31:0] in_wb_data,
      input bit          in_wait_valid,
      input logic  [2:0] in_wait_thread);

    bit [7:0] wait_before;
    int       staged_before;
    int       outstanding_before;
    bit       wait_now;
    int       wait_target;
    bit       port_taken;
    bit       completed;
    int       count;
    int       thread;
    int       number;
    int       pair;
    bit [1:0] mask;
    read_slot_t slot;

    wait_before = waiting[n];
    staged_before = staged[n];
    outstanding_before = outstanding[n];

    // Initial credits after a core reset are aligned to the first credit pulse of the block, which must come
    // one to three cycles after release. Elsewhere they follow the enable that the bench passes in.
    if (align_edges[n] > 0) begin
      align_edges[n]--;
      if (!initial_done[n] && dut_credit && align_edges[n] < 3) begin
        owed[n] += depth;
        initial_done[n] = 1;
        align_edges[n] = 0;
        count_initial++;
      end
    end

    // credit return
    credit[n] = owed[n] != 0;
    if (credit[n]) begin
      owed[n]--;
      outstanding[n]++;
    end
    if (free_pending[n]) begin
      owed[n]++;
      free_pending[n] = 0;
    end

    // macro writes granted at the previous edge
    apply_writes(n);

    // beat check and staging
    if (beat_valid && beat_header[2:0] == 3'(n)) begin
      count = int'(beat_header[6:3]);
      if (outstanding_before == 0) begin
        nocredit_error[n] = 1;
        count_nocredit++;
      end else if (count > 8 || beat_header[15:7] != 9'd0) begin
        header_error[n] = 1;
        outstanding[n]--;
        owed[n]++;
        count_header_error++;
      end else if (staged[n] >= depth) begin
        report($sformatf("core %0d staged a beat beyond STAGING_DEPTH", n));
      end else begin
        for (int i = 0; i < 8; i++)
          entry_words[n][staged[n]][i] = (i < count) ? beat_words[32 * i +: 32] : 32'h0;
        entry_thread[n][staged[n]] = 0;
        entry_pair[n][staged[n]] = 0;
        entry_dropped[n][staged[n]] = 0;
        staged[n]++;
        outstanding[n]--;
        accepted[n]++;
      end
    end

    // wait takes effect
    wait_now = wait_valid[n];
    wait_target = int'(wait_thread[n]);
    if (wait_now) begin
      waiting[n][wait_target] = 1;
      full[n][wait_target] = 8'h00;
      for (int e = 0; e < assigned[n]; e++) begin
        if (entry_thread[n][e] == wait_target && !entry_dropped[n][e]) begin
          entry_dropped[n][e] = 1;
          if (e == 0)
            count_drop_current++;
          else
            count_drop_next++;
        end
      end
    end

    // writeback takes the port
    port_taken = 0;
    if (wb_valid[n] && wb_addr[n][4:0] != 5'd0) begin
      port_taken = 1;
      thread = int'(wb_addr[n][7:5]);
      number = int'(wb_addr[n][4:0]);
      if (number >= 10 && number <= 17) begin
        if (wait_now && wait_target == thread)
          count_wb_wait_clash++;
        else
          full[n][thread][number - 10] = 1;
      end
      wb_write[n] = 1;
      wb_write_addr[n] = wb_addr[n];
      wb_write_data[n] = in_wb_data;
    end else if (wb_valid[n]) begin
      count_x0_write++;
    end

    // current message: grant, drop or completion
    completed = 0;
    if (assigned[n] > 0) begin
      if (entry_dropped[n][0]) begin
        completed = 1;
      end else if (port_taken) begin
        count_pair_blocked++;
      end else begin
        pair = entry_pair[n][0];
        thread = entry_thread[n][0];
        mask = ~{full[n][thread][2 * pair + 1], full[n][thread][2 * pair]};
        if (mask != 2'b11)
          count_pair_masked++;
        full[n][thread][2 * pair] = 1;
        full[n][thread][2 * pair + 1] = 1;
        pair_write[n] = 1;
        pair_write_addr[n] = {3'(thread), 5'(10 + 2 * pair)};
        pair_write_mask[n] = mask;
        pair_write_data[n] = {entry_words[n][0][2 * pair + 1], entry_words[n][0][2 * pair]};
        entry_pair[n][0]++;
        count_grants++;
        if (pair == 3)
          completed = 1;
      end
    end
    if (completed) begin
      for (int e = 0; e < SLOTS - 1; e++) begin
        for (int i = 0; i < 8; i++)
          entry_words[n][e][i] = entry_words[n][e + 1][i];
        entry_thread[n][e] = entry_thread[n][e + 1];
        entry_pair[n][e] = entry_pair[n][e + 1];
        entry_dropped[n][e] = entry_dropped[n][e + 1];
      end
      staged[n]--;
      assigned[n]--;
      free_pending[n] = 1;
      if (assigned[n] > 0)
        count_back_to_back++;
    end

    // pick
    if (enable && wait_before != 8'h00 && assigned[n] < 2 && staged_before - int'(completed) > assigned[n]) begin
      thread = round_robin[n];
      while (!wait_before[thread])
        thread = (thread + 1) % THREADS;
      entry_thread[n][assigned[n]] = thread;
      entry_pair[n][assigned[n]] = 0;
      entry_dropped[n][assigned[n]] = 0;
      assigned[n]++;
      if (wait_now && wait_target == thread)
        count_wait_at_pick++;
      waiting[n][thread] = 0;
      round_robin[n] = (thread + 1) % THREADS;
    end

    // initial credits
    if (!initial_done[n] && align_edges[n] == 0 && enable) begin
      owed[n] += depth;
      initial_done[n] = 1;
      count_initial++;
    end

    if (initial_done[n] && outstanding[n] + owed[n] + staged[n] + int'(free_pending[n]) != depth)
      report($sformatf("core %0d credit sum %0d+%0d+%0d+%0d", n, outstanding[n], owed[n], staged[n], free_pending[n]));

    // requests sampled at this edge
    wb_valid[n] = in_wb_valid;
    wb_addr[n] = in_wb_addr;
    wait_valid[n] = in_wait_valid;
    wait_thread[n] = in_wait_thread;

    // read pipelines
    for (int r = 0; r < 2; r++) begin
      slot = read_pipe[n][r][2];
      read_pipe[n][r][3] = slot;
      if (slot.crossed)
        count_reset_read_through++;
      if (slot.forced)
        count_reset_read_full++;

      // data after the macro writes of edge R+3
      read_pipe[n][r][2] = read_macro(n, read_pipe[n][r][1]);

      // full bit just after edge R+2
      slot = read_pipe[n][r][0];
      number = int'(slot.addr[4:0]);
      thread = int'(slot.addr[7:5]);
      if (slot.valid && number >= 10 && number <= 17)
        slot.not_ready = !full[n][thread][number - 10];
      read_pipe[n][r][1] = slot;

      slot = '0;
      slot.valid = in_rd_valid[r];
      slot.addr = in_rd_addr[8 * r +: 8];
      slot.care = 1;
      slot.known = 1;
      read_pipe[n][r][0] = slot;
    end
  endtask

  // ONE CORE_CLK EDGE
  // Inputs are the values at the pins in the cycle that this edge ends.
  // enable is the enable as seen in the core domain, dut_credit the msg_credit of the block just after the edge.
  task automatic core_edge(
      input bit           rst_n,
      input bit     [7:0] enable,
      input bit     [7:0] dut_credit,
      input bit    [15:0] in_rd_valid,
      input logic [127:0] in_rd_addr,
      input bit     [7:0] in_wb_valid,
      input logic  [63:0] in_wb_addr,
      input logic [255:0] in_wb_data,
      input bit     [7:0] in_wait_valid,
      input logic  [23:0] in_wait_thread,
      input bit           in_msg_valid,
      input logic  [15:0] in_msg_header,
      input logic [255:0] in_msg_words);

    if (!rst_n) begin
      for (int n = 0; n < CORES; n++)
        reset_edge(n, in_wb_data[32 * n +: 32]);
      beat_valid = 0;
      return;
    end

    for (int n = 0; n < CORES; n++)
      core_step(n, enable[n], dut_credit[n], in_rd_valid[2 * n +: 2], in_rd_addr[16 * n +: 16],
                in_wb_valid[n], in_wb_addr[8 * n +: 8], in_wb_data[32 * n +: 32],
                in_wait_valid[n], in_wait_thread[3 * n +: 3]);

    beat_valid = in_msg_valid;
    beat_header = in_msg_header;
    beat_words = in_msg_words;
  endtask

endmodule
