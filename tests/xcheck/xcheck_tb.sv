// Four-state reset check: no control output of ackee_mdp is unknown once reset has acted.
`timescale 1ns/1ps

`define CORE_SIGNALS(n) \
  logic        core``n``_rd0_valid; \
  logic [7:0]  core``n``_rd0_addr; \
  logic [31:0] core``n``_rd0_data; \
  logic        core``n``_rd0_not_ready; \
  logic        core``n``_rd1_valid; \
  logic [7:0]  core``n``_rd1_addr; \
  logic [31:0] core``n``_rd1_data; \
  logic        core``n``_rd1_not_ready; \
  logic        core``n``_wb_valid; \
  logic [7:0]  core``n``_wb_addr; \
  logic [31:0] core``n``_wb_data; \
  logic        core``n``_wb_hold; \
  logic        core``n``_wait_valid; \
  logic [2:0]  core``n``_wait_thread;

`define CORE_IDLE(n) \
  core``n``_rd0_valid = 1'b0; \
  core``n``_rd1_valid = 1'b0; \
  core``n``_wb_valid = 1'b0; \
  core``n``_wait_valid = 1'b0; \
  core``n``_rd0_addr = 'x; \
  core``n``_rd1_addr = 'x; \
  core``n``_wb_addr = 'x; \
  core``n``_wb_data = 'x; \
  core``n``_wait_thread = 'x;

`define CORE_CHECK(n) \
  check_known(n * 5 + 0, core``n``_rd0_not_ready); \
  check_known(n * 5 + 1, core``n``_rd1_not_ready); \
  check_known(n * 5 + 2, core``n``_wb_hold); \
  check_zero(n * 5 + 3, core``n``_rd0_data); \
  check_zero(n * 5 + 4, core``n``_rd1_data);

module xcheck_tb;

  localparam int CORE_OUTPUTS = 40;
  localparam int CREDIT = CORE_OUTPUTS;
  localparam int READYOUT = CORE_OUTPUTS + 1;
  localparam int RESP = CORE_OUTPUTS + 2;
  localparam int OUTPUTS = CORE_OUTPUTS + 3;

  localparam int RESET_CYCLES = 8;      // fabric cycles, about 19 core cycles
  localparam int RUN_CYCLES = 60;       // core cycles after release

  // PORTS
  `CORE_SIGNALS(0)
  `CORE_SIGNALS(1)
  `CORE_SIGNALS(2)
  `CORE_SIGNALS(3)
  `CORE_SIGNALS(4)
  `CORE_SIGNALS(5)
  `CORE_SIGNALS(6)
  `CORE_SIGNALS(7)

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         msg_valid;
  logic [15:0]  msg_header;
  logic [255:0] msg_words;
  logic [7:0]   msg_credit;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ackee_mdp dut (.*);

  // CLOCKS
  always #0.53335 core_clk = !core_clk;
  always #1.25 fabric_clk = !fabric_clk;

  // CHECKS
  // Control outputs must be 0 or 1. Read data must be exactly zero, because no
  // read is valid, and the interface returns zero data for a read that is not
  // valid and during a core reset. ahb_hrdata is undefined outside a read data
  // phase and scan_out carries unreset flop data, so neither is checked.
  string name [OUTPUTS];
  int    first_bad [OUTPUTS];
  int    core_cycle = 0;
  int    fabric_cycle = 0;
  int    release_cycle;

  task automatic check_known(input int index, input logic value);
    if ($isunknown(value) && first_bad[index] < 0)
      first_bad[index] = core_cycle;
  endtask

  task automatic check_zero(input int index, input logic [31:0] value);
    if (value !== 32'd0 && first_bad[index] < 0)
      first_bad[index] = core_cycle;
  endtask

  // Judged half a cycle after each edge, from the second edge of reset on.
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_cycle >= 2) begin
      `CORE_CHECK(0)
      `CORE_CHECK(1)
      `CORE_CHECK(2)
      `CORE_CHECK(3)
      `CORE_CHECK(4)
      `CORE_CHECK(5)
      `CORE_CHECK(6)
      `CORE_CHECK(7)
      if ($isunknown(msg_credit) && first_bad[CREDIT] < 0)
        first_bad[CREDIT] = core_cycle;
    end
  end

  always @(negedge fabric_clk) begin
    fabric_cycle++;
    if (fabric_cycle >= 2) begin
      if ($isunknown(ahb_hreadyout) && first_bad[READYOUT] < 0)
        first_bad[READYOUT] = fabric_cycle;
      if ($isunknown(ahb_hresp) && first_bad[RESP] < 0)
        first_bad[RESP] = fabric_cycle;
    end
  end

  // STIMULUS
  initial begin
    int passed;
    int failed;

    for (int core = 0; core < 8; core++) begin
      name[core * 5 + 0] = $sformatf("core%0d_rd0_not_ready", core);
      name[core * 5 + 1] = $sformatf("core%0d_rd1_not_ready", core);
      name[core * 5 + 2] = $sformatf("core%0d_wb_hold", core);
      name[core * 5 + 3] = $sformatf("core%0d_rd0_data", core);
      name[core * 5 + 4] = $sformatf("core%0d_rd1_data", core);
    end
    name[CREDIT] = "msg_credit";
    name[READYOUT] = "ahb_hreadyout";
    name[RESP] = "ahb_hresp";
    foreach (first_bad[i])
      first_bad[i] = -1;

    // Valids and transfers low, data unknown
    `CORE_IDLE(0)
    `CORE_IDLE(1)
    `CORE_IDLE(2)
    `CORE_IDLE(3)
    `CORE_IDLE(4)
    `CORE_IDLE(5)
    `CORE_IDLE(6)
    `CORE_IDLE(7)
    msg_valid = 1'b0;
    msg_header = 'x;
    msg_words = 'x;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b000;
    ahb_hready = 1'b1;          // bus idle
    ahb_haddr = 'x;
    ahb_hwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    // Both resets asserted, then released
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;

    // Traffic-free cycles with unknown data
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;

    passed = 0;
    failed = 0;
    foreach (first_bad[i]) begin
      if (first_bad[i] < 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s unknown or wrong from cycle %0d of its clock", name[i], first_bad[i]);
      end
    end
    $display("core reset released at core cycle %0d, %0d core and %0d fabric cycles run",
             release_cycle, core_cycle, fabric_cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
