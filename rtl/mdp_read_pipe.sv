// Operand read pipeline of one read port, four cycles from address to data.
module mdp_read_pipe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_not_ready,

  output logic [2:0]  lookup_thread,
  output logic [2:0]  lookup_register,   // low bits of the register number
  input  logic        lookup_full,       // full bit just after the next edge

  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [1:0]  write_mask,
  input  logic [63:0] write_data,

  output logic        macro_read,
  output logic [6:0]  macro_row,
  input  logic [63:0] macro_data
);

  // PIN STAGE
  logic       valid_p1;
  logic [7:0] addr_p1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_p1 <= 1'b0;
    else
      valid_p1 <= rd_valid;
  end

  always_ff @(posedge clk) begin
    addr_p1 <= rd_addr;
  end

  assign lookup_thread = addr_p1[7:5];
  assign lookup_register = addr_p1[2:0];

  // MACRO ADDRESS STAGE
  logic       valid_p2;
  logic [7:0] addr_p2;
  logic       full_p2;
  logic       x0_p2;
  logic       argument_p2;

  // Only the pin stage is reset. A read presented before a core reset still
  // completes, and one presented during it enters the pipe as invalid.
  always_ff @(posedge clk) begin
    valid_p2 <= valid_p1;
    addr_p2 <= addr_p1;
    full_p2 <= lookup_full;
    x0_p2 <= addr_p1[4:0] == 5'd0;
    argument_p2 <= addr_p1[4:0] >= 5'd10 && addr_p1[4:0] <= 5'd17;
  end

  assign macro_read = valid_p2;
  assign macro_row = addr_p2[7:1];

  // WRITE-THROUGH AND RESULT FLAGS
  // The macro samples its address at the same edge as the write stage writes,
  // and returns the old row, so that write is forwarded from here.
  logic        half_p3;
  logic        through_hit_p3;
  logic [31:0] through_data_p3;
  logic        zero_p3;
  logic        not_ready_p3;

  always_ff @(posedge clk) begin
    half_p3 <= addr_p2[0];
    through_hit_p3 <= write_enable && write_row == addr_p2[7:1] && write_mask[addr_p2[0]];
    through_data_p3 <= addr_p2[0] ? write_data[63:32] : write_data[31:0];
  end

  always_ff @(posedge clk) begin
    zero_p3 <= !valid_p2 || x0_p2 || (argument_p2 && !full_p2);
    not_ready_p3 <= valid_p2 && argument_p2 && !full_p2;
  end

  // OUTPUT STAGE
  logic [31:0] macro_half;
  logic [31:0] result;
  logic [31:0] data_p4;
  logic        not_ready_p4;

  assign macro_half = half_p3 ? macro_data[63:32] : macro_data[31:0];
  assign result = through_hit_p3 ? through_data_p3 : macro_half;

  // The outputs read zero and not-ready low from the first reset edge, while
  // reads presented before the reset go on behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_p4 <= 32'd0;
      not_ready_p4 <= 1'b0;
    end else begin
      data_p4 <= zero_p3 ? 32'd0 : result;
      not_ready_p4 <= not_ready_p3;
    end
  end

  assign rd_data = data_p4;
  assign rd_not_ready = not_ready_p4;

endmodule
