// Message link ingress with the per-core credit counts and the status snapshot.
module mdp_ingress #(
  parameter int STAGING_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         msg_valid,
  input  logic [15:0]  msg_header,
  input  logic [255:0] msg_words,
  output logic [7:0]   msg_credit,

  input  logic [7:0]   enable,          // per core, synchronized
  input  logic [7:0]   freed,           // per core, entry freed at the last edge

  output logic [7:0]   stage_write,
  output logic [255:0] stage_words,

  input  logic [23:0]  occupancy,       // 3 bits per core
  input  logic [63:0]  wait_bits,       // 8 bits per core
  input  logic         status_request,  // synchronized
  output logic         status_rst_n,    // registered rst_n, for the fabric side
  output logic         status_ack,
  output logic [127:0] status_hold      // 16 bits per core
);

  // LINK INPUT REGISTER
  logic         msg_valid_p1;
  logic [15:0]  msg_header_p1;
  logic [255:0] msg_words_p1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      msg_valid_p1 <= 1'b0;
    else
      msg_valid_p1 <= msg_valid;
  end

  always_ff @(posedge clk) begin
    msg_header_p1 <= msg_header;
    msg_words_p1 <= msg_words;
  end

  // HEADER CHECK
  logic [2:0] destination;
  logic [3:0] word_count;
  logic       header_ok;

  assign destination = msg_header_p1[2:0];
  assign word_count = msg_header_p1[6:3];
  assign header_ok = word_count <= 4'd8 && msg_header_p1[15:7] == 9'd0;

  // ZERO FILL
  for (genvar word = 0; word < 8; word++) begin : g_word
    assign stage_words[32*word +: 32] = word_count > 4'(word) ? msg_words_p1[32*word +: 32] : 32'd0;
  end

  // CREDITS PER CORE
  logic [2:0] outstanding [8];
  logic [7:0] no_credit_error;
  logic [7:0] header_error;

  for (genvar core = 0; core < 8; core++) begin : g_core
    logic       outstanding_credit;
    logic       beat_here;
    logic       accept;
    logic       header_drop;
    logic       no_credit;
    logic       issue_initial;
    logic       returning;
    logic [2:0] outstanding_q;
    logic [2:0] owed_q;
    logic       initial_done_q;
    logic       no_credit_q;
    logic       header_error_q;
    logic       credit_q;

    assign outstanding_credit = outstanding_q != 3'd0;
    assign beat_here = msg_valid_p1 && destination == 3'(core);
    assign accept = beat_here && outstanding_credit && header_ok;
    assign header_drop = beat_here && outstanding_credit && !header_ok;
    assign no_credit = beat_here && !outstanding_credit;
    assign issue_initial = enable[core] && !initial_done_q;
    assign returning = owed_q != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding_q <= 3'd0;
        owed_q <= 3'd0;
        initial_done_q <= 1'b0;
        no_credit_q <= 1'b0;
        header_error_q <= 1'b0;
        credit_q <= 1'b0;
      end else begin
        outstanding_q <= outstanding_q - {2'd0, accept || header_drop} + {2'd0, returning};
        owed_q <= owed_q + (issue_initial ? 3'(STAGING_DEPTH) : 3'd0) + {2'd0, freed[core]} + {2'd0, header_drop} - {2'd0, returning};
        initial_done_q <= initial_done_q || enable[core];
        no_credit_q <= no_credit_q || no_credit;
        header_error_q <= header_error_q || header_drop;
        credit_q <= returning;
      end
    end

    assign stage_write[core] = accept;
    assign msg_credit[core] = credit_q;
    assign outstanding[core] = outstanding_q;
    assign no_credit_error[core] = no_credit_q;
    assign header_error[core] = header_error_q;
  end

  // STATUS SNAPSHOT
  // The acknowledge and the hold registers are left out of the core reset.
  // A reset that moved the acknowledge could answer a request that the fabric
  // side has just raised while a new snapshot is being taken, so the handshake
  // is started from the fabric side alone, by the core reset as synchronized
  // there. The hold registers change only when a new request is seen, so they
  // are stable while the fabric side copies them.
  logic         status_ack_q;
  logic [127:0] status_hold_q;
  logic [127:0] live_status;

  for (genvar core = 0; core < 8; core++) begin : g_status
    assign live_status[16*core +: 16] = {header_error[core], no_credit_error[core], wait_bits[8*core +: 8], occupancy[3*core +: 3], outstanding[core]};
  end

  always_ff @(posedge clk) begin
    status_ack_q <= status_request;
    if (status_request && !status_ack_q)
      status_hold_q <= live_status;
  end

  assign status_ack = status_ack_q;
  assign status_hold = status_hold_q;

  // The fabric side of the handshake takes the core reset from this register,
  // so that the crossing starts at a register beside the snapshot and not at
  // the end of the reset's trunk.
  logic status_rst_n_q;

  always_ff @(posedge clk) begin
    status_rst_n_q <= rst_n;
  end

  assign status_rst_n = status_rst_n_q;

endmodule
