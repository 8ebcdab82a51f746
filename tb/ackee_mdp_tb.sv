`timescale 1ns/1ps

module ackee_mdp_tb;

  localparam int  CORES = 8;
  localparam int  THREADS = 8;
  localparam real SKEW = 0.1;
  localparam real FABRIC_HALF = 1.25;
  localparam real FABRIC_START = 0.2;       // first fabric_clk rise
  localparam real SNAPSHOT_AGE = 35.0;      // 14 fabric cycles
  localparam int  HISTORY = 96;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_WORKLOAD = 2;

  localparam logic [7:0] ADDR_ENABLE = 8'h00;
  localparam logic [7:0] ADDR_STALL = 8'h04;
  localparam logic [7:0] ADDR_PARAMS = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h20;

  typedef struct packed {
    logic        reset;       // fabric_rst_n low in this cycle
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [7:0]  addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        ready;
  } ahb_op_t;

  // CLOCKS, RESETS AND SCAN
  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // CORE PORTS
  logic        rd_valid     [CORES][2];
  logic [7:0]  rd_addr      [CORES][2];
  wire  [31:0] rd_data      [CORES][2];
  wire         rd_not_ready [CORES][2];
  logic        wb_valid     [CORES];
  logic [7:0]  wb_addr      [CORES];
  logic [31:0] wb_data      [CORES];
  wire         wb_hold      [CORES];
  logic        wait_valid   [CORES];
  logic [2:0]  wait_thread  [CORES];

  // LINK AND AHB PORTS
  logic         msg_valid;
  logic [15:0]  msg_header;
  logic [255:0] msg_words;
  wire  [7:0]   msg_credit;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  ackee_mdp dut (
    .core0_rd0_valid(rd_valid[0][0]),
    .core0_rd0_addr(rd_addr[0][0]),
    .core0_rd0_data(rd_data[0][0]),
    .core0_rd0_not_ready(rd_not_ready[0][0]),
    .core0_rd1_valid(rd_valid[0][1]),
    .core0_rd1_addr(rd_addr[0][1]),
    .core0_rd1_data(rd_data[0][1]),
    .core0_rd1_not_ready(rd_not_ready[0][1]),
    .core0_wb_valid(wb_valid[0]),
    .core0_wb_addr(wb_addr[0]),
    .core0_wb_data(wb_data[0]),
    .core0_wb_hold(wb_hold[0]),
    .core0_wait_valid(wait_valid[0]),
    .core0_wait_thread(wait_thread[0]),
    .core1_rd0_valid(rd_valid[1][0]),
    .core1_rd0_addr(rd_addr[1][0]),
    .core1_rd0_data(rd_data[1][0]),
    .core1_rd0_not_ready(rd_not_ready[1][0]),
    .core1_rd1_valid(rd_valid[1][1]),
    .core1_rd1_addr(rd_addr[1][1]),
    .core1_rd1_data(rd_data[1][1]),
    .core1_rd1_not_ready(rd_not_ready[1][1]),
    .core1_wb_valid(wb_valid[1]),
    .core1_wb_addr(wb_addr[1]),
    .core1_wb_data(wb_data[1]),
    .core1_wb_hold(wb_hold[1]),
    .core1_wait_valid(wait_valid[1]),
    .core1_wait_thread(wait_thread[1]),
    .core2_rd0_valid(rd_valid[2][0]),
    .core2_rd0_addr(rd_addr[2][0]),
    .core2_rd0_data(rd_data[2][0]),
    .core2_rd0_not_ready(rd_not_ready[2][0]),
    .core2_rd1_valid(rd_valid[2][1]),
    .core2_rd1_addr(rd_addr[2][1]),
    .core2_rd1_data(rd_data[2][1]),
    .core2_rd1_not_ready(rd_not_ready[2][1]),
    .core2_wb_valid(wb_valid[2]),
    .core2_wb_addr(wb_addr[2]),
    .core2_wb_data(wb_data[2]),
    .core2_wb_hold(wb_hold[2]),
    .core2_wait_valid(wait_valid[2]),
    .core2_wait_thread(wait_thread[2]),
    .core3_rd0_valid(rd_valid[3][0]),
    .core3_rd0_addr(rd_addr[3][0]),
    .core3_rd0_data(rd_data[3][0]),
    .core3_rd0_not_ready(rd_not_ready[3][0]),
    .core3_rd1_valid(rd_valid[3][1]),
    .core3_rd1_addr(rd_addr[3][1]),
    .core3_rd1_data(rd_data[3][1]),
    .core3_rd1_not_ready(rd_not_ready[3][1]),
    .core3_wb_valid(wb_valid[3]),
    .core3_wb_addr(wb_addr[3]),
    .core3_wb_data(wb_data[3]),
    .core3_wb_hold(wb_hold[3]),
    .core3_wait_valid(wait_valid[3]),
    .core3_wait_thread(wait_thread[3]),
    .core4_rd0_valid(rd_valid[4][0]),
    .core4_rd0_addr(rd_addr[4][0]),
    .core4_rd0_data(rd_data[4][0]),
    .core4_rd0_not_ready(rd_not_ready[4][0]),
    .core4_rd1_valid(rd_valid[4][1]),
    .core4_rd1_addr(rd_addr[4][1]),
    .core4_rd1_data(rd_data[4][1]),
    .core4_rd1_not_ready(rd_not_ready[4][1]),
    .core4_wb_valid(wb_valid[4]),
    .core4_wb_addr(wb_addr[4]),
    .core4_wb_data(wb_data[4]),
    .core4_wb_hold(wb_hold[4]),
    .core4_wait_valid(wait_valid[4]),
    .core4_wait_thread(wait_thread[4]),
    .core5_rd0_valid(rd_valid[5][0]),
    .core5_rd0_addr(rd_addr[5][0]),
    .core5_rd0_data(rd_data[5][0]),
    .core5_rd0_not_ready(rd_not_ready[5][0]),
    .core5_rd1_valid(rd_valid[5][1]),
    .core5_rd1_addr(rd_addr[5][1]),
    .core5_rd1_data(rd_data[5][1]),
    .core5_rd1_not_ready(rd_not_ready[5][1]),
    .core5_wb_valid(wb_valid[5]),
    .core5_wb_addr(wb_addr[5]),
    .core5_wb_data(wb_data[5]),
    .core5_wb_hold(wb_hold[5]),
    .core5_wait_valid(wait_valid[5]),
    .core5_wait_thread(wait_thread[5]),
    .core6_rd0_valid(rd_valid[6][0]),
    .core6_rd0_addr(rd_addr[6][0]),
    .core6_rd0_data(rd_data[6][0]),
    .core6_rd0_not_ready(rd_not_ready[6][0]),
    .core6_rd1_valid(rd_valid[6][1]),
    .core6_rd1_addr(rd_addr[6][1]),
    .core6_rd1_data(rd_data[6][1]),
    .core6_rd1_not_ready(rd_not_ready[6][1]),
    .core6_wb_valid(wb_valid[6]),
    .core6_wb_addr(wb_addr[6]),
    .core6_wb_data(wb_data[6]),
    .core6_wb_hold(wb_hold[6]),
    .core6_wait_valid(wait_valid[6]),
    .core6_wait_thread(wait_thread[6]),
    .core7_rd0_valid(rd_valid[7][0]),
    .core7_rd0_addr(rd_addr[7][0]),
    .core7_rd0_data(rd_data[7][0]),
    .core7_rd0_not_ready(rd_not_ready[7][0]),
    .core7_rd1_valid(rd_valid[7][1]),
    .core7_rd1_addr(rd_addr[7][1]),
    .core7_rd1_data(rd_data[7][1]),
    .core7_rd1_not_ready(rd_not_ready[7][1]),
    .core7_wb_valid(wb_valid[7]),
    .core7_wb_addr(wb_addr[7]),
    .core7_wb_data(wb_data[7]),
    .core7_wb_hold(wb_hold[7]),
    .core7_wait_valid(wait_valid[7]),
    .core7_wait_thread(wait_thread[7]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .msg_valid(msg_valid),
    .msg_header(msg_header),
    .msg_words(msg_words),
    .msg_credit(msg_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mdp_reference model ();

  // RUN STATE
  string       test_name;
  int          seed;
  real         core_period;
  int          core_half_ps;
  int          cycle_count;
  int          error_count;
  logic [31:0] random_state;
  int          depth;

  // CORE REQUESTS FOR THE COMING CYCLE
  bit           req_rd_valid    [CORES][2];
  logic [7:0]   req_rd_addr     [CORES][2];
  bit           req_wb_valid    [CORES];
  logic [7:0]   req_wb_addr     [CORES];
  logic [31:0]  req_wb_data     [CORES];
  bit           req_wait_valid  [CORES];
  logic [2:0]   req_wait_thread [CORES];
  bit           req_msg_valid;
  logic [15:0]  req_msg_header;
  logic [255:0] req_msg_words;
  bit           core_reset_request;
  bit           wb_data_due     [CORES];
  logic [31:0]  wb_data_value   [CORES];

  // VALUES AT THE PINS IN THIS CYCLE
  bit           applied_rst_n;
  bit   [15:0]  applied_rd_valid;
  logic [127:0] applied_rd_addr;
  bit   [7:0]   applied_wb_valid;
  logic [63:0]  applied_wb_addr;
  logic [255:0] applied_wb_data;
  bit   [7:0]   applied_wait_valid;
  logic [23:0]  applied_wait_thread;
  bit           applied_msg_valid;
  logic [15:0]  applied_msg_header;
  logic [255:0] applied_msg_words;
  bit           history_rd_valid [8][CORES][2];   // by cycle modulo 8
  logic [7:0]   history_rd_addr  [8][CORES][2];

  event       cycle_start;
  bit         core_checks_on;
  logic [7:0] enable_history [3];

  // DISPATCHER
  int disp_credits [CORES];
  int dispatch_pointer;

  // TRAFFIC GENERATOR
  int       traffic_mode;
  bit [7:0] traffic_cores;
  bit       pause_requests;
  bit       pause_beats;
  int       read_rate;             // all rates per mille
  int       writeback_rate;
  int       writeback_arg_rate;
  int       writeback_x0_rate;
  int       wait_rate;
  int       beat_rate;
  int       header_error_rate;
  int       nocredit_rate;

  // DELIVERY PROBES
  int           probe_mode       [CORES];   // 0 off, 1 fixed thread, 2 follow the picker
  int           probe_thread     [CORES];
  int           probe_pair       [CORES];
  int           probe_beat_cycle [CORES];
  logic [255:0] probe_words      [CORES];
  int           probe_ready      [CORES][2];
  logic [255:0] sweep_words      [CORES];

  // EXPECTED READ RESULTS, BY REQUEST CYCLE MODULO 8
  bit          expect_on        [8][CORES][2];
  bit          expect_not_ready [8][CORES][2];
  logic [31:0] expect_data      [8][CORES][2];
  int          expect_planned;
  int          expect_checked;

  // READ LATENCY PROBE
  bit          latency_probe_on;
  logic [31:0] latency_probe_value;
  int          latency_probe_start;
  int          max_read_latency;

  // AHB DRIVER AND MODEL
  ahb_op_t     ahb_queue [128];      // ring of transfers not yet presented
  int          ahb_head;
  int          ahb_pushed;
  int          ahb_done;
  int          ahb_background;      // 0 off, 1 status polling, 2 every kind
  bit          ahb_enable_toggles;
  bit          fabric_checks_on;
  bit          fabric_reset_request;
  ahb_op_t     applied_op;
  bit          applied_from_queue;
  bit          applied_fabric_rst_n;
  bit          applied_hready;
  logic [31:0] applied_hwdata;
  logic [7:0]  ahb_enable_model;
  bit          dp_active;
  bit          dp_write;
  logic [7:0]  dp_addr;
  logic [31:0] dp_wdata;
  bit          dp_error;
  int          err_stage;           // 1 and 2 are the two cycles of an ERROR response
  real         dp_start;
  logic [31:0] ahb_last_rdata;
  bit          params_known;
  int          count_abandoned_writes;   // data phases that met a fabric reset
  int          count_abandoned_reads;
  int          count_abandoned_errors;
  int          count_read_behind_write;

  // STATUS HISTORY
  real         status_time [HISTORY];
  logic [31:0] status_hist [HISTORY][CORES];
  int          status_count;
  int          count_status_checked;
  int          count_status_fresh;     // reads that a too recent snapshot would fail

  // CORE_STATUS 0 WORDS THAT A CASE MUST SHOW
  int          watch_count;            // words watched while a case runs, else 0
  logic [31:0] watch_word [8];
  bit          watch_seen [8];

  // CLOCKS
  initial begin
    core_period = 1.0667;
    void'($value$plusargs("period_ns=%f", core_period));
    core_half_ps = $rtoi(core_period * 500.0 + 0.5);
    core_period = core_half_ps * 0.002;
    core_clk = 1'b0;
    // Core edges fall on odd picoseconds and fabric edges on even ones, so the two never coincide.
    #1.001;
    forever begin
      core_clk = 1'b1;
      #(core_half_ps * 0.001);
      core_clk = 1'b0;
      #(core_half_ps * 0.001);
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_START);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_HALF);
      fabric_clk = 1'b0;
      #(FABRIC_HALF);
    end
  end

  // The core domain uses at each edge the ENABLE value that its two-flop synchronizer took two edges earlier.
  // After a core reset the model takes the initial credits from the first credit pulse of the block instead,
  // because the interface leaves open whether the synchronizer is reset with the core domain.
  always @(posedge core_clk) begin
    enable_history[2] <= enable_history[1];
    enable_history[1] <= enable_history[0];
    enable_history[0] <= ahb_enable_model;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $finish(0);
  end

  // HELPERS
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  function automatic logic [255:0] random_words();
    logic [255:0] words;
    for (int i = 0; i < 8; i++)
      words[32 * i +: 32] = random32();
    return words;
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", text, test_name, cycle_count, $realtime);
  endfunction

  function automatic void expect_more(string name, int baseline, int count);
    if (count <= baseline)
      fail($sformatf("directed case did not occur: %s", name));
  endfunction

  function automatic logic [7:0] address(int thread, int number);
    return {3'(thread), 5'(number)};
  endfunction

  function automatic int plain_register();
    int number;
    number = 1 + below(23);
    if (number >= 10)
      number += 8;
    return number;
  endfunction

  function automatic void initialise();
    error_count = 0;
    cycle_count = 0;
    depth = 3;
    core_reset_request = 1;
    core_rst_n = 1'b0;
    applied_rst_n = 0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    core_checks_on = 0;
    for (int i = 0; i < 3; i++)
      enable_history[i] = 8'h00;
    for (int n = 0; n < CORES; n++) begin
      for (int r = 0; r < 2; r++) begin
        rd_valid[n][r] = 1'b0;
        rd_addr[n][r] = 8'h00;
        probe_ready[n][r] = -1;
      end
      wb_valid[n] = 1'b0;
      wb_addr[n] = 8'h00;
      wb_data[n] = 32'h0;
      wait_valid[n] = 1'b0;
      wait_thread[n] = 3'd0;
      wb_data_due[n] = 0;
      wb_data_value[n] = 32'h0;
      disp_credits[n] = 0;
      probe_mode[n] = 0;
      probe_thread[n] = 0;
      probe_pair[n] = 0;
      probe_beat_cycle[n] = -1;
      probe_words[n] = '0;
    end
    for (int c = 0; c < 8; c++)
      for (int n = 0; n < CORES; n++)
        for (int r = 0; r < 2; r++) begin
          history_rd_valid[c][n][r] = 0;
          history_rd_addr[c][n][r] = 8'h00;
          expect_on[c][n][r] = 0;
        end
    expect_planned = 0;
    expect_checked = 0;
    msg_valid = 1'b0;
    msg_header = 16'h0;
    msg_words = '0;
    clear_requests();
    dispatch_pointer = 0;
    traffic_mode = MODE_IDLE;
    traffic_cores = 8'h00;
    pause_requests = 0;
    pause_beats = 0;
    read_rate = 0;
    writeback_rate = 0;
    writeback_arg_rate = 0;
    writeback_x0_rate = 0;
    wait_rate = 0;
    beat_rate = 0;
    header_error_rate = 0;
    nocredit_rate = 0;
    latency_probe_on = 0;
    latency_probe_value = 32'h0;
    latency_probe_start = 0;
    max_read_latency = -1;
    ahb_pushed = 0;
    ahb_head = 0;
    ahb_done = 0;
    ahb_background = 0;
    ahb_enable_toggles = 0;
    fabric_checks_on = 0;
    fabric_reset_request = 1;
    ahb_enable_model = 8'h00;
    dp_active = 0;
    dp_write = 0;
    dp_addr = 8'h00;
    dp_wdata = 32'h0;
    dp_error = 0;
    err_stage = 0;
    dp_start = 0.0;
    ahb_last_rdata = 32'h0;
    params_known = 0;
    count_abandoned_writes = 0;
    count_abandoned_reads = 0;
    count_abandoned_errors = 0;
    count_read_behind_write = 0;
    status_count = 0;
    count_status_checked = 0;
    count_status_fresh = 0;
    watch_count = 0;
  endfunction

  function automatic void clear_requests();
    for (int n = 0; n < CORES; n++) begin
      for (int r = 0; r < 2; r++) begin
        req_rd_valid[n][r] = 0;
        req_rd_addr[n][r] = 8'h00;
      end
      req_wb_valid[n] = 0;
      req_wb_addr[n] = 8'h00;
      req_wb_data[n] = 32'h0;
      req_wait_valid[n] = 0;
      req_wait_thread[n] = 3'd0;
    end
    req_msg_valid = 0;
    req_msg_header = 16'h0;
    req_msg_words = '0;
  endfunction

  // REQUEST SHORTHANDS
  function automatic void read(int n, int r, logic [7:0] addr);
    req_rd_valid[n][r] = 1;
    req_rd_addr[n][r] = addr;
  endfunction

  function automatic void read_expect(int n, int r, logic [7:0] addr, bit not_ready, logic [31:0] data);
    read(n, r, addr);
    expect_planned++;
    expect_on[cycle_count % 8][n][r] = 1;
    expect_not_ready[cycle_count % 8][n][r] = not_ready;
    expect_data[cycle_count % 8][n][r] = data;
  endfunction

  function automatic void writeback(int n, logic [7:0] addr, logic [31:0] data);
    req_wb_valid[n] = 1;
    req_wb_addr[n] = addr;
    req_wb_data[n] = data;
  endfunction

  function automatic void thread_wait(int n, int t);
    req_wait_valid[n] = 1;
    req_wait_thread[n] = 3'(t);
  endfunction

  function automatic void raw_beat(int n, int count, logic [8:0] reserved);
    req_msg_valid = 1;
    req_msg_header = {reserved, 4'(count), 3'(n)};
    req_msg_words = random_words();
    if (disp_credits[n] > 0)
      disp_credits[n]--;
  endfunction

  function automatic void beat(int n, int count);
    if (disp_credits[n] == 0)
      fail($sformatf("dispatcher holds no credit of core %0d for a directed beat", n));
    raw_beat(n, count, 9'h000);
  endfunction

  function automatic bit credits_full(logic [7:0] mask);
    for (int n = 0; n < CORES; n++)
      if (mask[n] && disp_credits[n] != depth)
        return 0;
    return 1;
  endfunction

  // CORE DOMAIN DRIVER
  task automatic drive_core_inputs();
    int slot;
    slot = cycle_count % 8;
    core_rst_n = !core_reset_request;
    applied_rst_n = !core_reset_request;
    for (int n = 0; n < CORES; n++) begin
      for (int r = 0; r < 2; r++) begin
        rd_valid[n][r] = req_rd_valid[n][r];
        rd_addr[n][r] = req_rd_valid[n][r] ? req_rd_addr[n][r] : 8'(random32());
        applied_rd_valid[2 * n + r] = req_rd_valid[n][r];
        applied_rd_addr[16 * n + 8 * r +: 8] = rd_addr[n][r];
        history_rd_valid[slot][n][r] = req_rd_valid[n][r];
        history_rd_addr[slot][n][r] = rd_addr[n][r];
      end

      wb_valid[n] = req_wb_valid[n];
      wb_addr[n] = req_wb_valid[n] ? req_wb_addr[n] : 8'(random32());
      wb_data[n] = wb_data_due[n] ? wb_data_value[n] : random32();
      wb_data_due[n] = req_wb_valid[n];
      wb_data_value[n] = req_wb_data[n];
      applied_wb_valid[n] = req_wb_valid[n];
      applied_wb_addr[8 * n +: 8] = wb_addr[n];
      applied_wb_data[32 * n +: 32] = wb_data[n];

      wait_valid[n] = req_wait_valid[n];
      wait_thread[n] = req_wait_valid[n] ? req_wait_thread[n] : 3'(random32());
      applied_wait_valid[n] = req_wait_valid[n];
      applied_wait_thread[3 * n +: 3] = wait_thread[n];
    end

    msg_valid = req_msg_valid;
    msg_header = req_msg_valid ? req_msg_header : 16'(random32());
    msg_words = req_msg_valid ? req_msg_words : random_words();
    applied_msg_valid = req_msg_valid;
    applied_msg_header = msg_header;
    applied_msg_words = msg_words;
  endtask

  // CORE DOMAIN CHECKS
  task automatic check_core_outputs();
    bit [7:0] expected_credit;
    if (core_checks_on) begin
      for (int n = 0; n < CORES; n++) begin
        for (int r = 0; r < 2; r++) begin
          if (model.result_care(n, r)) begin
            if (rd_not_ready[n][r] !== model.result_not_ready(n, r))
              fail($sformatf("core%0d_rd%0d_not_ready %b, expected %b", n, r, rd_not_ready[n][r], model.result_not_ready(n, r)));
            if (model.result_known(n, r) && rd_data[n][r] !== model.result_data(n, r))
              fail($sformatf("core%0d_rd%0d_data %h, expected %h", n, r, rd_data[n][r], model.result_data(n, r)));
          end
        end
        if (wb_hold[n] !== 1'b0)
          fail($sformatf("core%0d_wb_hold is %b", n, wb_hold[n]));
      end
      expected_credit = model.credit_vector();
      if (msg_credit !== expected_credit)
        fail($sformatf("msg_credit %b, expected %b", msg_credit, expected_credit));
      // the dispatcher drops every credit while core_rst_n is low
      for (int n = 0; n < CORES; n++)
        if (msg_credit[n] === 1'b1 && !core_reset_request)
          disp_credits[n]++;
    end
    observe_probes();
  endtask

  task automatic observe_probes();
    int request_cycle;
    int slot;
    int word;
    int latency;
    request_cycle = cycle_count - 4;
    if (request_cycle >= 0) begin
      slot = request_cycle % 8;
      for (int n = 0; n < CORES; n++) begin
        if (probe_mode[n] != 1 || probe_beat_cycle[n] < 0 || request_cycle < probe_beat_cycle[n])
          continue;
        for (int r = 0; r < 2; r++) begin
          if (!history_rd_valid[slot][n][r] || probe_ready[n][r] >= 0)
            continue;
          word = int'(history_rd_addr[slot][n][r][4:0]) - 10;
          if (word < 0 || word > 7)
            continue;
          if (rd_not_ready[n][r] === 1'b0 && rd_data[n][r] === probe_words[n][32 * word +: 32])
            probe_ready[n][r] = request_cycle - probe_beat_cycle[n];
        end
      end
    end
    if (request_cycle >= 0) begin
      slot = request_cycle % 8;
      for (int n = 0; n < CORES; n++)
        for (int r = 0; r < 2; r++)
          if (expect_on[slot][n][r]) begin
            expect_on[slot][n][r] = 0;
            expect_checked++;
            if (rd_not_ready[n][r] !== expect_not_ready[slot][n][r]
                || (!expect_not_ready[slot][n][r] && rd_data[n][r] !== expect_data[slot][n][r]))
              fail($sformatf("core%0d_rd%0d of %h gives %h, not ready %b, expected %h, not ready %b",
                             n, r, history_rd_addr[slot][n][r], rd_data[n][r], rd_not_ready[n][r],
                             expect_data[slot][n][r], expect_not_ready[slot][n][r]));
          end
    end
    if (latency_probe_on && rd_not_ready[0][0] === 1'b0 && rd_data[0][0] === latency_probe_value) begin
      latency = cycle_count - latency_probe_start;
      if (latency > max_read_latency)
        max_read_latency = latency;
      if (latency != 4)
        fail($sformatf("read latency %0d cycles", latency));
      latency_probe_on = 0;
    end
  endtask

  task automatic step_model();
    bit [7:0] dut_credit;
    int index;
    for (int n = 0; n < CORES; n++)
      dut_credit[n] = msg_credit[n] === 1'b1;
    model.core_edge(applied_rst_n, enable_history[2], dut_credit,
                    applied_rd_valid, applied_rd_addr,
                    applied_wb_valid, applied_wb_addr, applied_wb_data,
                    applied_wait_valid, applied_wait_thread,
                    applied_msg_valid, applied_msg_header, applied_msg_words);
    if (!applied_rst_n)
      core_checks_on = 1;
    index = status_count % HISTORY;
    status_time[index] = $realtime - SKEW;
    for (int n = 0; n < CORES; n++)
      status_hist[index][n] = model.status_word(n);
    status_count++;
  endtask

  // The model takes each edge, then the test sequence sets its requests for the new cycle. They go to the pins
  // a little later, and the outputs are checked in mid-cycle.
  initial begin : core_process
    @(posedge core_clk);
    #(SKEW);
    forever begin
      -> cycle_start;
      #(SKEW);
      generate_traffic();
      drive_core_inputs();
      @(negedge core_clk);
      check_core_outputs();
      @(posedge core_clk);
      #(SKEW);
      step_model();
      clear_requests();
      cycle_count++;
    end
  end

  task automatic cycle();
    @(cycle_start);
  endtask

  task automatic idle(int count);
    repeat (count) cycle();
  endtask

  // TRAFFIC GENERATOR
  function automatic logic [7:0] random_read_address();
    int pick;
    pick = below(100);
    if (pick < 45)
      return address(below(8), 10 + below(8));
    if (pick < 50)
      return address(below(8), 0);
    return address(below(8), plain_register());
  endfunction

  function automatic logic [7:0] random_writeback_address();
    if (chance(writeback_x0_rate))
      return address(below(8), 0);
    if (chance(writeback_arg_rate))
      return address(below(8), 10 + below(8));
    return address(below(8), plain_register());
  endfunction

  // A wait is sent only where its outcome is defined: the thread is idle, or its message is current and not also next.
  function automatic bit wait_allowed(int n, int t, bit allow_drop);
    if (model.wait_in_flight(n, t))
      return 0;
    if (!model.waiting[n][t] && !model.thread_assigned(n, t))
      return 1;
    return allow_drop && model.current_thread(n) == t && !model.next_holds(n, t);
  endfunction

  function automatic void random_wait(int n);
    int start;
    int t;
    start = below(8);
    for (int i = 0; i < THREADS; i++) begin
      t = (start + i) % THREADS;
      if (wait_allowed(n, t, traffic_mode == MODE_RANDOM)) begin
        thread_wait(n, t);
        return;
      end
    end
  endfunction

  function automatic void random_beat();
    int start;
    int n;
    if (traffic_mode == MODE_WORKLOAD) begin
      for (int i = 1; i <= CORES; i++) begin
        n = (dispatch_pointer + i) % CORES;
        if (traffic_cores[n] && disp_credits[n] > 0) begin
          dispatch_pointer = n;
          raw_beat(n, 1 + below(8), 9'h000);
          return;
        end
      end
      return;
    end

    // A beat without credit is sent only where no credit can be on its way.
    if (chance(nocredit_rate)) begin
      n = below(CORES);
      if (traffic_cores[n] && disp_credits[n] == 0 && model.outstanding[n] == 0 && model.owed[n] == 0) begin
        raw_beat(n, below(16), chance(300) ? 9'(random32()) : 9'h000);
        return;
      end
    end

    if (!chance(beat_rate))
      return;
    start = below(CORES);
    for (int i = 0; i < CORES; i++) begin
      n = (start + i) % CORES;
      if (traffic_cores[n] && disp_credits[n] > 0) begin
        if (chance(header_error_rate)) begin
          if (chance(500))
            raw_beat(n, 9 + below(7), 9'h000);
          else
            raw_beat(n, below(16), 9'(1 << below(9)));
        end else begin
          raw_beat(n, below(9), 9'h000);
        end
        return;
      end
    end
  endfunction

  function automatic void probe_reads(int n);
    int pair;
    int first;
    int second;
    pair = probe_pair[n];
    if (probe_mode[n] == 1) begin
      if (!req_rd_valid[n][0])
        read(n, 0, address(probe_thread[n], 10 + 2 * pair));
      if (!req_rd_valid[n][1])
        read(n, 1, address(probe_thread[n], 11 + 2 * pair));
      return;
    end
    first = model.current_thread(n);
    if (first < 0)
      first = model.upcoming_thread(n);
    second = model.next_thread(n);
    if (second < 0)
      second = model.upcoming_thread(n);
    if (first >= 0 && !req_rd_valid[n][0])
      read(n, 0, address(first, 10 + 2 * pair));
    if (!req_rd_valid[n][1]) begin
      if (second >= 0 && second != first)
        read(n, 1, address(second, 10 + 2 * pair));
      else if (first >= 0)
        read(n, 1, address(first, 11 + 2 * pair));
    end
  endfunction

  task automatic generate_traffic();
    for (int n = 0; n < CORES; n++) begin
      if (probe_mode[n] != 0)
        probe_reads(n);
      if (traffic_mode == MODE_IDLE || !traffic_cores[n] || pause_requests)
        continue;
      for (int r = 0; r < 2; r++)
        if (!req_rd_valid[n][r] && chance(read_rate))
          read(n, r, random_read_address());
      if (!req_wb_valid[n] && chance(writeback_rate))
        writeback(n, random_writeback_address(), random32());
      if (!req_wait_valid[n] && chance(wait_rate))
        random_wait(n);
    end
    if (traffic_mode != MODE_IDLE && !pause_beats && !req_msg_valid)
      random_beat();
  endtask

  task automatic start_random_traffic(logic [7:0] cores);
    traffic_mode = MODE_RANDOM;
    traffic_cores = cores;
    pause_requests = 0;
    pause_beats = 0;
    read_rate = 700;
    writeback_rate = 450;
    writeback_arg_rate = 250;
    writeback_x0_rate = 40;
    wait_rate = 150;
    beat_rate = 600;
    header_error_rate = 30;
    nocredit_rate = 10;
  endtask

  // AHB DRIVER AND MODEL
  function automatic ahb_op_t ahb_transfer(bit write, logic [7:0] addr, logic [31:0] wdata);
    ahb_op_t op;
    op.reset = 0;
    op.sel = 1;
    op.trans = 2'b10;
    op.write = write;
    op.addr = addr;
    op.size = 3'b010;
    op.wdata = wdata;
    op.ready = 1;
    return op;
  endfunction

  // fabric_rst_n low for one cycle, with a write to ENABLE at the pins that must be ignored
  function automatic ahb_op_t fabric_reset_op();
    ahb_op_t op;
    op = ahb_transfer(1, ADDR_ENABLE, 32'hff);
    op.reset = 1;
    return op;
  endfunction

  function automatic ahb_op_t ahb_idle();
    ahb_op_t op;
    op = ahb_transfer(random32() % 2 == 1, 8'(random32()), random32());
    op.sel = random32() % 2 == 1;
    op.trans = 2'b00;
    op.size = 3'(random32());
    return op;
  endfunction

  function automatic void ahb_push(ahb_op_t op);
    if (ahb_pushed - ahb_head >= 128)
      fail("AHB transfer queue overflow");
    ahb_queue[ahb_pushed % 128] = op;
    ahb_pushed++;
  endfunction

  function automatic ahb_op_t ahb_error_op(bit write, logic [7:0] addr);
    ahb_op_t op;
    op = ahb_transfer(write, addr, random32());
    if (chance(500)) begin
      op.size = 3'(below(7));
      if (op.size >= 3'd2)
        op.size = op.size + 3'd1;
    end else begin
      op.addr[1:0] = 2'(1 + below(3));
    end
    return op;
  endfunction

  function automatic ahb_op_t ahb_ignored_op();
    ahb_op_t op;
    op = ahb_transfer(1, ADDR_ENABLE, random32());
    case (below(4))
      0: op.sel = 0;
      1: op.trans = 2'b00;
      2: op.trans = 2'b01;
      default: op.ready = 0;
    endcase
    return op;
  endfunction

  function automatic void background_op();
    int pick;
    if (!chance(300))
      return;
    pick = below(100);
    if (ahb_background == 1 || pick < 50) begin
      ahb_push(ahb_transfer(0, ADDR_STATUS + 8'(4 * below(8)), 32'h0));
      return;
    end
    if (pick < 60)
      ahb_push(ahb_transfer(0, ADDR_ENABLE, 32'h0));
    else if (pick < 64)
      ahb_push(ahb_transfer(0, ADDR_PARAMS, 32'h0));
    else if (pick < 70)
      ahb_push(ahb_transfer(0, chance(300) ? ADDR_STALL : 8'(8'h40 + 4 * below(48)), 32'h0));
    else if (pick < 76)
      ahb_push(ahb_transfer(1, 8'(4 + 4 * below(63)), random32()));
    else if (pick < 84)
      ahb_push(ahb_error_op(chance(500), 8'(4 * below(64))));
    else if (pick < 90)
      ahb_push(ahb_ignored_op());
    else if (pick < 94 && ahb_enable_toggles)
      ahb_push(ahb_transfer(1, ADDR_ENABLE, {24'h0, ahb_enable_model ^ 8'(1 << below(8))}));
  endfunction

  task automatic fabric_drive();
    ahb_op_t op;
    bit take;
    if (ahb_background != 0 && ahb_head == ahb_pushed)
      background_op();
    take = ahb_head != ahb_pushed;
    op = take ? ahb_queue[ahb_head % 128] : ahb_idle();
    // In a data phase of this slave hready is its own hreadyout, so an op with hready low waits for an idle bus.
    if (take && !op.ready && (dp_active || err_stage != 0))
      take = 0;
    if (!take)
      op = ahb_idle();

    applied_fabric_rst_n = !(fabric_reset_request || op.reset);
    fabric_rst_n = applied_fabric_rst_n;
    ahb_hsel = op.sel;
    ahb_htrans = op.trans;
    ahb_hwrite = op.write;
    ahb_haddr = op.addr;
    ahb_hsize = op.size;
    ahb_hready = (err_stage == 1) ? 1'b0 : op.ready;
    ahb_hwdata = (dp_active && dp_write) ? dp_wdata : random32();
    applied_op = op;
    applied_hready = ahb_hready;
    applied_hwdata = ahb_hwdata;
    applied_from_queue = take && (err_stage != 1 || op.reset);
    if (applied_from_queue)
      ahb_head++;
  endtask

  function automatic bit status_held(int n, logic [31:0] value, real from, real to);
    for (int i = 0; i < HISTORY && i < status_count; i++)
      if (status_time[i] >= from && status_time[i] <= to && status_hist[i][n] == value)
        return 1;
    return 0;
  endfunction

  function automatic void note_watched(logic [31:0] data);
    for (int k = 0; k < watch_count; k++)
      if (data == watch_word[k])
        watch_seen[k] = 1;
  endfunction

  // A snapshot taken at a core edge holds the state after the edge before, so entry i is what a snapshot at
  // status_time[i] + core_period returns. That edge must lie 1 to 14 fabric periods before the address phase.
  // Core and fabric edges are never closer than 1 ps, which the half-picosecond margins rely on.
  function automatic void check_status(int n, logic [31:0] data);
    real oldest;
    real newest;
    bit fresh;
    oldest = dp_start - SNAPSHOT_AGE - core_period - 0.0005;
    newest = dp_start - 2.0 * FABRIC_HALF - core_period + 0.0005;
    count_status_checked++;

    // reads that a snapshot from the last fabric period would fail
    fresh = 0;
    for (int i = 0; i < HISTORY && i < status_count; i++)
      if (status_time[i] > newest && status_time[i] < dp_start - core_period
          && !status_held(n, status_hist[i][n], oldest, newest))
        fresh = 1;
    if (fresh)
      count_status_fresh++;

    if (status_held(n, data, oldest, newest)) begin
      if (n == 0)
        note_watched(data);
      return;
    end
    if (status_held(n, data, newest, dp_start))
      fail($sformatf("CORE_STATUS %0d read %h, a snapshot taken less than one fabric period before the address phase",
                     n, data));
    else
      fail($sformatf("CORE_STATUS %0d read %h, which the core domain did not hold 1 to 14 fabric cycles before (now %h)",
                     n, data, model.status_word(n)));
  endfunction

  task automatic check_read_data();
    logic [31:0] data;
    logic [31:0] expected;
    data = ahb_hrdata;
    ahb_last_rdata = data;
    if (dp_addr >= ADDR_STATUS && dp_addr < ADDR_STATUS + 8'd32) begin
      check_status(int'(dp_addr[4:2]), data);
      return;
    end
    if (dp_addr == ADDR_PARAMS && !params_known) begin
      if (data[31:3] != 29'h0 || data[2:0] < 3'd2 || data[2:0] > 3'd4) begin
        fail($sformatf("PARAMS reads %h", data));
      end else begin
        depth = int'(data[2:0]);
        model.depth = depth;
        params_known = 1;
      end
      return;
    end
    if (dp_addr == ADDR_ENABLE)
      expected = {24'h0, ahb_enable_model};
    else if (dp_addr == ADDR_PARAMS)
      expected = 32'(depth);
    else
      expected = 32'h0;
    if (data !== expected)
      fail($sformatf("AHB read of %h gives %h, expected %h", dp_addr, data, expected));
  endtask

  task automatic fabric_check();
    if (!fabric_checks_on)
      return;
    if (ahb_hreadyout !== (err_stage != 1))
      fail($sformatf("ahb_hreadyout %b in error stage %0d", ahb_hreadyout, err_stage));
    if (ahb_hresp !== (err_stage != 0))
      fail($sformatf("ahb_hresp %b in error stage %0d", ahb_hresp, err_stage));
    if (dp_active && !dp_write && !dp_error && applied_fabric_rst_n)
      check_read_data();
  endtask

  task automatic fabric_edge();
    bit taken;
    bit phase_ended;
    // a data phase that meets the reset is abandoned
    if (!applied_fabric_rst_n) begin
      if (dp_active) begin
        ahb_done++;
        if (dp_error)
          count_abandoned_errors++;
        else if (dp_write)
          count_abandoned_writes++;
        else
          count_abandoned_reads++;
      end
      ahb_enable_model = 8'h00;
      dp_active = 0;
      dp_error = 0;
      err_stage = 0;
      fabric_checks_on = 1;
      if (applied_from_queue)
        ahb_done++;
      return;
    end

    // data phase ends
    phase_ended = 0;
    if (dp_active && err_stage != 1) begin
      if (dp_write && !dp_error && dp_addr == ADDR_ENABLE)
        ahb_enable_model = applied_hwdata[7:0];
      phase_ended = !dp_error;
      dp_active = 0;
      ahb_done++;
    end
    err_stage = (err_stage == 1) ? 2 : 0;

    // address phase
    taken = applied_op.sel && applied_hready && applied_op.trans[1];
    if (taken && !applied_op.write && dp_write && dp_addr == applied_op.addr && dp_addr == ADDR_ENABLE && phase_ended)
      count_read_behind_write++;
    if (taken) begin
      dp_active = 1;
      dp_write = applied_op.write;
      dp_addr = applied_op.addr;
      dp_wdata = applied_op.wdata;
      dp_error = applied_op.size != 3'b010 || applied_op.addr[1:0] != 2'b00;
      dp_start = $realtime;
      if (dp_error)
        err_stage = 1;
    end else if (applied_from_queue) begin
      ahb_done++;
    end
  endtask

  initial begin : fabric_process
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
    ahb_haddr = 8'h00;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
    applied_fabric_rst_n = 0;
    applied_from_queue = 0;
    applied_hready = 1;
    applied_hwdata = 32'h0;
    applied_op = '0;
    @(posedge fabric_clk);
    #(SKEW);
    forever begin
      fabric_drive();
      @(negedge fabric_clk);
      fabric_check();
      @(posedge fabric_clk);
      fabric_edge();
      #(SKEW);
    end
  end

  // AHB FROM THE TEST SEQUENCE
  task automatic ahb_wait();
    int guard;
    guard = 0;
    while (ahb_done != ahb_pushed && guard < 2000) begin
      cycle();
      guard++;
    end
    if (ahb_done != ahb_pushed)
      fail("AHB transfers did not complete");
  endtask

  task automatic ahb_write(logic [7:0] addr, logic [31:0] data);
    int background;
    background = ahb_background;
    ahb_background = 0;
    ahb_wait();
    ahb_push(ahb_transfer(1, addr, data));
    ahb_wait();
    ahb_background = background;
  endtask

  // Background transfers are drained first, so that the data is that of this read.
  task automatic ahb_read(logic [7:0] addr, output logic [31:0] data);
    int background;
    background = ahb_background;
    ahb_background = 0;
    ahb_wait();
    ahb_push(ahb_transfer(0, addr, 32'h0));
    ahb_wait();
    data = ahb_last_rdata;
    ahb_background = background;
  endtask

  task automatic read_status(int n, output logic [31:0] data);
    ahb_read(ADDR_STATUS + 8'(4 * n), data);
  endtask

  // COMMON SEQUENCES
  task automatic enable_cores(logic [7:0] mask);
    int guard;
    ahb_write(ADDR_ENABLE, {24'h0, mask});
    guard = 0;
    while (!credits_full(mask) && guard < 40) begin
      cycle();
      guard++;
    end
    if (!credits_full(mask))
      fail($sformatf("initial credits missing after ENABLE %h", mask));
  endtask

  task automatic initialise_registers();
    for (int a = 0; a < 256; a++) begin
      if (a % 32 == 0)
        continue;
      for (int n = 0; n < CORES; n++)
        writeback(n, 8'(a), random32());
      cycle();
    end
    idle(4);
  endtask

  task automatic measure_read_latency();
    int guard;
    logic [31:0] value;
    value = random32() | 32'h1;
    writeback(0, address(0, 5), value);
    cycle();
    idle(6);
    read(0, 0, address(0, 5));
    latency_probe_value = value;
    latency_probe_start = cycle_count;
    latency_probe_on = 1;
    cycle();
    guard = 0;
    while (latency_probe_on && guard < 12) begin
      cycle();
      guard++;
    end
    if (latency_probe_on) begin
      fail("read latency probe never saw its data");
      latency_probe_on = 0;
    end
  endtask

  task automatic bring_up(logic [7:0] mask);
    logic [31:0] data;
    core_reset_request = 1;
    fabric_reset_request = 1;
    idle(10);
    core_reset_request = 0;
    fabric_reset_request = 0;
    idle(3);
    ahb_read(ADDR_PARAMS, data);
    if (!params_known)
      fail("STAGING_DEPTH not known from PARAMS");
    initialise_registers();
    measure_read_latency();
    if (mask != 8'h00)
      enable_cores(mask);
  endtask

  task automatic sweep_all();
    for (int a = 0; a < 128; a++) begin
      for (int n = 0; n < CORES; n++) begin
        read(n, 0, 8'(2 * a));
        read(n, 1, 8'(2 * a + 1));
      end
      cycle();
    end
    idle(4);
  endtask

  task automatic sweep_arguments();
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < CORES; n++) begin
          read(n, 0, address(t, 10 + 2 * k));
          read(n, 1, address(t, 11 + 2 * k));
        end
        cycle();
      end
    idle(4);
  endtask

  task automatic probes_off();
    for (int n = 0; n < CORES; n++)
      probe_mode[n] = 0;
  endtask

  task automatic follow_probes(logic [7:0] mask);
    for (int n = 0; n < CORES; n++)
      if (mask[n]) begin
        probe_mode[n] = 2;
        probe_pair[n] = n % 4;
      end
  endtask

  task automatic wait_credits(logic [7:0] mask, int limit);
    int guard;
    guard = 0;
    while (!credits_full(mask) && guard < limit) begin
      cycle();
      guard++;
    end
    if (!credits_full(mask))
      fail($sformatf("credits of cores %b not back", mask));
  endtask

  // PROTOCOL-MODEL CASES ON CORE 0
  // A case counts cycles from its cycle 0 and needs core 0 idle, with every credit at the dispatcher.
  function automatic bit core0_idle();
    return model.staged[0] == 0 && model.assigned[0] == 0 && model.owed[0] == 0 && !model.free_pending[0]
           && !model.credit[0] && model.waiting[0] == 8'h00 && !model.wait_valid[0] && !model.wb_valid[0]
           && disp_credits[0] == depth;
  endfunction

  task automatic settle_core0(string name);
    int guard;
    guard = 0;
    while (!core0_idle() && guard < 60) begin
      cycle();
      guard++;
    end
    if (!core0_idle())
      fail($sformatf("%s not set up: core 0 is not idle", name));
  endtask

  function automatic void expect_credit(string name, int c, bit expected);
    if (msg_credit[0] !== expected)
      fail($sformatf("msg_credit[0] %b in cycle %0d of %s, expected %b", msg_credit[0], c, name, expected));
  endfunction

  // Stops the core requests, then holds core_rst_n low while requests of every kind stand at the pins.
  // With first_beat_core at 0 or above, every interface takes a request in the first cycle after release.
  task automatic core_reset_pulse(int length, int first_beat_core);
    pause_requests = 1;
    pause_beats = 1;
    idle(4);
    core_reset_request = 1;
    for (int n = 0; n < CORES; n++)
      disp_credits[n] = 0;
    for (int i = 0; i < length; i++) begin
      for (int n = 0; n < CORES; n++) begin
        read(n, 0, address(below(8), 10 + below(8)));
        read(n, 1, 8'(random32()));
        writeback(n, address(below(8), 1 + below(31)), random32());
        thread_wait(n, below(8));
      end
      raw_beat(below(CORES), below(9), 9'h000);
      cycle();
    end
    core_reset_request = 0;
    if (first_beat_core >= 0) begin
      for (int n = 0; n < CORES; n++) begin
        read(n, 0, address(0, 10));
        read(n, 1, address(n, 5));
        writeback(n, address(1, 6), random32());
        thread_wait(n, 7);
      end
      raw_beat(first_beat_core, 8, 9'h000);
    end
    cycle();
  endtask

  // Random traffic runs up to the reset and through it. The three reads before it go to argument registers of
  // waiting threads, which are clear before the reset and full at it.
  task automatic core_reset_in_flight(int length);
    int t;
    for (int i = 0; i < 3; i++) begin
      for (int n = 0; n < CORES; n++) begin
        t = model.upcoming_thread(n);
        if (t >= 0)
          read(n, 0, address(t, 17 - i));
      end
      cycle();
    end
    core_reset_request = 1;
    for (int n = 0; n < CORES; n++)
      disp_credits[n] = 0;
    idle(length);
    core_reset_request = 0;
  endtask

  // The only error after the reset is the no-credit beat of the first cycle.
  task automatic check_first_cycle_status(int first_beat_core);
    logic [31:0] data;
    for (int n = 0; n < CORES; n++) begin
      read_status(n, data);
      if (data[15:8] !== 8'h80)
        fail($sformatf("core %0d waiting threads %b after the wait in the first cycle", n, data[15:8]));
      if (data[17:16] !== ((n == first_beat_core) ? 2'b01 : 2'b00))
        fail($sformatf("core %0d error bits %b after core reset and a beat for core %0d", n, data[17:16], first_beat_core));
    end
  endtask

  task automatic check_settled_status(logic [7:0] cores);
    logic [31:0] data;
    for (int n = 0; n < CORES; n++) begin
      if (!cores[n])
        continue;
      read_status(n, data);
      if (data !== model.status_word(n))
        fail($sformatf("settled CORE_STATUS %0d is %h, expected %h", n, data, model.status_word(n)));
      if (model.initial_done[n] && int'(data[2:0]) + int'(data[6:4]) != depth)
        fail($sformatf("core %0d holds %0d credits and %0d messages with STAGING_DEPTH %0d", n, data[2:0], data[6:4], depth));
    end
  endtask

  task automatic finish_run();
    int total;
    traffic_mode = MODE_IDLE;
    ahb_background = 0;
    probes_off();
    idle(12);
    if (max_read_latency >= 0)
      $display("FIGURE read_latency_cycles %0d", max_read_latency);
    $display("model events: grants %0d, pairs blocked %0d, halves kept %0d, back to back %0d, wait at pick %0d, drops %0d/%0d, header errors %0d, no-credit %0d",
             model.count_grants, model.count_pair_blocked, model.count_pair_masked, model.count_back_to_back,
             model.count_wait_at_pick, model.count_drop_current, model.count_drop_next,
             model.count_header_error, model.count_nocredit);
    if (model.count_reset_writeback + model.count_reset_read_zeroed != 0)
      $display("at core resets: reads through %0d, full forced %0d, zeroed %0d, writes %0d, writebacks %0d, waits lost %0d, beats lost %0d, pairs pending %0d",
               model.count_reset_read_through, model.count_reset_read_full, model.count_reset_read_zeroed,
               model.count_reset_write, model.count_reset_writeback, model.count_reset_wait,
               model.count_reset_beat, model.count_reset_pairs);
    if (count_status_checked != 0)
      $display("CORE_STATUS reads: checked %0d, changed within the last fabric period %0d",
               count_status_checked, count_status_fresh);
    total = error_count + model.error_count;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", total);
    $finish(0);
  endtask

  // POWER-UP STATUS
  // Both resets are held from time 0, core_rst_n for core_hold fabric cycles and fabric_rst_n for fabric_hold,
  // and CORE_STATUS 0 to 7 are read back to back, twice, from the first fabric cycle after fabric_rst_n rises.
  // The core reset is released within one core cycle of the end of its hold. The runs start the flops from
  // random values (+verilator+rand+reset+2) or all ones (+verilator+rand+reset+1), so that a read of a copy
  // that no reset has cleared fails. The first fabric edge (0.2 ns) comes before the first core edge (1.001 ns),
  // so the integration notes' power-up rule asks for a fabric_hold of at least 4 and a core_hold of at least 3.
  task automatic power_up_status(int core_hold, int fabric_hold);
    real release_ns;
    fabric_reset_request = 0;
    for (int i = 1; i < fabric_hold; i++)
      ahb_push(fabric_reset_op());
    for (int i = 0; i < 2 * CORES; i++)
      ahb_push(ahb_transfer(0, ADDR_STATUS + 8'(4 * (i % CORES)), 32'h0));
    release_ns = FABRIC_START + SKEW + (core_hold - 1) * 2.0 * FABRIC_HALF;

    @(cycle_start);
    while ($realtime + SKEW + core_period < release_ns)
      cycle();
    core_reset_request = 0;
    ahb_wait();
    if (count_status_checked != 2 * CORES)
      fail($sformatf("%0d of %0d CORE_STATUS reads after power-up judged", count_status_checked, 2 * CORES));
  endtask

  // TESTS

  // read after write, write-through, both ports, x0, halves, valid low
  task automatic test_reads();
    int pool [7] = '{0, 2, 3, 10, 11, 30, 31};
    bring_up(8'h00);
    sweep_all();

    // both ports on one register
    for (int i = 0; i < 64; i++) begin
      for (int n = 0; n < CORES; n++) begin
        read(n, 0, (i % 8 == 0) ? address(below(8), 0) : 8'(random32()));
        req_rd_addr[n][1] = req_rd_addr[n][0];
        req_rd_valid[n][1] = 1;
      end
      cycle();
    end

    // x0 writes dropped
    for (int t = 0; t < THREADS; t++) begin
      for (int n = 0; n < CORES; n++) begin
        writeback(n, address(t, 0), random32() | 32'h1);
        read(n, 0, address(t, 0));
        read(n, 1, address((t + 7) % 8, 0));
      end
      cycle();
    end

    // read after write at every distance, same-cycle write-through
    for (int i = 0; i < 600; i++) begin
      for (int n = 0; n < CORES; n++) begin
        if (chance(600))
          writeback(n, address(n, pool[below(7)]), random32());
        for (int r = 0; r < 2; r++)
          if (chance(850))
            read(n, r, address(n, pool[below(7)]));
      end
      cycle();
    end

    // back-to-back writebacks to one register and to both halves of one row
    for (int i = 0; i < 24; i++) begin
      for (int n = 0; n < CORES; n++) begin
        writeback(n, address(1, 7), random32());
        read(n, 0, address(1, 7));
        read(n, 1, address(1, 7));
      end
      cycle();
    end
    for (int i = 0; i < 24; i++) begin
      for (int n = 0; n < CORES; n++) begin
        writeback(n, address(2, 20 + i % 2), random32());
        read(n, 0, address(2, 20));
        read(n, 1, address(2, 21));
      end
      cycle();
    end

    idle(16);
    write_through_case();
    sweep_all();
    measure_read_latency();
  endtask

  // Read and writeback of x5 of thread 0 in cycle 0. The read of cycle -1 still returns the old value.
  task automatic write_through_case();
    logic [31:0] previous;
    logic [31:0] value;
    previous = model.regs[0][address(0, 5)];
    value = random32();
    if (value == previous)
      value = ~value;
    read_expect(0, 0, address(0, 5), 0, previous);
    cycle();
    writeback(0, address(0, 5), value);
    read_expect(0, 0, address(0, 5), 0, value);
    read_expect(0, 1, address(0, 5), 0, value);
    cycle();
    idle(4);
  endtask

  // delivery, latency, word counts, back-to-back messages, round-robin picks
  task automatic test_messages();
    int latency;
    int baseline;
    int counts [9] = '{0, 1, 8, 2, 7, 3, 5, 4, 6};
    bring_up(8'hff);

    // message latency without write-port contention
    for (int n = 0; n < 4; n++)
      thread_wait(n, 5);
    cycle();
    idle(4);
    for (int n = 0; n < 4; n++) begin
      probe_mode[n] = 1;
      probe_thread[n] = 5;
      probe_pair[n] = n;
      probe_ready[n][0] = -1;
      probe_ready[n][1] = -1;
    end
    for (int n = 0; n < 4; n++) begin
      beat(n, 8);
      probe_beat_cycle[n] = cycle_count;
      probe_words[n] = req_msg_words;
      cycle();
    end
    idle(16);
    latency = 0;
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 2; r++) begin
        if (probe_ready[n][r] < 0)
          fail($sformatf("a%0d of core %0d never became ready", 2 * n + r, n));
        else if (probe_ready[n][r] > latency)
          latency = probe_ready[n][r];
      end
    $display("FIGURE message_latency_cycles %0d", latency);
    if (latency > 9)
      fail($sformatf("message latency %0d cycles", latency));
    probes_off();
    for (int k = 0; k < 4; k++)
      delivery_reads_case(k);
    arrival_order_case();

    // word counts
    follow_probes(8'hf0);
    for (int i = 0; i < 9; i++) begin
      thread_wait(4 + i % 4, i % 8);
      cycle();
      idle(3);
      beat(4 + i % 4, counts[i]);
      cycle();
      idle(12);
    end
    sweep_arguments();

    // back-to-back messages and round-robin order, writebacks on cores 4 to 7
    baseline = model.count_back_to_back;
    follow_probes(8'hff);
    for (int n = 0; n < CORES; n++)
      thread_wait(n, 6);
    cycle();
    for (int n = 0; n < CORES; n++)
      thread_wait(n, 2);
    cycle();
    for (int n = 0; n < CORES; n++)
      thread_wait(n, 7);
    cycle();
    idle(3);
    traffic_mode = MODE_RANDOM;
    traffic_cores = 8'hf0;
    pause_beats = 1;
    read_rate = 0;
    wait_rate = 0;
    writeback_rate = 500;
    writeback_arg_rate = 0;
    writeback_x0_rate = 0;
    for (int i = 0; i < CORES * depth; i++) begin
      for (int k = 1; k <= CORES; k++)
        if (disp_credits[(dispatch_pointer + k) % CORES] > 0) begin
          dispatch_pointer = (dispatch_pointer + k) % CORES;
          beat(dispatch_pointer, 8);
          break;
        end
      cycle();
    end
    idle(60);
    traffic_mode = MODE_IDLE;
    expect_more("next message becomes current at completion", baseline, model.count_back_to_back);
    probes_off();
    idle(4);
    sweep_arguments();

    sweep_round_robin();
    sweep_arguments();
  endtask

  // Argument reads during delivery, one pair at a time. Thread 0 waits and a beat arrives in cycle 0, so pair k
  // is granted at edge 4+k and its two registers are read in every cycle from 0 to 9.
  task automatic delivery_reads_case(int k);
    logic [255:0] words;
    bit           empty;
    settle_core0("argument read case");
    for (int c = 0; c <= 10; c++) begin
      expect_credit("the argument read case", c, c == 9);
      if (c == 0) begin
        thread_wait(0, 0);
        beat(0, 8);
        words = req_msg_words;
      end
      empty = c < 2 + k;
      if (c <= 9) begin
        read_expect(0, 0, address(0, 10 + 2 * k), empty, empty ? 32'h0 : words[64 * k +: 32]);
        read_expect(0, 1, address(0, 11 + 2 * k), empty, empty ? 32'h0 : words[64 * k + 32 +: 32]);
      end
      cycle();
    end
    idle(4);
  endtask

  // Arrival order. Beats A and B arrive in cycles 0 and 1 with no thread waiting, thread 2 waits in cycle 5 and
  // thread 5 in cycle 6. A is picked for thread 2 at edge 8 and B for thread 5 at edge 9, so their first pairs
  // are granted at edges 9 and 13 and their credits pulsed in cycles 14 and 18.
  task automatic arrival_order_case();
    logic [255:0] first;
    logic [255:0] second;
    settle_core0("arrival order case");
    for (int c = 0; c <= 20; c++) begin
      expect_credit("the arrival order case", c, c == 14 || c == 18);
      if (c == 0) begin
        beat(0, 8);
        first = req_msg_words;
      end
      if (c == 1) begin
        beat(0, 8);
        second = req_msg_words;
      end
      if (c == 5)
        thread_wait(0, 2);
      if (c == 6)
        thread_wait(0, 5);
      if (c >= 5)
        read_expect(0, 0, address(2, 10), c < 7, (c < 7) ? 32'h0 : first[31:0]);
      if (c >= 6)
        read_expect(0, 1, address(5, 10), c < 11, (c < 11) ? 32'h0 : second[31:0]);
      cycle();
    end
    idle(4);
  endtask

  // one 8-word message to each core in turn, delivered before the return
  task automatic message_to_every_core();
    wait_credits(8'hff, 20);
    for (int n = 0; n < CORES; n++) begin
      beat(n, 8);
      sweep_words[n] = req_msg_words;
      cycle();
    end
    idle(8);
  endtask

  task automatic wait_on_every_core(int t);
    for (int n = 0; n < CORES; n++)
      thread_wait(n, t);
    cycle();
  endtask

  // Every start pointer and every thread t on every core. Thread t waits with the thread after it, except where
  // t is last in round-robin order, and the message must go to t.
  task automatic sweep_round_robin();
    bit [7:0] waiting;
    int       later;
    int       planned;
    planned = expect_planned;
    for (int pointer = 0; pointer < THREADS; pointer++)
      for (int t = 0; t < THREADS; t++) begin
        // the thread before the pointer takes a message alone
        wait_on_every_core((pointer + 7) % THREADS);
        idle(2);
        message_to_every_core();

        later = (t + 1) % THREADS;
        waiting = 8'(1 << t);
        wait_on_every_core(t);
        if (later != pointer) begin
          waiting[later] = 1;
          wait_on_every_core(later);
        end
        idle(2);
        for (int n = 0; n < CORES; n++)
          if (model.round_robin[n] != pointer || model.waiting[n] != waiting || model.staged[n] != 0)
            fail($sformatf("round-robin case not set up on core %0d: pointer %0d, waiting %b, staged %0d, expected %0d, %b",
                           n, model.round_robin[n], model.waiting[n], model.staged[n], pointer, waiting));
        message_to_every_core();

        // the message went to t, and the later thread still waits with its arguments clear
        for (int k = 0; k < 4; k++) begin
          for (int n = 0; n < CORES; n++) begin
            read_expect(n, 0, address(t, 10 + 2 * k), 0, sweep_words[n][64 * k +: 32]);
            read_expect(n, 1, address(t, 11 + 2 * k), 0, sweep_words[n][64 * k + 32 +: 32]);
          end
          cycle();
        end
        if (waiting != 8'(1 << t)) begin
          for (int n = 0; n < CORES; n++)
            read_expect(n, 0, address(later, 10 + n), 1, 32'h0);
          cycle();
          message_to_every_core();
        end
      end
    idle(4);
    if (expect_checked != expect_planned || expect_planned - planned != 64 * 8 * CORES + 56 * CORES)
      fail($sformatf("round-robin sweep checked %0d of %0d reads", expect_checked - planned, expect_planned - planned));
  endtask

  // requests that meet on one thread, row or the write port
  task automatic test_collisions();
    int baseline;
    int blocked;
    bring_up(8'hff);
    follow_probes(8'hff);

    // writeback and pair to one row, while the message is written
    baseline = model.count_pair_masked;
    blocked = model.count_pair_blocked;
    thread_wait(0, 2);
    cycle();
    idle(3);
    beat(0, 8);
    cycle();
    idle(2);
    writeback(0, address(2, 12), random32());
    cycle();
    cycle();
    writeback(0, address(2, 15), random32());
    cycle();
    idle(12);
    expect_more("writeback to a2 and a5 between pairs", baseline + 1, model.count_pair_masked);
    expect_more("writeback takes the port from a pair", blocked + 1, model.count_pair_blocked);

    // writeback to an argument register before the message arrives
    baseline = model.count_pair_masked;
    thread_wait(1, 3);
    cycle();
    idle(3);
    writeback(1, address(3, 16), random32());
    cycle();
    idle(3);
    beat(1, 8);
    cycle();
    idle(12);
    expect_more("writeback to a6 of a waiting thread", baseline, model.count_pair_masked);

    // wait and pick of one thread at one edge
    baseline = model.count_wait_at_pick;
    thread_wait(2, 4);
    cycle();
    idle(3);
    beat(2, 8);
    cycle();
    thread_wait(2, 4);
    cycle();
    idle(12);
    expect_more("wait at the pick edge", baseline, model.count_wait_at_pick);

    // new wait while pairs are pending, 2-word message held off by writebacks
    baseline = model.count_drop_current;
    thread_wait(3, 1);
    cycle();
    idle(3);
    beat(3, 2);
    cycle();
    idle(2);
    for (int i = 0; i < 6; i++) begin
      writeback(3, address(0, 20), random32());
      if (i == 3)
        thread_wait(3, 1);
      cycle();
    end
    idle(10);
    expect_more("wait drops the current message", baseline, model.count_drop_current);
    beat(3, 8);
    cycle();
    idle(14);

    // new wait at the edge of a pair grant
    baseline = model.count_drop_current;
    thread_wait(3, 2);
    cycle();
    idle(3);
    beat(3, 8);
    cycle();
    idle(3);
    thread_wait(3, 2);
    cycle();
    idle(10);
    expect_more("wait drops the pair granted at its edge", baseline, model.count_drop_current);

    // writeback and wait of one thread in one cycle
    baseline = model.count_wb_wait_clash;
    writeback(4, address(1, 14), random32());
    thread_wait(4, 1);
    read(4, 0, address(1, 14));
    cycle();
    for (int i = 0; i < 6; i++) begin
      read(4, 0, address(1, 14));
      cycle();
    end
    expect_more("writeback and wait in one cycle", baseline, model.count_wb_wait_clash);
    beat(4, 8);
    cycle();
    idle(12);

    // read and wait of one thread in one cycle
    read(5, 0, address(0, 10));
    cycle();
    read(5, 0, address(0, 10));
    read(5, 1, address(0, 17));
    thread_wait(5, 0);
    cycle();
    read(5, 0, address(0, 10));
    cycle();
    idle(4);
    beat(5, 3);
    cycle();
    idle(12);

    // wait of a thread that already waits
    thread_wait(5, 3);
    cycle();
    idle(3);
    writeback(5, address(3, 10), random32());
    cycle();
    idle(3);
    thread_wait(5, 3);
    cycle();
    for (int i = 0; i < 6; i++) begin
      read(5, 0, address(3, 10));
      cycle();
    end
    beat(5, 8);
    cycle();
    idle(12);

    // writebacks to x0 during delivery leave the port to the pairs
    baseline = model.count_x0_write;
    blocked = model.count_pair_blocked;
    thread_wait(6, 6);
    cycle();
    idle(3);
    beat(6, 8);
    cycle();
    cycle();
    for (int i = 0; i < 4; i++) begin
      writeback(6, address(i, 0), random32());
      cycle();
    end
    idle(10);
    expect_more("writebacks to x0", baseline + 3, model.count_x0_write);
    if (model.count_pair_blocked != blocked)
      fail("a writeback to x0 took the write port in the model");

    // wait of the thread of the next message
    baseline = model.count_drop_next;
    thread_wait(7, 1);
    cycle();
    thread_wait(7, 2);
    cycle();
    idle(3);
    beat(7, 8);
    cycle();
    beat(7, 8);
    cycle();
    for (int i = 0; i < 8; i++) begin
      writeback(7, address(0, 21), random32());
      if (i == 3)
        thread_wait(7, 2);
      cycle();
    end
    idle(16);
    expect_more("wait drops the next message", baseline, model.count_drop_next);
    beat(7, 8);
    cycle();
    idle(14);

    probes_off();
    idle(40);
    new_wait_case();
    writeback_delivery_case();
    read_wait_case();
    next_drop_case();
    idle(20);
    check_settled_status(8'hff);
    sweep_arguments();
  endtask

  // New wait while pairs are pending. The wait of cycle 1 takes effect with the pick at edge 3, so thread 0
  // keeps the message, and the wait of cycle 2 drops it at edge 4, where the writeback of cycle 2 holds the
  // port. No pair is written, and the credit is pulsed in cycle 6.
  task automatic new_wait_case();
    logic [255:0] words;
    settle_core0("new wait case");
    for (int c = 0; c <= 15; c++) begin
      expect_credit("the new wait case", c, c == 6);
      if (c == 0) begin
        thread_wait(0, 0);
        beat(0, 8);
      end
      if (c == 1)
        thread_wait(0, 0);
      if (c == 2) begin
        writeback(0, address(0, 5), random32());
        thread_wait(0, 0);
      end
      read_expect(0, 0, address(0, 10 + 2 * (c % 4)), 1, 32'h0);
      read_expect(0, 1, address(0, 11 + 2 * (c % 4)), 1, 32'h0);
      cycle();
    end

    // thread 0 still waits and takes the next message
    beat(0, 8);
    words = req_msg_words;
    cycle();
    idle(8);
    for (int k = 0; k < 4; k++) begin
      read_expect(0, 0, address(0, 10 + 2 * k), 0, words[64 * k +: 32]);
      read_expect(0, 1, address(0, 11 + 2 * k), 0, words[64 * k + 32 +: 32]);
      cycle();
    end
    idle(4);
  endtask

  // Writeback to a0 during delivery. The writeback of cycle 1 sets a0 full at edge 3, and the a0/a1 pair
  // granted at edge 4 writes a1 only.
  task automatic writeback_delivery_case();
    logic [255:0] words;
    logic [31:0]  value;
    settle_core0("writeback during delivery case");
    for (int c = 0; c <= 12; c++) begin
      expect_credit("the writeback during delivery case", c, c == 9);
      if (c == 0) begin
        thread_wait(0, 0);
        beat(0, 8);
        words = req_msg_words;
        value = random32();
        if (value == words[31:0])
          value = ~value;
      end
      if (c == 1)
        writeback(0, address(0, 10), value);
      read_expect(0, 0, address(0, 10), c < 1, (c < 1) ? 32'h0 : value);
      read_expect(0, 1, address(0, 11), c < 2, (c < 2) ? 32'h0 : words[63:32]);
      cycle();
    end
    idle(4);
  endtask

  // Read and wait of thread 0 in cycle 0, with a0 full. The read of cycle -1 still finds a0 full.
  task automatic read_wait_case();
    logic [255:0] words;
    logic [31:0]  value;
    settle_core0("read and wait case");
    value = random32();
    writeback(0, address(0, 10), value);
    cycle();
    idle(3);
    read_expect(0, 0, address(0, 10), 0, value);
    cycle();
    thread_wait(0, 0);
    read_expect(0, 0, address(0, 10), 1, 32'h0);
    read_expect(0, 1, address(0, 10), 1, 32'h0);
    cycle();
    idle(4);

    // the waiting thread takes a message
    beat(0, 8);
    words = req_msg_words;
    cycle();
    idle(8);
    read_expect(0, 0, address(0, 10), 0, words[31:0]);
    cycle();
    idle(4);
  endtask

  // Next message dropped. A is picked for thread 0 at edge 3 and B for thread 1 at edge 4, and the wait of
  // thread 1 in cycle 3 drops B at edge 5. A completes at edge 7, where B becomes current and C is picked for
  // thread 1. B completes at edge 8 without a pair and C's pairs are granted at edges 9 to 12. Port 0 reads
  // a0 of thread 1 in every cycle, and port 1 reads a1, a3, a5 and a7 in turn.
  task automatic next_drop_case();
    logic [255:0] words;
    int           k;
    bit           empty;
    if (depth < 3)
      fail($sformatf("next message case needs three staged messages, STAGING_DEPTH is %0d", depth));
    settle_core0("next message case");
    for (int c = 0; c <= 17; c++) begin
      expect_credit("the next message case", c, c == 9 || c == 10 || c == 14);
      if (c == 0) begin
        thread_wait(0, 0);
        beat(0, 8);
      end
      if (c == 1) begin
        thread_wait(0, 1);
        beat(0, 8);
      end
      if (c == 2) begin
        beat(0, 8);
        words = req_msg_words;
      end
      if (c == 3)
        thread_wait(0, 1);
      if (c >= 1) begin
        k = c % 4;
        empty = c < 7;
        read_expect(0, 0, address(1, 10), empty, empty ? 32'h0 : words[31:0]);
        empty = c < 7 + k;
        read_expect(0, 1, address(1, 11 + 2 * k), empty, empty ? 32'h0 : words[64 * k + 32 +: 32]);
      end
      cycle();
    end
    idle(4);
  endtask

  // CORE_STATUS 0 after edge P+k of the credit pulse case. A beat of cycle P+j is checked at edge P+j+2.
  // Thread 0's wait from cycle P+D takes effect at edge P+D+2 together with the error bit, so that a snapshot
  // that shows one without the other places the error bit at another edge.
  function automatic logic [31:0] pulse_case_status(int k);
    int staged;
    logic [31:0] word;
    staged = (k < 1) ? 0 : ((k - 1 < depth) ? k - 1 : depth);
    word = 32'h0;
    word[2:0] = 3'(((k + 1 < depth) ? k + 1 : depth) - staged);
    word[6:4] = 3'(staged);
    word[8] = k >= depth + 2;
    word[16] = k >= depth + 2;
    return word;
  endfunction

  function automatic bit watch_covered();
    for (int k = 0; k < watch_count; k++)
      if (!watch_seen[k])
        return 0;
    return 1;
  endfunction

  // Beat in the cycle of a credit pulse. Core 0 is enabled after a core reset with no thread waiting, and a
  // beat goes out in cycle P of its first credit pulse and in each of the D cycles after it. The beat of
  // cycle P is accepted on the credit pulsed in that cycle, so the last beat, which the dispatcher sent on a
  // credit that it held, is the one dropped and flagged.
  // With enable_held set, the enable of core 0 stays set through the reset instead, and the initial credits
  // follow the release.
  task automatic credit_pulse_case(int offset, bit enable_held);
    logic [31:0]  data;
    logic [31:0]  expected;
    logic [255:0] words [5];
    int           guard;
    int           nocredit;

    // core reset, then the enable of core 0
    ahb_write(ADDR_ENABLE, {24'h0, enable_held ? ahb_enable_model | 8'h01 : ahb_enable_model & 8'hfe});
    idle(offset);
    core_reset_pulse(1, -1);
    if (!enable_held) begin
      idle(4 + offset);
      ahb_write(ADDR_ENABLE, {24'h0, ahb_enable_model | 8'h01});
    end

    // CORE_STATUS 0 polled through the case
    for (int i = 0; i < 24; i++)
      ahb_push(ahb_transfer(0, ADDR_STATUS, 32'h0));
    if (disp_credits[0] != 0 || model.waiting[0] != 8'h00)
      fail("credit pulse case not set up");
    guard = 0;
    while (msg_credit[0] !== 1'b1 && guard < 8) begin
      cycle();
      guard++;
    end
    if (msg_credit[0] !== 1'b1)
      fail("no initial credit pulse of core 0");

    // beats in cycles P to P+D
    nocredit = model.count_nocredit;
    for (int k = 0; k <= depth + 2; k++) begin
      if (msg_credit[0] !== 1'(k < depth))
        fail($sformatf("msg_credit[0] %b in cycle P+%0d of the credit pulse case", msg_credit[0], k));
      if (model.status_word(0) != pulse_case_status(k))
        fail($sformatf("model CORE_STATUS 0 %h after edge P+%0d of the credit pulse case, expected %h",
                       model.status_word(0), k, pulse_case_status(k)));
      if (k == 0)
        raw_beat(0, 8, 9'h000);
      else if (k <= depth)
        beat(0, 8);
      if (k == depth)
        thread_wait(0, 0);
      if (k <= depth)
        words[k] = req_msg_words;
      cycle();
    end
    if (model.count_nocredit != nocredit + 1)
      fail($sformatf("%0d beats without credit in the credit pulse case", model.count_nocredit - nocredit));
    ahb_wait();

    // staged messages go to threads 0 to D-1 in arrival order, and thread D gets none
    for (int t = 0; t <= depth; t++) begin
      if (t > 0) begin
        thread_wait(0, t);
        cycle();
        idle(12);
      end
      for (int k = 0; k < 4; k++) begin
        if (t < depth) begin
          read_expect(0, 0, address(t, 10 + 2 * k), 0, words[t][64 * k +: 32]);
          read_expect(0, 1, address(t, 11 + 2 * k), 0, words[t][64 * k + 32 +: 32]);
        end else begin
          read_expect(0, 0, address(t, 10 + 2 * k), 1, 32'h0);
          read_expect(0, 1, address(t, 11 + 2 * k), 1, 32'h0);
        end
        cycle();
      end
    end
    wait_credits(8'h01, 20);
    idle(40);
    read_status(0, data);
    expected = {14'h0, 2'b01, 8'(1 << depth), 8'(depth)};
    if (data !== expected || data !== model.status_word(0))
      fail($sformatf("CORE_STATUS 0 %h after the credit pulse case, expected %h", data, expected));
  endtask

  // beat checks, error bits and their status fields
  task automatic test_link_errors();
    int nocredit;
    int header;
    int repeats;
    logic [31:0] data;
    bring_up(8'h3f);
    nocredit = model.count_nocredit;
    header = model.count_header_error;

    // beat for a core without credit
    raw_beat(6, 8, 9'h000);
    cycle();
    idle(4);

    // word count above 8 and reserved bits, with credit
    raw_beat(0, 9, 9'h000);
    cycle();
    raw_beat(0, 15, 9'h000);
    cycle();
    raw_beat(0, 8, 9'h001);
    cycle();
    idle(8);
    raw_beat(0, 0, 9'h100);
    cycle();
    raw_beat(0, 12, 9'h0aa);
    cycle();
    idle(8);

    // both errors at once: core 1 spends its credits on messages that stay staged
    for (int i = 0; i < depth; i++) begin
      beat(1, 8);
      cycle();
    end
    idle(3);
    raw_beat(1, 10, 9'h040);
    cycle();
    raw_beat(7, 9, 9'h1ff);
    cycle();
    idle(6);
    expect_more("beats without credit", nocredit + 2, model.count_nocredit);
    expect_more("header errors", header + 4, model.count_header_error);

    // legal word counts 0 and 8
    thread_wait(2, 0);
    cycle();
    thread_wait(2, 1);
    cycle();
    idle(3);
    beat(2, 0);
    cycle();
    beat(2, 8);
    cycle();
    idle(20);
    sweep_arguments();

    idle(40);
    check_settled_status(8'hff);
    read_status(0, data);
    if (data[17:16] !== 2'b10)
      fail($sformatf("core 0 error bits %b after header errors", data[17:16]));
    read_status(1, data);
    if (data[17:16] !== 2'b01 || data[6:4] !== 3'(depth))
      fail($sformatf("core 1 status %h after a bad beat without credit", data));
    read_status(6, data);
    if (data[17:16] !== 2'b01)
      fail($sformatf("core 6 error bits %b after a beat without credit", data[17:16]));
    read_status(7, data);
    if (data[17:16] !== 2'b01)
      fail($sformatf("core 7 error bits %b after a bad beat without credit", data[17:16]));

    // sticky until a core reset
    start_random_traffic(8'h3f);
    header_error_rate = 0;
    nocredit_rate = 0;
    idle(200);
    core_reset_pulse(4, -1);
    wait_credits(8'h3f, 20);
    traffic_mode = MODE_IDLE;
    idle(60);
    check_settled_status(8'hff);
    for (int n = 0; n < CORES; n++) begin
      read_status(n, data);
      if (data[17:16] !== 2'b00)
        fail($sformatf("core %0d error bits %b after core reset", n, data[17:16]));
    end

    // Beat in the cycle of a credit pulse. The status snapshot and an ENABLE write both leave from fabric
    // edges, and with these clock periods no snapshot falls at edge P+5 when the enable is written after the
    // reset. So the case is repeated, one core cycle later each time and with the enable held through the reset
    // on every other repeat, until CORE_STATUS 0 reads have shown the state after each edge from P to P+D+2.
    watch_count = depth + 3;
    for (int k = 0; k < watch_count; k++) begin
      watch_word[k] = pulse_case_status(k);
      watch_seen[k] = 0;
    end
    repeats = 0;
    while (repeats < 96 && !watch_covered()) begin
      credit_pulse_case(repeats / 2, repeats % 2 == 1);
      repeats++;
    end
    $display("credit pulse case: %0d repeats", repeats);
    for (int k = 0; k < watch_count; k++)
      if (!watch_seen[k])
        fail($sformatf("no CORE_STATUS 0 read showed %h, the state after edge P+%0d of the credit pulse case",
                       watch_word[k], k));
    watch_count = 0;

    // Occupancy after a free, repeated in the same way until CORE_STATUS 0 reads have shown the states after
    // edges 7 and 8.
    watch_count = 2;
    for (int k = 0; k < watch_count; k++) begin
      watch_word[k] = occupancy_case_status(7 + k);
      watch_seen[k] = 0;
    end
    repeats = 0;
    while (repeats < 64 && !watch_covered()) begin
      occupancy_case(repeats % 20);
      repeats++;
    end
    $display("occupancy case: %0d repeats", repeats);
    for (int k = 0; k < watch_count; k++)
      if (!watch_seen[k])
        fail($sformatf("no CORE_STATUS 0 read showed %h, the state after edge %0d of the occupancy case",
                       watch_word[k], 7 + k));
    watch_count = 0;
    idle(40);
    check_settled_status(8'hff);
  endtask

  // CORE_STATUS 0 after edge k of the occupancy case. Threads 1 and 2 start to wait at edges 7 and 8 only to
  // set those two states apart from the states around them.
  function automatic logic [31:0] occupancy_case_status(int k);
    logic [31:0] word;
    word = 32'h0;
    word[2:0] = 3'((k >= 2 && k < 9) ? depth - 1 : depth);
    word[6:4] = 3'(k >= 2 && k <= 7);
    word[15:8] = (k == 2) ? 8'h01 : (k == 7) ? 8'h02 : (k >= 8) ? 8'h06 : 8'h00;
    return word;
  endfunction

  // Occupancy after a free. Thread 0 waits and a beat arrives in cycle 0, and the pairs are granted at edges
  // 4 to 7, each shown by a read that is not ready one cycle earlier. The entry is freed at edge 7, the
  // occupancy falls with the rise of the owed count at edge 8, and the credit is pulsed in cycle 9.
  task automatic occupancy_case(int offset);
    logic [255:0] words;
    core_reset_pulse(1, -1);
    wait_credits(8'h01, 20);
    settle_core0("occupancy case");
    idle(offset);
    for (int i = 0; i < 24; i++)
      ahb_push(ahb_transfer(0, ADDR_STATUS, 32'h0));
    for (int c = 0; c <= 12; c++) begin
      expect_credit("the occupancy case", c, c == 9);
      if (model.status_word(0) != occupancy_case_status(c))
        fail($sformatf("model CORE_STATUS 0 %h after edge %0d of the occupancy case, expected %h",
                       model.status_word(0), c, occupancy_case_status(c)));
      if (c == 0) begin
        thread_wait(0, 0);
        beat(0, 8);
        words = req_msg_words;
      end
      if (c == 5)
        thread_wait(0, 1);
      if (c == 6)
        thread_wait(0, 2);
      if (c >= 1 && c <= 4)
        read_expect(0, 0, address(0, 8 + 2 * c), 1, 32'h0);
      if (c >= 2 && c <= 5)
        read_expect(0, 1, address(0, 6 + 2 * c), 0, words[64 * (c - 2) +: 32]);
      cycle();
    end
    ahb_wait();
  endtask

  // register map, responses, enable pause and resume
  task automatic test_ahb();
    ahb_op_t op;
    logic [31:0] data;
    int behind;
    int fresh;
    logic [31:0] values [5] = '{32'h0000_00a5, 32'hffff_ff3c, 32'h0000_0000, 32'h1234_56ff, 32'h0000_0005};
    bring_up(8'h00);

    // register map, back to back
    for (int a = 0; a < 256; a += 4)
      ahb_push(ahb_transfer(0, 8'(a), 32'h0));
    ahb_wait();
    for (int a = 4; a < 256; a += 4)
      ahb_push(ahb_transfer(1, 8'(a), random32()));
    ahb_wait();
    idle(2);
    for (int a = 0; a < 256; a += 4)
      ahb_push(ahb_transfer(0, 8'(a), 32'h0));
    ahb_wait();

    // bits 31:8 of ENABLE
    ahb_write(ADDR_ENABLE, 32'hffff_ff00);
    idle(2);
    ahb_read(ADDR_ENABLE, data);

    // ERROR for every other size and every misaligned address, each followed at once by a transfer
    for (int s = 0; s < 8; s++) begin
      if (s == 2)
        continue;
      op = ahb_transfer(1, ADDR_ENABLE, 32'hff);
      op.size = 3'(s);
      ahb_push(op);
      op = ahb_transfer(0, ADDR_ENABLE, 32'h0);
      op.size = 3'(s);
      ahb_push(op);
      ahb_push(ahb_transfer(0, ADDR_PARAMS, 32'h0));
    end
    for (int m = 1; m < 4; m++) begin
      ahb_push(ahb_transfer(1, ADDR_ENABLE | 8'(m), 32'hff));
      ahb_push(ahb_transfer(0, ADDR_PARAMS | 8'(m), 32'h0));
      ahb_push(ahb_transfer(0, ADDR_STATUS, 32'h0));
    end
    ahb_wait();
    idle(2);
    ahb_read(ADDR_ENABLE, data);

    // transfers that must be ignored
    for (int i = 0; i < 4; i++) begin
      op = ahb_transfer(1, ADDR_ENABLE, 32'hff);
      case (i)
        0: op.sel = 0;
        1: op.trans = 2'b00;
        2: op.trans = 2'b01;
        default: op.ready = 0;
      endcase
      ahb_push(op);
    end
    ahb_wait();
    idle(2);
    ahb_read(ADDR_ENABLE, data);
    if (data !== 32'h0)
      fail($sformatf("ENABLE %h after transfers that must be ignored", data));

    // SEQ is taken like NONSEQ
    op = ahb_transfer(1, ADDR_ENABLE, 32'h01);
    op.trans = 2'b11;
    ahb_push(op);
    ahb_wait();
    wait_credits(8'h01, 20);
    idle(2);
    ahb_read(ADDR_ENABLE, data);

    // enable of core 0 cleared and set again after its initial credits: no credit is pulsed
    settle_core0("enable case");
    ahb_write(ADDR_ENABLE, 32'h00);
    idle(8);
    ahb_write(ADDR_ENABLE, 32'h01);
    idle(40);
    if (disp_credits[0] != depth)
      fail($sformatf("%0d credits of core 0 pulsed after its enable was cleared and set again",
                     disp_credits[0] - depth));
    enable_cores(8'h05);

    // enable cleared with a current, a next and a staged message
    follow_probes(8'h04);
    thread_wait(2, 3);
    cycle();
    thread_wait(2, 4);
    cycle();
    idle(3);
    traffic_mode = MODE_RANDOM;
    traffic_cores = 8'h04;
    pause_beats = 1;
    read_rate = 0;
    wait_rate = 0;
    writeback_rate = 1000;
    writeback_arg_rate = 0;
    writeback_x0_rate = 0;
    for (int i = 0; i < depth; i++) begin
      beat(2, 8);
      cycle();
    end
    idle(3);
    thread_wait(2, 5);
    cycle();
    ahb_write(ADDR_ENABLE, 32'h01);
    idle(10);
    traffic_mode = MODE_IDLE;
    idle(60);
    if (model.assigned[2] != 0 || model.staged[2] != depth - 2)
      fail("enable pause case not reached in the model");
    check_settled_status(8'h04);

    // enable set again: picks resume, no second initial credits
    ahb_write(ADDR_ENABLE, 32'h05);
    idle(40);
    if (disp_credits[2] != depth)
      fail($sformatf("dispatcher holds %0d credits of core 2 after re-enable", disp_credits[2]));
    probes_off();
    check_settled_status(8'hff);
    sweep_arguments();

    // read right behind a write to the same register
    behind = count_read_behind_write;
    foreach (values[i]) begin
      ahb_push(ahb_transfer(1, ADDR_ENABLE, values[i]));
      ahb_push(ahb_transfer(0, ADDR_ENABLE, 32'h0));
    end
    ahb_push(ahb_transfer(1, ADDR_STALL, 32'hffff_ffff));
    ahb_push(ahb_transfer(0, ADDR_STALL, 32'h0));
    ahb_push(ahb_transfer(1, ADDR_PARAMS, 32'h0));
    ahb_push(ahb_transfer(0, ADDR_PARAMS, 32'h0));
    ahb_wait();
    ahb_read(ADDR_ENABLE, data);
    if (data !== 32'h05)
      fail($sformatf("ENABLE reads %h after reads right behind writes", data));
    expect_more("read of ENABLE right behind a write", behind + 3, count_read_behind_write);

    // status reads back to back under traffic
    fresh = count_status_fresh;
    enable_cores(8'hff);
    start_random_traffic(8'hff);
    idle(20);
    for (int i = 0; i < 120; i++)
      ahb_push(ahb_transfer(0, ADDR_STATUS + 8'(4 * (i % CORES)), 32'h0));
    ahb_wait();
    pause_requests = 1;
    pause_beats = 1;
    idle(80);
    check_settled_status(8'hff);
    expect_more("status read within a fabric period of a change", fresh + 20, count_status_fresh);

    // background mix
    ahb_background = 2;
    ahb_enable_toggles = 1;
    start_random_traffic(8'hff);
    idle(600);
  endtask

  // core_rst_n alone, in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    int lengths [8] = '{1, 2, 1, 3, 2, 6, 1, 12};
    int through;
    int forced;
    int zeroed;
    int writes;
    int writebacks;
    int waits;
    int beats;
    int pairs;
    bring_up(8'hff);
    ahb_background = 1;
    start_random_traffic(8'hff);
    idle(300);

    core_reset_pulse(6, 0);
    wait_credits(8'hff, 12);
    idle(60);
    check_settled_status(8'hff);
    ahb_background = 0;
    ahb_wait();
    check_first_cycle_status(0);
    ahb_read(ADDR_ENABLE, data);
    if (data !== 32'hff)
      fail("ENABLE changed by a core reset");
    sweep_all();

    ahb_background = 1;
    pause_requests = 0;
    pause_beats = 0;
    idle(300);

    // resets with reads, writebacks, waits, beats and pairs in flight
    through = model.count_reset_read_through;
    forced = model.count_reset_read_full;
    zeroed = model.count_reset_read_zeroed;
    writes = model.count_reset_write;
    writebacks = model.count_reset_writeback;
    waits = model.count_reset_wait;
    beats = model.count_reset_beat;
    pairs = model.count_reset_pairs;
    foreach (lengths[i]) begin
      core_reset_in_flight(lengths[i]);
      idle(40 + below(20));
    end
    expect_more("read through a core reset", through, model.count_reset_read_through);
    expect_more("read at a reset edge R+2 of a clear full bit", forced, model.count_reset_read_full);
    expect_more("read result replaced at a reset edge", zeroed, model.count_reset_read_zeroed);
    expect_more("macro write at a reset edge", writes, model.count_reset_write);
    expect_more("writeback registered before a reset", writebacks, model.count_reset_writeback);
    expect_more("wait lost at a reset edge", waits, model.count_reset_wait);
    expect_more("beat lost at a reset edge", beats, model.count_reset_beat);
    expect_more("pairs pending at a reset", pairs, model.count_reset_pairs);
    pause_requests = 1;
    pause_beats = 1;
    idle(60);
    ahb_background = 0;
    ahb_wait();
    check_settled_status(8'hff);
    sweep_all();

    // again with the enables clear: no credits until firmware sets them
    ahb_background = 0;
    ahb_wait();
    ahb_write(ADDR_ENABLE, 32'h00);
    idle(20);
    core_reset_pulse(3, 5);
    idle(30);
    for (int n = 0; n < CORES; n++)
      if (disp_credits[n] != 0)
        fail($sformatf("core %0d returned credits while disabled after reset", n));
    enable_cores(8'hff);
    idle(60);
    check_settled_status(8'hff);
    check_first_cycle_status(5);
    pause_requests = 0;
    pause_beats = 0;
    idle(300);
    pause_requests = 1;
    pause_beats = 1;
    idle(80);
    check_settled_status(8'hff);
    credits_out_reset_case();
  endtask

  // Core reset with credits out. core_rst_n is low for one cycle with the enables set and the dispatcher drops
  // its credits. Exactly STAGING_DEPTH credits of core 0 follow in consecutive cycles, and each is used by a
  // beat in the cycle after its pulse, none of which may be dropped.
  task automatic credits_out_reset_case();
    logic [31:0] data;
    logic [31:0] expected;
    int          first;
    int          pulses;
    int          nocredit;
    if (!model.initial_done[0] || ahb_enable_model[0] !== 1'b1)
      fail("core reset case not set up: the initial credits of core 0 are not out");
    nocredit = model.count_nocredit;
    core_reset_pulse(1, -1);
    first = -1;
    pulses = 0;
    for (int c = 0; c < 30; c++) begin
      if (msg_credit[0] === 1'b1) begin
        if (first < 0)
          first = c;
        else if (c != first + pulses)
          fail($sformatf("credit pulses of core 0 after a core reset in cycles %0d and %0d", first, c));
        pulses++;
      end
      if (first >= 0 && c > first && c <= first + depth)
        beat(0, 8);
      cycle();
    end
    if (pulses != depth)
      fail($sformatf("%0d credits of core 0 pulsed after a core reset, STAGING_DEPTH is %0d", pulses, depth));
    if (model.count_nocredit != nocredit)
      fail($sformatf("%0d beats dropped for no credit after a core reset", model.count_nocredit - nocredit));
    idle(20);
    read_status(0, data);
    expected = {25'h0, 3'(depth), 4'h0};
    if (data !== expected)
      fail($sformatf("CORE_STATUS 0 %h after the beats on the credits of a core reset, expected %h", data, expected));

    // the staged messages go to the threads in turn
    for (int t = 0; t < depth; t++) begin
      thread_wait(0, t);
      cycle();
    end
    idle(40);
    check_settled_status(8'hff);
  endtask

  // fabric_rst_n alone, in mid-traffic
  task automatic test_fabric_reset();
    ahb_op_t op;
    logic [31:0] data;
    int writes;
    int reads;
    int errors;
    bring_up(8'hff);
    ahb_background = 1;
    start_random_traffic(8'hff);
    idle(300);

    ahb_background = 0;
    ahb_wait();
    for (int i = 0; i < 4; i++) begin
      op = ahb_transfer(1, ADDR_ENABLE, 32'hff);
      op.reset = 1;
      ahb_push(op);
    end
    ahb_push(ahb_transfer(1, ADDR_ENABLE, 32'h0f));
    ahb_push(ahb_transfer(0, ADDR_ENABLE, 32'h0));
    ahb_wait();
    if (ahb_last_rdata !== 32'h0f)
      fail($sformatf("ENABLE reads %h after a write in the first cycle after fabric reset", ahb_last_rdata));

    // reset in the data phase of a write, one cycle and three cycles long
    writes = count_abandoned_writes;
    reads = count_abandoned_reads;
    errors = count_abandoned_errors;
    ahb_write(ADDR_ENABLE, 32'hff);
    idle(4);
    ahb_push(ahb_transfer(1, ADDR_ENABLE, 32'h5a));
    ahb_push(fabric_reset_op());
    ahb_push(ahb_transfer(0, ADDR_ENABLE, 32'h0));
    ahb_wait();
    if (ahb_last_rdata !== 32'h0)
      fail($sformatf("ENABLE reads %h after a reset in the data phase of a write", ahb_last_rdata));
    ahb_push(ahb_transfer(1, ADDR_ENABLE, 32'h3c));
    for (int i = 0; i < 3; i++)
      ahb_push(fabric_reset_op());
    ahb_push(ahb_transfer(0, ADDR_ENABLE, 32'h0));
    ahb_push(ahb_transfer(1, ADDR_ENABLE, 32'h0f));
    ahb_push(ahb_transfer(0, ADDR_ENABLE, 32'h0));
    ahb_wait();
    if (ahb_last_rdata !== 32'h0f)
      fail($sformatf("ENABLE reads %h after a long reset in the data phase of a write", ahb_last_rdata));
    expect_more("fabric reset in a write data phase", writes + 1, count_abandoned_writes);

    // reset in a read data phase and in the first cycle of an ERROR response
    ahb_push(ahb_transfer(0, ADDR_PARAMS, 32'h0));
    ahb_push(fabric_reset_op());
    ahb_push(ahb_error_op(1, ADDR_ENABLE));
    ahb_push(fabric_reset_op());
    ahb_push(ahb_transfer(1, ADDR_ENABLE, 32'hf0));
    ahb_push(ahb_transfer(0, ADDR_ENABLE, 32'h0));
    ahb_wait();
    if (ahb_last_rdata !== 32'hf0)
      fail($sformatf("ENABLE reads %h after resets in a read and an ERROR response", ahb_last_rdata));
    expect_more("fabric reset in a read data phase", reads, count_abandoned_reads);
    expect_more("fabric reset in an ERROR response", errors, count_abandoned_errors);

    idle(300);
    ahb_write(ADDR_ENABLE, 32'hff);
    ahb_background = 1;
    idle(300);
    pause_requests = 1;
    pause_beats = 1;
    idle(80);
    ahb_background = 0;
    ahb_wait();
    check_settled_status(8'hff);

    // status reads from the first cycle after a fabric reset alone
    stale_status_case(10);
    stale_status_case(6);
    stale_status_case(2);
    idle(40);
    check_settled_status(8'hff);
  endtask

  // Stale status after a fabric reset. With no link traffic, threads 0 to 7 of core 0 wait in core cycles 0 to 7,
  // so its waiting-thread field changes at eight consecutive edges. fabric_rst_n falls in cycle 8 for length
  // fabric cycles, and CORE_STATUS 0 is read back to back from the first fabric cycle after release. A core
  // reset first clears the waits of an earlier case.
  task automatic stale_status_case(int length);
    int checked;
    core_reset_pulse(1, -1);
    wait_credits(8'hff, 20);
    settle_core0("stale status case");
    for (int t = 0; t < THREADS; t++) begin
      thread_wait(0, t);
      cycle();
    end

    checked = count_status_checked;
    for (int i = 0; i < length; i++)
      ahb_push(fabric_reset_op());
    for (int i = 0; i < 24; i++)
      ahb_push(ahb_transfer(0, ADDR_STATUS, 32'h0));
    ahb_wait();
    if (count_status_checked != checked + 24)
      fail($sformatf("%0d of 24 CORE_STATUS reads judged after a fabric reset of %0d cycles",
                     count_status_checked - checked, length));
    ahb_write(ADDR_ENABLE, 32'hff);
    idle(20);
  endtask

  // constrained-random traffic on every interface
  task automatic test_random();
    ahb_op_t op;
    bring_up(8'hff);
    ahb_background = 2;
    ahb_enable_toggles = 1;
    start_random_traffic(8'hff);
    idle(1500);

    if (seed % 2 == 0) begin
      ahb_background = 0;
      ahb_wait();
      core_reset_pulse(4, 0);
      pause_requests = 0;
      pause_beats = 0;
      idle(300);

      ahb_wait();
      for (int i = 0; i < 3; i++) begin
        op = ahb_transfer(1, ADDR_ENABLE, 32'h0);
        op.reset = 1;
        ahb_push(op);
      end
      ahb_push(ahb_transfer(1, ADDR_ENABLE, 32'hff));
      ahb_wait();
      ahb_background = 2;
    end
    idle(1500);

    ahb_enable_toggles = 0;
    ahb_background = 0;
    ahb_wait();
    ahb_write(ADDR_ENABLE, 32'hff);
    idle(100);
    pause_requests = 1;
    pause_beats = 1;
    idle(80);
    check_settled_status(8'hff);
    sweep_all();
  endtask

  // sustained workload: a beat offered every cycle, writebacks on half the cycles
  task automatic test_workload();
    int start_count;
    int start_cycle;
    int rate;
    bring_up(8'hff);
    ahb_background = 1;
    traffic_mode = MODE_WORKLOAD;
    traffic_cores = 8'hff;
    read_rate = 800;
    writeback_rate = 500;
    writeback_arg_rate = 100;
    writeback_x0_rate = 0;
    wait_rate = 500;
    idle(300);

    start_count = model.total_accepted();
    start_cycle = cycle_count;
    idle(2000);
    rate = (model.total_accepted() - start_count) * 1000 / (cycle_count - start_cycle);
    $display("FIGURE messages_per_kcycle %0d", rate);
    if (rate < 834)
      fail($sformatf("%0d messages per 1000 cycles", rate));
    pause_requests = 1;
    pause_beats = 1;
    idle(80);
    ahb_background = 0;
    ahb_wait();
    check_settled_status(8'hff);
  endtask

  // MAIN
  initial begin : main
    int core_hold;
    int fabric_hold;
    initialise();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 32'h0)
      random_state = 32'h1;
    $display("test %s, seed %0d", test_name, seed);
    if ($value$plusargs("power_up=%d", core_hold)) begin
      fabric_hold = core_hold;
      void'($value$plusargs("power_up_fabric=%d", fabric_hold));
      power_up_status(core_hold, fabric_hold);
    end
    @(cycle_start);
    if (test_name == "reads")
      test_reads();
    else if (test_name == "messages")
      test_messages();
    else if (test_name == "collisions")
      test_collisions();
    else if (test_name == "link_errors")
      test_link_errors();
    else if (test_name == "ahb")
      test_ahb();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "fabric_reset")
      test_fabric_reset();
    else if (test_name == "random")
      test_random();
    else if (test_name == "workload")
      test_workload();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
