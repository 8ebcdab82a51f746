// One copy of a core's register file: the macro and its read and write clock gates.
module mdp_regfile_bank (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [1:0]  write_mask,    // bit 0 lower half, bit 1 upper half
  input  logic [63:0] write_data
);

  logic rclk;
  logic wclk;

  // CLOCK GATES
  mdp_clock_gate u_rclk_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (rclk)
  );

  mdp_clock_gate u_wclk_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (wclk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (wclk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({{32{write_mask[1]}}, {32{write_mask[0]}}})
  );

endmodule
