// Top level of Ackee-MDP: eight core slices, the link ingress and the AHB-Lite slave.
module ackee_mdp #(
  parameter int STAGING_DEPTH = 3
) (
  input  logic         core0_rd0_valid,
  input  logic [7:0]   core0_rd0_addr,
  output logic [31:0]  core0_rd0_data,
  output logic         core0_rd0_not_ready,
  input  logic         core0_rd1_valid,
  input  logic [7:0]   core0_rd1_addr,
  output logic [31:0]  core0_rd1_data,
  output logic         core0_rd1_not_ready,
  input  logic         core0_wb_valid,
  input  logic [7:0]   core0_wb_addr,
  input  logic [31:0]  core0_wb_data,
  output logic         core0_wb_hold,
  input  logic         core0_wait_valid,
  input  logic [2:0]   core0_wait_thread,

  input  logic         core1_rd0_valid,
  input  logic [7:0]   core1_rd0_addr,
  output logic [31:0]  core1_rd0_data,
  output logic         core1_rd0_not_ready,
  input  logic         core1_rd1_valid,
  input  logic [7:0]   core1_rd1_addr,
  output logic [31:0]  core1_rd1_data,
  output logic         core1_rd1_not_ready,
  input  logic         core1_wb_valid,
  input  logic [7:0]   core1_wb_addr,
  input  logic [31:0]  core1_wb_data,
  output logic         core1_wb_hold,
  input  logic         core1_wait_valid,
  input  logic [2:0]   core1_wait_thread,

  input  logic         core2_rd0_valid,
  input  logic [7:0]   core2_rd0_addr,
  output logic [31:0]  core2_rd0_data,
  output logic         core2_rd0_not_ready,
  input  logic         core2_rd1_valid,
  input  logic [7:0]   core2_rd1_addr,
  output logic [31:0]  core2_rd1_data,
  output logic         core2_rd1_not_ready,
  input  logic         core2_wb_valid,
  input  logic [7:0]   core2_wb_addr,
  input  logic [31:0]  core2_wb_data,
  output logic         core2_wb_hold,
  input  logic         core2_wait_valid,
  input  logic [2:0]   core2_wait_thread,

  input  logic         core3_rd0_valid,
  input  logic [7:0]   core3_rd0_addr,
  output logic [31:0]  core3_rd0_data,
  output logic         core3_rd0_not_ready,
  input  logic         core3_rd1_valid,
  input  logic [7:0]   core3_rd1_addr,
  output logic [31:0]  core3_rd1_data,
  output logic         core3_rd1_not_ready,
  input  logic         core3_wb_valid,
  input  logic [7:0]   core3_wb_addr,
  input  logic [31:0]  core3_wb_data,
  output logic         core3_wb_hold,
  input  logic         core3_wait_valid,
  input  logic [2:0]   core3_wait_thread,

  input  logic         core4_rd0_valid,
  input  logic [7:0]   core4_rd0_addr,
  output logic [31:0]  core4_rd0_data,
  output logic         core4_rd0_not_ready,
  input  logic         core4_rd1_valid,
  input  logic [7:0]   core4_rd1_addr,
  output logic [31:0]  core4_rd1_data,
  output logic         core4_rd1_not_ready,
  input  logic         core4_wb_valid,
  input  logic [7:0]   core4_wb_addr,
  input  logic [31:0]  core4_wb_data,
  output logic         core4_wb_hold,
  input  logic         core4_wait_valid,
  input  logic [2:0]   core4_wait_thread,

  input  logic         core5_rd0_valid,
  input  logic [7:0]   core5_rd0_addr,
  output logic [31:0]  core5_rd0_data,
  output logic         core5_rd0_not_ready,
  input  logic         core5_rd1_valid,
  input  logic [7:0]   core5_rd1_addr,
  output logic [31:0]  core5_rd1_data,
  output logic         core5_rd1_not_ready,
  input  logic         core5_wb_valid,
  input  logic [7:0]   core5_wb_addr,
  input  logic [31:0]  core5_wb_data,
  output logic         core5_wb_hold,
  input  logic         core5_wait_valid,
  input  logic [2:0]   core5_wait_thread,

  input  logic         core6_rd0_valid,
  input  logic [7:0]   core6_rd0_addr,
  output logic [31:0]  core6_rd0_data,
  output logic         core6_rd0_not_ready,
  input  logic         core6_rd1_valid,
  input  logic [7:0]   core6_rd1_addr,
  output logic [31:0]  core6_rd1_data,
  output logic         core6_rd1_not_ready,
  input  logic         core6_wb_valid,
  input  logic [7:0]   core6_wb_addr,
  input  logic [31:0]  core6_wb_data,
  output logic         core6_wb_hold,
  input  logic         core6_wait_valid,
  input  logic [2:0]   core6_wait_thread,

  input  logic         core7_rd0_valid,
  input  logic [7:0]   core7_rd0_addr,
  output logic [31:0]  core7_rd0_data,
  output logic         core7_rd0_not_ready,
  input  logic         core7_rd1_valid,
  input  logic [7:0]   core7_rd1_addr,
  output logic [31:0]  core7_rd1_data,
  output logic         core7_rd1_not_ready,
  input  logic         core7_wb_valid,
  input  logic [7:0]   core7_wb_addr,
  input  logic [31:0]  core7_wb_data,
  output logic         core7_wb_hold,
  input  logic         core7_wait_valid,
  input  logic [2:0]   core7_wait_thread,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         msg_valid,
  input  logic [15:0]  msg_header,
  input  logic [255:0] msg_words,
  output logic [7:0]   msg_credit,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,        // scan chains are inserted by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ENABLE SYNCHRONIZERS
  logic [7:0] fabric_enable;
  logic [7:0] core_enable;

  for (genvar core = 0; core < 8; core++) begin : g_enable_sync
    mdp_sync u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .async_in (fabric_enable[core]),
      .sync_out (core_enable[core])
    );
  end

  // STATUS HANDSHAKE SYNCHRONIZERS
  // The status path carries core-domain state, so its fabric side (the
  // request, the acknowledge synchronizer and the copy) is reset by the core
  // reset as the fabric domain sees it, and the fabric reset does not touch
  // it. Snapshots keep coming through a fabric reset. The core side is reset
  // by neither, so that no reset moves the acknowledge of a handshake in
  // progress.
  logic         status_request;
  logic         status_request_core;
  logic         status_ack;
  logic         status_ack_fabric;
  logic [127:0] status_hold;
  logic         status_core_rst_n;
  logic         core_rst_n_fabric;
  logic         status_rst_n;

  mdp_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (status_core_rst_n),
    .sync_out (core_rst_n_fabric)
  );

  mdp_sync u_status_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (status_request),
    .sync_out (status_request_core)
  );

  // Reset to acknowledged, so that after a reset the request is raised only
  // once the acknowledge of an earlier request has been seen low.
  mdp_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_ack_sync (
    .clk      (fabric_clk),
    .rst_n    (status_rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_fabric)
  );

  // INGRESS
  logic [7:0]   stage_write;
  logic [255:0] stage_words;
  logic [7:0]   freed;
  logic [23:0]  occupancy;
  logic [63:0]  wait_bits;

  mdp_ingress #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .msg_valid      (msg_valid),
    .msg_header     (msg_header),
    .msg_words      (msg_words),
    .msg_credit     (msg_credit),
    .enable         (core_enable),
    .freed          (freed),
    .stage_write    (stage_write),
    .stage_words    (stage_words),
    .occupancy      (occupancy),
    .wait_bits      (wait_bits),
    .status_request (status_request_core),
    .status_rst_n   (status_core_rst_n),
    .status_ack     (status_ack),
    .status_hold    (status_hold)
  );

  // AHB-LITE SLAVE
  mdp_ahb_slave #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_ahb (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .enable         (fabric_enable),
    .core_rst_n     (core_rst_n_fabric),
    .status_rst_n   (status_rst_n),
    .status_request (status_request),
    .status_ack     (status_ack_fabric),
    .status_hold    (status_hold)
  );

  // CORE SLICES
  mdp_core_slice #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_slice_0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd0_valid     (core0_rd0_valid),
    .rd0_addr      (core0_rd0_addr),
    .rd0_data      (core0_rd0_data),
    .rd0_not_ready (core0_rd0_not_ready),
    .rd1_valid     (core0_rd1_valid),
    .rd1_addr      (core0_rd1_addr),
    .rd1_data      (core0_rd1_data),
    .rd1_not_ready (core0_rd1_not_ready),
    .wb_valid      (core0_wb_valid),
    .wb_addr       (core0_wb_addr),
    .wb_data       (core0_wb_data),
    .wait_valid    (core0_wait_valid),
    .wait_thread   (core0_wait_thread),
    .enable        (core_enable[0]),
    .stage_write   (stage_write[0]),
    .stage_words   (stage_words),
    .freed         (freed[0]),
    .occupancy     (occupancy[2:0]),
    .wait_bits     (wait_bits[7:0])
  );

  mdp_core_slice #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_slice_1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd0_valid     (core1_rd0_valid),
    .rd0_addr      (core1_rd0_addr),
    .rd0_data      (core1_rd0_data),
    .rd0_not_ready (core1_rd0_not_ready),
    .rd1_valid     (core1_rd1_valid),
    .rd1_addr      (core1_rd1_addr),
    .rd1_data      (core1_rd1_data),
    .rd1_not_ready (core1_rd1_not_ready),
    .wb_valid      (core1_wb_valid),
    .wb_addr       (core1_wb_addr),
    .wb_data       (core1_wb_data),
    .wait_valid    (core1_wait_valid),
    .wait_thread   (core1_wait_thread),
    .enable        (core_enable[1]),
    .stage_write   (stage_write[1]),
    .stage_words   (stage_words),
    .freed         (freed[1]),
    .occupancy     (occupancy[5:3]),
    .wait_bits     (wait_bits[15:8])
  );

  mdp_core_slice #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_slice_2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd0_valid     (core2_rd0_valid),
    .rd0_addr      (core2_rd0_addr),
    .rd0_data      (core2_rd0_data),
    .rd0_not_ready (core2_rd0_not_ready),
    .rd1_valid     (core2_rd1_valid),
    .rd1_addr      (core2_rd1_addr),
    .rd1_data      (core2_rd1_data),
    .rd1_not_ready (core2_rd1_not_ready),
    .wb_valid      (core2_wb_valid),
    .wb_addr       (core2_wb_addr),
    .wb_data       (core2_wb_data),
    .wait_valid    (core2_wait_valid),
    .wait_thread   (core2_wait_thread),
    .enable        (core_enable[2]),
    .stage_write   (stage_write[2]),
    .stage_words   (stage_words),
    .freed         (freed[2]),
    .occupancy     (occupancy[8:6]),
    .wait_bits     (wait_bits[23:16])
  );

  mdp_core_slice #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_slice_3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd0_valid     (core3_rd0_valid),
    .rd0_addr      (core3_rd0_addr),
    .rd0_data      (core3_rd0_data),
    .rd0_not_ready (core3_rd0_not_ready),
    .rd1_valid     (core3_rd1_valid),
    .rd1_addr      (core3_rd1_addr),
    .rd1_data      (core3_rd1_data),
    .rd1_not_ready (core3_rd1_not_ready),
    .wb_valid      (core3_wb_valid),
    .wb_addr       (core3_wb_addr),
    .wb_data       (core3_wb_data),
    .wait_valid    (core3_wait_valid),
    .wait_thread   (core3_wait_thread),
    .enable        (core_enable[3]),
    .stage_write   (stage_write[3]),
    .stage_words   (stage_words),
    .freed         (freed[3]),
    .occupancy     (occupancy[11:9]),
    .wait_bits     (wait_bits[31:24])
  );

  mdp_core_slice #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_slice_4 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd0_valid     (core4_rd0_valid),
    .rd0_addr      (core4_rd0_addr),
    .rd0_data      (core4_rd0_data),
    .rd0_not_ready (core4_rd0_not_ready),
    .rd1_valid     (core4_rd1_valid),
    .rd1_addr      (core4_rd1_addr),
    .rd1_data      (core4_rd1_data),
    .rd1_not_ready (core4_rd1_not_ready),
    .wb_valid      (core4_wb_valid),
    .wb_addr       (core4_wb_addr),
    .wb_data       (core4_wb_data),
    .wait_valid    (core4_wait_valid),
    .wait_thread   (core4_wait_thread),
    .enable        (core_enable[4]),
    .stage_write   (stage_write[4]),
    .stage_words   (stage_words),
    .freed         (freed[4]),
    .occupancy     (occupancy[14:12]),
    .wait_bits     (wait_bits[39:32])
  );

  mdp_core_slice #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_slice_5 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd0_valid     (core5_rd0_valid),
    .rd0_addr      (core5_rd0_addr),
    .rd0_data      (core5_rd0_data),
    .rd0_not_ready (core5_rd0_not_ready),
    .rd1_valid     (core5_rd1_valid),
    .rd1_addr      (core5_rd1_addr),
    .rd1_data      (core5_rd1_data),
    .rd1_not_ready (core5_rd1_not_ready),
    .wb_valid      (core5_wb_valid),
    .wb_addr       (core5_wb_addr),
    .wb_data       (core5_wb_data),
    .wait_valid    (core5_wait_valid),
    .wait_thread   (core5_wait_thread),
    .enable        (core_enable[5]),
    .stage_write   (stage_write[5]),
    .stage_words   (stage_words),
    .freed         (freed[5]),
    .occupancy     (occupancy[17:15]),
    .wait_bits     (wait_bits[47:40])
  );

  mdp_core_slice #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_slice_6 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd0_valid     (core6_rd0_valid),
    .rd0_addr      (core6_rd0_addr),
    .rd0_data      (core6_rd0_data),
    .rd0_not_ready (core6_rd0_not_ready),
    .rd1_valid     (core6_rd1_valid),
    .rd1_addr      (core6_rd1_addr),
    .rd1_data      (core6_rd1_data),
    .rd1_not_ready (core6_rd1_not_ready),
    .wb_valid      (core6_wb_valid),
    .wb_addr       (core6_wb_addr),
    .wb_data       (core6_wb_data),
    .wait_valid    (core6_wait_valid),
    .wait_thread   (core6_wait_thread),
    .enable        (core_enable[6]),
    .stage_write   (stage_write[6]),
    .stage_words   (stage_words),
    .freed         (freed[6]),
    .occupancy     (occupancy[20:18]),
    .wait_bits     (wait_bits[55:48])
  );

  mdp_core_slice #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_slice_7 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd0_valid     (core7_rd0_valid),
    .rd0_addr      (core7_rd0_addr),
    .rd0_data      (core7_rd0_data),
    .rd0_not_ready (core7_rd0_not_ready),
    .rd1_valid     (core7_rd1_valid),
    .rd1_addr      (core7_rd1_addr),
    .rd1_data      (core7_rd1_data),
    .rd1_not_ready (core7_rd1_not_ready),
    .wb_valid      (core7_wb_valid),
    .wb_addr       (core7_wb_addr),
    .wb_data       (core7_wb_data),
    .wait_valid    (core7_wait_valid),
    .wait_thread   (core7_wait_thread),
    .enable        (core_enable[7]),
    .stage_write   (stage_write[7]),
    .stage_words   (stage_words),
    .freed         (freed[7]),
    .occupancy     (occupancy[23:21]),
    .wait_bits     (wait_bits[63:56])
  );

  // TIE-OFFS
  // The writeback hold stays low in this revision, and the scan outputs are
  // driven once the flow inserts the chains.
  assign core0_wb_hold = 1'b0;
  assign core1_wb_hold = 1'b0;
  assign core2_wb_hold = 1'b0;
  assign core3_wb_hold = 1'b0;
  assign core4_wb_hold = 1'b0;
  assign core5_wb_hold = 1'b0;
  assign core6_wb_hold = 1'b0;
  assign core7_wb_hold = 1'b0;
  assign scan_out = 16'd0;

endmodule
