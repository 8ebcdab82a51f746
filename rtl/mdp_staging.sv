// Message staging buffer of one core, kept in arrival order.
module mdp_staging #(
  parameter int STAGING_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stage_write,
  input  logic [255:0] stage_words,

  input  logic         free,            // the head entry leaves at the next edge
  output logic         freed,           // registered free, for the credit return

  output logic [2:0]   staged_count,
  output logic [2:0]   occupancy,
  output logic [255:0] head_words
);

  // POINTERS AND COUNT
  logic [1:0] tail_q;
  logic [1:0] head_q;
  logic [2:0] count_q;
  logic       freed_q;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    if (pointer == 2'(STAGING_DEPTH - 1))
      advance = 2'd0;
    else
      advance = pointer + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 2'd0;
      head_q <= 2'd0;
      count_q <= 3'd0;
      freed_q <= 1'b0;
    end else begin
      if (stage_write)
        tail_q <= advance(tail_q);
      if (free)
        head_q <= advance(head_q);
      count_q <= count_q + {2'd0, stage_write} - {2'd0, free};
      freed_q <= free;
    end
  end

  assign staged_count = count_q;
  assign freed = freed_q;

  // A freed entry is still counted for status until its credit is owed,
  // which keeps outstanding plus owed plus occupancy at the depth at every edge.
  assign occupancy = count_q + {2'd0, freed_q};

  // ENTRIES
  logic [255:0] entry_words [STAGING_DEPTH];

  for (genvar entry = 0; entry < STAGING_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] words_q;

    mdp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_write && tail_q == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      words_q <= stage_words;
    end

    assign entry_words[entry] = words_q;
  end

  // HEAD READ
  always_comb begin
    head_words = entry_words[0];
    for (int entry = 1; entry < STAGING_DEPTH; entry++) begin
      if (head_q == 2'(entry))
        head_words = entry_words[entry];
    end
  end

endmodule
