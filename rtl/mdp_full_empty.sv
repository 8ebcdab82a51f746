// Full bits of the argument registers and wait bits of one core's threads.
module mdp_full_empty (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       wait_valid,
  input  logic [2:0] wait_thread,

  output logic       wait_take,        // a wait takes effect at the next edge
  output logic [2:0] wait_take_thread,
  output logic [7:0] wait_bits,

  input  logic       writeback_valid,
  input  logic [7:0] writeback_addr,

  input  logic       pick,
  input  logic [2:0] pick_thread,

  input  logic       pair_grant,
  input  logic [2:0] pair_thread,
  input  logic [1:0] pair_index,
  output logic [1:0] pair_empty,

  input  logic [2:0] lookup_thread_0,
  input  logic [2:0] lookup_register_0,   // low bits of an argument register number
  output logic       lookup_full_0,
  input  logic [2:0] lookup_thread_1,
  input  logic [2:0] lookup_register_1,
  output logic       lookup_full_1
);

  // A full bit is indexed {thread, n} for argument register a(n), which is x(10 + n).
  function automatic logic [5:0] argument_index(input logic [2:0] thread, input logic [2:0] register_low);
    argument_index = {thread, register_low + 3'd6};
  endfunction

  function automatic logic is_argument(input logic [4:0] register);
    is_argument = register >= 5'd10 && register <= 5'd17;
  endfunction

  // WAIT PIN STAGE
  logic       wait_valid_p1;
  logic [2:0] wait_thread_p1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_valid_p1 <= 1'b0;
    else
      wait_valid_p1 <= wait_valid;
  end

  always_ff @(posedge clk) begin
    wait_thread_p1 <= wait_thread;
  end

  assign wait_take = wait_valid_p1;
  assign wait_take_thread = wait_thread_p1;

  // NEXT STATE
  logic [63:0] full_q;
  logic [7:0]  wait_q;
  logic [63:0] full_clear;
  logic [63:0] full_set;
  logic [63:0] full_next;
  logic [7:0]  wait_set;
  logic [7:0]  wait_clear;
  logic [7:0]  wait_next;

  logic       writeback_set;
  logic [5:0] writeback_index;
  logic [5:0] pair_base;

  assign writeback_set = writeback_valid && is_argument(writeback_addr[4:0]);
  assign writeback_index = argument_index(writeback_addr[7:5], writeback_addr[2:0]);
  assign pair_base = {pair_thread, pair_index, 1'b0};
  assign pair_empty[0] = !full_q[pair_base];
  assign pair_empty[1] = !full_q[pair_base + 6'd1];

  always_comb begin
    wait_set = 8'd0;
    wait_clear = 8'd0;
    full_clear = 64'd0;
    full_set = 64'd0;
    if (wait_valid_p1)
      wait_set[wait_thread_p1] = 1'b1;
    for (int thread = 0; thread < 8; thread++) begin
      if (wait_valid_p1 && wait_thread_p1 == 3'(thread))
        full_clear[8*thread +: 8] = 8'hff;
    end
    if (pick)
      wait_clear[pick_thread] = 1'b1;
    if (writeback_set)
      full_set[writeback_index] = 1'b1;
    if (pair_grant) begin
      full_set[pair_base] = 1'b1;
      full_set[pair_base + 6'd1] = 1'b1;
    end
  end

  // A pair sets both of its bits, which matches setting only the halves that it
  // writes because the other halves are full already. A wait clears after the
  // sets of the same edge, and a pick clears after the wait.
  assign full_next = (full_q | full_set) & ~full_clear;
  assign wait_next = (wait_q | wait_set) & ~wait_clear;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= {64{1'b1}};
      wait_q <= 8'd0;
    end else begin
      full_q <= full_next;
      wait_q <= wait_next;
    end
  end

  assign wait_bits = wait_q;

  // LOOKUP
  // The read pipes take the state after the coming edge, so a read sees every
  // change made at the edge at which it registers the bit. The set and clear
  // terms are compared against the looked-up index rather than selected out of
  // full_next, which keeps the picker out of the 64-way select. At a reset edge
  // every bit becomes full.
  logic [5:0] lookup_index_0;
  logic       lookup_set_0;
  logic       lookup_clear_0;
  logic [5:0] lookup_index_1;
  logic       lookup_set_1;
  logic       lookup_clear_1;

  assign lookup_index_0 = argument_index(lookup_thread_0, lookup_register_0);
  assign lookup_set_0 = (writeback_set && writeback_index == lookup_index_0) || (pair_grant && pair_base[5:1] == lookup_index_0[5:1]);
  assign lookup_clear_0 = wait_valid_p1 && wait_thread_p1 == lookup_thread_0;
  assign lookup_full_0 = !rst_n || ((full_q[lookup_index_0] || lookup_set_0) && !lookup_clear_0);

  assign lookup_index_1 = argument_index(lookup_thread_1, lookup_register_1);
  assign lookup_set_1 = (writeback_set && writeback_index == lookup_index_1) || (pair_grant && pair_base[5:1] == lookup_index_1[5:1]);
  assign lookup_clear_1 = wait_valid_p1 && wait_thread_p1 == lookup_thread_1;
  assign lookup_full_1 = !rst_n || ((full_q[lookup_index_1] || lookup_set_1) && !lookup_clear_1);

endmodule
