// Assigns staged messages to waiting threads and sequences their four row writes.
module mdp_picker (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable,
  input  logic [2:0] staged_count,

  input  logic [7:0] wait_bits,
  input  logic       wait_take,
  input  logic [2:0] wait_take_thread,

  input  logic       port_busy,

  output logic       pick,
  output logic [2:0] pick_thread,

  output logic       pair_grant,
  output logic [2:0] pair_thread,
  output logic [1:0] pair_index,
  output logic       complete          // the current message leaves at the next edge
);

  // CURRENT AND NEXT MESSAGE
  logic       current_valid_q;
  logic [2:0] current_thread_q;
  logic [1:0] current_pair_q;
  logic       current_dropped_q;
  logic       next_valid_q;
  logic [2:0] next_thread_q;
  logic       next_dropped_q;
  logic [2:0] round_robin_q;

  // DROPS
  // A wait of the thread drops its message when it takes effect after the
  // pick edge, which holds for every message already in these registers.
  logic current_drop;
  logic next_drop;

  assign current_drop = current_valid_q && (current_dropped_q || (wait_take && wait_take_thread == current_thread_q));
  assign next_drop = next_valid_q && (next_dropped_q || (wait_take && wait_take_thread == next_thread_q));

  // GRANT AND COMPLETION
  assign pair_grant = current_valid_q && !current_drop && !port_busy;
  assign pair_thread = current_thread_q;
  assign pair_index = current_pair_q;
  assign complete = current_drop || (pair_grant && current_pair_q == 2'd3);

  // PICK
  logic [1:0] assigned;
  logic       room;
  logic       found;
  logic [2:0] candidate;

  assign assigned = {1'b0, current_valid_q} + {1'b0, next_valid_q};
  assign room = !next_valid_q || complete;
  assign pick = enable && wait_bits != 8'd0 && staged_count > {1'b0, assigned} && room;

  always_comb begin
    pick_thread = round_robin_q;
    found = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      candidate = round_robin_q + 3'(offset);
      if (!found && wait_bits[candidate]) begin
        pick_thread = candidate;
        found = 1'b1;
      end
    end
  end

  // STATE
  logic load_next;
  logic load_current_from_next;
  logic load_current_from_pick;

  assign load_current_from_next = complete && next_valid_q;
  assign load_current_from_pick = pick && (complete || !current_valid_q) && !next_valid_q;
  assign load_next = pick && (complete ? next_valid_q : current_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      current_pair_q <= 2'd0;
      current_dropped_q <= 1'b0;
      next_valid_q <= 1'b0;
      next_dropped_q <= 1'b0;
      round_robin_q <= 3'd0;
    end else begin
      if (complete) begin
        current_valid_q <= next_valid_q || pick;
        next_valid_q <= next_valid_q && pick;
      end else if (pick) begin
        current_valid_q <= 1'b1;
        next_valid_q <= current_valid_q;
      end

      if (load_current_from_next) begin
        current_pair_q <= 2'd0;
        current_dropped_q <= next_drop;
      end else if (load_current_from_pick) begin
        current_pair_q <= 2'd0;
        current_dropped_q <= 1'b0;
      end else if (pair_grant) begin
        current_pair_q <= current_pair_q + 2'd1;
      end

      if (load_next)
        next_dropped_q <= 1'b0;
      else
        next_dropped_q <= next_drop;

      if (pick)
        round_robin_q <= pick_thread + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_current_from_next)
      current_thread_q <= next_thread_q;
    else if (load_current_from_pick)
      current_thread_q <= pick_thread;
  end

  always_ff @(posedge clk) begin
    if (load_next)
      next_thread_q <= pick_thread;
  end

endmodule
