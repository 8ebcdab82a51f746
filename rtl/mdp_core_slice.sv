// Register file, full/empty bits and message delivery of one core.
module mdp_core_slice #(
  parameter int STAGING_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd0_valid,
  input  logic [7:0]   rd0_addr,
  output logic [31:0]  rd0_data,
  output logic         rd0_not_ready,
  input  logic         rd1_valid,
  input  logic [7:0]   rd1_addr,
  output logic [31:0]  rd1_data,
  output logic         rd1_not_ready,

  input  logic         wb_valid,
  input  logic [7:0]   wb_addr,
  input  logic [31:0]  wb_data,
  input  logic         wait_valid,
  input  logic [2:0]   wait_thread,

  input  logic         enable,          // synchronized
  input  logic         stage_write,
  input  logic [255:0] stage_words,
  output logic         freed,
  output logic [2:0]   occupancy,
  output logic [7:0]   wait_bits
);

  // STAGING
  logic         complete;
  logic [2:0]   staged_count;
  logic [255:0] head_words;

  mdp_staging #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_write  (stage_write),
    .stage_words  (stage_words),
    .free         (complete),
    .freed        (freed),
    .staged_count (staged_count),
    .occupancy    (occupancy),
    .head_words   (head_words)
  );

  // PICKER
  logic       wait_take;
  logic [2:0] wait_take_thread;
  logic       port_busy;
  logic       pick;
  logic [2:0] pick_thread;
  logic       pair_grant;
  logic [2:0] pair_thread;
  logic [1:0] pair_index;

  mdp_picker u_picker (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .staged_count     (staged_count),
    .wait_bits        (wait_bits),
    .wait_take        (wait_take),
    .wait_take_thread (wait_take_thread),
    .port_busy        (port_busy),
    .pick             (pick),
    .pick_thread      (pick_thread),
    .pair_grant       (pair_grant),
    .pair_thread      (pair_thread),
    .pair_index       (pair_index),
    .complete         (complete)
  );

  // WRITE PORT
  logic        writeback_valid;
  logic [7:0]  writeback_addr;
  logic [1:0]  pair_empty;
  logic        write_enable;
  logic [6:0]  write_row;
  logic [1:0]  write_mask;
  logic [63:0] write_data;

  mdp_write_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .wb_valid        (wb_valid),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .writeback_valid (writeback_valid),
    .writeback_addr  (writeback_addr),
    .port_busy       (port_busy),
    .pair_grant      (pair_grant),
    .pair_thread     (pair_thread),
    .pair_index      (pair_index),
    .pair_empty      (pair_empty),
    .head_words      (head_words),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .write_mask      (write_mask),
    .write_data      (write_data)
  );

  // FULL/EMPTY BITS
  logic [2:0] lookup_thread_0;
  logic [2:0] lookup_register_0;
  logic [2:0] lookup_thread_1;
  logic [2:0] lookup_register_1;
  logic       lookup_full_0;
  logic       lookup_full_1;

  mdp_full_empty u_full_empty (
    .clk               (clk),
    .rst_n             (rst_n),
    .wait_valid        (wait_valid),
    .wait_thread       (wait_thread),
    .wait_take         (wait_take),
    .wait_take_thread  (wait_take_thread),
    .wait_bits         (wait_bits),
    .writeback_valid   (writeback_valid),
    .writeback_addr    (writeback_addr),
    .pick              (pick),
    .pick_thread       (pick_thread),
    .pair_grant        (pair_grant),
    .pair_thread       (pair_thread),
    .pair_index        (pair_index),
    .pair_empty        (pair_empty),
    .lookup_thread_0   (lookup_thread_0),
    .lookup_register_0 (lookup_register_0),
    .lookup_full_0     (lookup_full_0),
    .lookup_thread_1   (lookup_thread_1),
    .lookup_register_1 (lookup_register_1),
    .lookup_full_1     (lookup_full_1)
  );

  // READ PORTS AND BANKS
  logic        macro_read_0;
  logic [6:0]  macro_row_0;
  logic [63:0] macro_data_0;
  logic        macro_read_1;
  logic [6:0]  macro_row_1;
  logic [63:0] macro_data_1;

  mdp_read_pipe u_read_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_valid        (rd0_valid),
    .rd_addr         (rd0_addr),
    .rd_data         (rd0_data),
    .rd_not_ready    (rd0_not_ready),
    .lookup_thread   (lookup_thread_0),
    .lookup_register (lookup_register_0),
    .lookup_full     (lookup_full_0),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .write_mask      (write_mask),
    .write_data      (write_data),
    .macro_read      (macro_read_0),
    .macro_row       (macro_row_0),
    .macro_data      (macro_data_0)
  );

  mdp_read_pipe u_read_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_valid        (rd1_valid),
    .rd_addr         (rd1_addr),
    .rd_data         (rd1_data),
    .rd_not_ready    (rd1_not_ready),
    .lookup_thread   (lookup_thread_1),
    .lookup_register (lookup_register_1),
    .lookup_full     (lookup_full_1),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .write_mask      (write_mask),
    .write_data      (write_data),
    .macro_read      (macro_read_1),
    .macro_row       (macro_row_1),
    .macro_data      (macro_data_1)
  );

  mdp_regfile_bank u_bank_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (macro_read_0),
    .read_row     (macro_row_0),
    .read_data    (macro_data_0),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_mask   (write_mask),
    .write_data   (write_data)
  );

  mdp_regfile_bank u_bank_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (macro_read_1),
    .read_row     (macro_row_1),
    .read_data    (macro_data_1),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_mask   (write_mask),
    .write_data   (write_data)
  );

endmodule
