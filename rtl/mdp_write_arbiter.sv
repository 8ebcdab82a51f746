// Write port of one core, shared by the writeback and the message pairs.
module mdp_write_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wb_valid,
  input  logic [7:0]   wb_addr,
  input  logic [31:0]  wb_data,          // one cycle after wb_valid

  output logic         writeback_valid,  // writeback number, registered
  output logic [7:0]   writeback_addr,
  output logic         port_busy,        // the writeback takes the port at the next edge

  input  logic         pair_grant,
  input  logic [2:0]   pair_thread,
  input  logic [1:0]   pair_index,
  input  logic [1:0]   pair_empty,       // halves still to be written
  input  logic [255:0] head_words,

  output logic         write_enable,
  output logic [6:0]   write_row,
  output logic [1:0]   write_mask,
  output logic [63:0]  write_data
);

  // WRITEBACK NUMBER
  logic       wb_valid_p1;
  logic [7:0] wb_addr_p1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_valid_p1 <= 1'b0;
    else
      wb_valid_p1 <= wb_valid;
  end

  always_ff @(posedge clk) begin
    wb_addr_p1 <= wb_addr;
  end

  assign writeback_valid = wb_valid_p1;
  assign writeback_addr = wb_addr_p1;

  // A writeback to x0 is dropped here and leaves the slot to the picker.
  assign port_busy = wb_valid_p1 && wb_addr_p1[4:0] != 5'd0;

  // WRITE STAGE
  logic        write_enable_q;
  logic [6:0]  write_row_q;
  logic [1:0]  write_mask_q;
  logic [63:0] write_data_q;
  logic [63:0] pair_data;

  always_comb begin
    pair_data = head_words[63:0];
    for (int pair = 1; pair < 4; pair++) begin
      if (pair_index == 2'(pair))
        pair_data = head_words[64*pair +: 64];
    end
  end

  // A writeback presented before a core reset is still written, but no pair is
  // granted at a reset edge because the reset clears the picker.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable_q <= port_busy;
    else
      write_enable_q <= port_busy || (pair_grant && pair_empty != 2'b00);
  end

  always_ff @(posedge clk) begin
    if (port_busy) begin
      write_row_q <= wb_addr_p1[7:1];
      write_mask_q <= wb_addr_p1[0] ? 2'b10 : 2'b01;
      write_data_q <= {wb_data, wb_data};
    end else begin
      write_row_q <= {pair_thread, 4'd5 + {2'b00, pair_index}};
      write_mask_q <= pair_empty;
      write_data_q <= pair_data;
    end
  end

  assign write_enable = write_enable_q;
  assign write_row = write_row_q;
  assign write_mask = write_mask_q;
  assign write_data = write_data_q;

endmodule
