// AHB-Lite register slave on the fabric clock: core enables, parameters and status.
module mdp_ahb_slave #(
  parameter int STAGING_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,      // bit 0 unread
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,      // bits 31:8 unread
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic [7:0]   enable,

  input  logic         core_rst_n,      // synchronized
  output logic         status_rst_n,
  output logic         status_request,
  input  logic         status_ack,      // synchronized
  input  logic [127:0] status_hold      // core domain, stable while acknowledged
);

  // ADDRESS PHASE
  // htrans[0] only tells SEQ from NONSEQ, which this slave treats alike.
  logic transfer;
  logic unsupported;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign unsupported = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00;

  logic       write_q;
  logic       error_first_q;
  logic       error_second_q;
  logic [5:0] word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      error_first_q <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      write_q <= transfer && ahb_hwrite && !unsupported;
      error_first_q <= transfer && unsupported;
      error_second_q <= error_first_q;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= ahb_haddr[7:2];
  end

  assign ahb_hreadyout = !error_first_q;
  assign ahb_hresp = error_first_q || error_second_q;

  // ENABLE REGISTER
  logic [7:0] enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_q <= 8'd0;
    else if (write_q && word_q == 6'h00)
      enable_q <= ahb_hwdata[7:0];
  end

  assign enable = enable_q;

  // STATUS HANDSHAKE
  // The request is raised once the acknowledge is seen low and lowered once it
  // is seen high, which makes its next value the inverse of the acknowledge.
  // The handshake and the copy are reset by the synchronized core reset, not
  // by rst_n. A reset that the synchronizer shows for one edge is stretched
  // to two, so that a request that it cuts short has been answered in the
  // core domain before the acknowledge is sampled again. While the core is
  // in reset every field of the status is zero, and so is the copy: after
  // power-up, when both resets are held, a read returns the reset state.
  logic         core_rst_n_q;
  logic         request_q;
  logic [127:0] status_q;

  always_ff @(posedge clk) begin
    core_rst_n_q <= core_rst_n;
  end

  assign status_rst_n = core_rst_n && core_rst_n_q;

  always_ff @(posedge clk) begin
    if (!status_rst_n)
      request_q <= 1'b0;
    else
      request_q <= !status_ack;
  end

  always_ff @(posedge clk) begin
    if (!status_rst_n)
      status_q <= 128'd0;
    else if (request_q && status_ack)
      status_q <= status_hold;
  end

  assign status_request = request_q;

  // READ DATA
  logic [15:0] core_status;
  logic [31:0] status_word;
  logic        status_selected;

  always_comb begin
    core_status = status_q[15:0];
    for (int core = 1; core < 8; core++) begin
      if (word_q[2:0] == 3'(core))
        core_status = status_q[16*core +: 16];
    end
  end
  assign status_word = {14'd0, core_status[15:6], 1'b0, core_status[5:3], 1'b0, core_status[2:0]};
  assign status_selected = word_q[5:3] == 3'b001;

  always_comb begin
    if (word_q == 6'h00)
      ahb_hrdata = {24'd0, enable_q};
    else if (word_q == 6'h02)
      ahb_hrdata = 32'(STAGING_DEPTH);
    else if (status_selected)
      ahb_hrdata = status_word;
    else
      ahb_hrdata = 32'd0;
  end

endmodule
