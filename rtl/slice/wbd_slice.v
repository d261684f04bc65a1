// Slice partition
module wbd_slice #(
  parameter EXTRACT_WIDTH = wbd_pkg::EXTRACT_WIDTH
) (
  input          clk,
  input          rst_n,
  input          mirror,

  input          fetch_valid,
  input  [255:0] fetch_data,
  input          cmd_valid,
  input  [47:0]  cmd_data,
  output         credit_return,
  output         cmd_credit_return,
  output         done_valid,
  output         done_error,

  output [255:0] leaf0_data,
  output [31:0]  leaf0_lane_valid,
  output         leaf0_strobe,

  output [255:0] leaf1_data,
  output [31:0]  leaf1_lane_valid,
  output         leaf1_strobe,

  output [255:0] leaf2_data,
  output [31:0]  leaf2_lane_valid,
  output         leaf2_strobe,

  output [255:0] leaf3_data,
  output [31:0]  leaf3_lane_valid,
  output         leaf3_strobe,

  input          scan_en,
  // The chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out
);

  // Register the reset at the boundary
  reg slice_rst_n;

  always @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // Tie off the scan outputs
  assign scan_out = 8'd0;

  // Fetched words
  wire         word_take;
  wire         word_skip;
  wire [9:0]   skip_words;
  wire         word_waiting;
  wire         word_issue;
  wire         word_read;
  wire         word_valid;
  wire [255:0] word_data;

  wbd_fifo u_fifo (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid),
    .fetch_data   (fetch_data),
    .word_take    (word_take),
    .word_skip    (word_skip),
    .skip_words   (skip_words),
    .word_waiting (word_waiting),
    .word_issue   (word_issue),
    .word_read    (word_read),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .credit_return(credit_return)
  );

  // Commands, mask table and mask sets
  wire         table_read;
  wire         table_write;
  wire [5:0]   table_address;
  wire [255:0] table_write_data;
  wire [255:0] table_read_data;
  wire         set_release;
  wire         set_release_index;
  wire [511:0] mask_sets;
  wire         tile_load;
  wire         tile_load_set;
  wire [9:0]   tile_words;
  wire [15:0]  tile_vectors;
  wire [1:0]   slot_busy;

  wbd_slice_cmd u_cmd (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_credit_return(cmd_credit_return),
    .table_read       (table_read),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .set_release      (set_release),
    .set_release_index(set_release_index),
    .slot_busy        (slot_busy),
    .mask_sets        (mask_sets),
    .tile_load        (tile_load),
    .tile_load_set    (tile_load_set),
    .tile_words       (tile_words),
    .tile_vectors     (tile_vectors)
  );

  wbd_mask_table u_mask (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (table_read),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data)
  );

  // Records
  wire         rec_valid;
  wire [263:0] rec_bytes;
  wire         rec_double;
  wire         rec_last;
  wire         rec_error;
  wire         rec_set;

  wbd_aligner #(
    .EXTRACT_WIDTH(EXTRACT_WIDTH)
  ) u_aligner (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .tile_load    (tile_load),
    .tile_load_set(tile_load_set),
    .tile_words   (tile_words),
    .tile_vectors (tile_vectors),
    .slot_busy    (slot_busy),
    .word_take    (word_take),
    .word_skip    (word_skip),
    .skip_words   (skip_words),
    .word_waiting (word_waiting),
    .word_issue   (word_issue),
    .word_read    (word_read),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .rec_valid    (rec_valid),
    .rec_bytes    (rec_bytes),
    .rec_double   (rec_double),
    .rec_last     (rec_last),
    .rec_error    (rec_error),
    .rec_set      (rec_set)
  );

  // Decode, expansion and delivery
  wbd_slice_back #(
    .EXTRACT_WIDTH(EXTRACT_WIDTH)
  ) u_back (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .mirror            (mirror),
    .rec_valid         (rec_valid),
    .rec_bytes         (rec_bytes),
    .rec_double        (rec_double),
    .rec_last          (rec_last),
    .rec_error         (rec_error),
    .rec_set           (rec_set),
    .mask_sets         (mask_sets),
    .set_release       (set_release),
    .set_release_index (set_release_index),
    .done_valid        (done_valid),
    .done_error        (done_error),
    .leaf0_data       (leaf0_data),
    .leaf0_lane_valid (leaf0_lane_valid),
    .leaf0_strobe     (leaf0_strobe),
    .leaf1_data       (leaf1_data),
    .leaf1_lane_valid (leaf1_lane_valid),
    .leaf1_strobe     (leaf1_strobe),
    .leaf2_data       (leaf2_data),
    .leaf2_lane_valid (leaf2_lane_valid),
    .leaf2_strobe     (leaf2_strobe),
    .leaf3_data       (leaf3_data),
    .leaf3_lane_valid (leaf3_lane_valid),
    .leaf3_strobe     (leaf3_strobe)
  );

endmodule
