// Slice back: decode, expansion and delivery
module wbd_slice_back #(
  parameter EXTRACT_WIDTH = 24
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          mirror,
  input          rec_valid,
  input  [263:0] rec_bytes,
  input          rec_double,
  input          rec_last,
  input          rec_error,
  input          rec_set,
  input  [511:0] mask_sets,
  output         set_release,
  output         set_release_index,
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
  output         leaf3_strobe
);

  wire         decode_valid;
  wire         decode_double;
  wire         decode_last;
  wire         decode_error;
  wire         decode_set;
  wire         decode_raw;
  wire         decode_runlength;
  wire [4:0]   decode_count;
  wire [31:0]  decode_mask;
  wire [255:0] decode_list;
  wire [3:0]   decode_offset_1;
  wire [4:0]   decode_offset_2;
  wire [4:0]   decode_offset_3;
  wire [3:0]   decode_high_count;
  wire [67:0]  decode_byte_below;
  wire [74:0]  decode_run_sum;
  wire [55:0]  decode_run_carry;
  wire         decode_run_high;

  wire         expand_valid;
  wire [255:0] expand_vector;
  wire         expand_last;
  wire         expand_error;
  wire         expand_set;

  wbd_decode u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_bytes        (rec_bytes),
    .rec_double       (rec_double),
    .rec_last         (rec_last),
    .rec_error        (rec_error),
    .rec_set          (rec_set),
    .decode_valid     (decode_valid),
    .decode_double    (decode_double),
    .decode_last      (decode_last),
    .decode_error     (decode_error),
    .decode_set       (decode_set),
    .decode_raw       (decode_raw),
    .decode_runlength (decode_runlength),
    .decode_count     (decode_count),
    .decode_mask      (decode_mask),
    .decode_list      (decode_list),
    .decode_offset_1  (decode_offset_1),
    .decode_offset_2  (decode_offset_2),
    .decode_offset_3  (decode_offset_3),
    .decode_high_count(decode_high_count),
    .decode_byte_below(decode_byte_below),
    .decode_run_sum   (decode_run_sum),
    .decode_run_carry (decode_run_carry),
    .decode_run_high  (decode_run_high)
  );

  wbd_expand #(
    .EXTRACT_WIDTH(EXTRACT_WIDTH)
  ) u_expand (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .decode_valid     (decode_valid),
    .decode_double    (decode_double),
    .decode_last      (decode_last),
    .decode_error     (decode_error),
    .decode_set       (decode_set),
    .decode_raw       (decode_raw),
    .decode_runlength (decode_runlength),
    .decode_count     (decode_count),
    .decode_mask      (decode_mask),
    .decode_list      (decode_list),
    .decode_offset_1  (decode_offset_1),
    .decode_offset_2  (decode_offset_2),
    .decode_offset_3  (decode_offset_3),
    .decode_high_count(decode_high_count),
    .decode_byte_below(decode_byte_below),
    .decode_run_sum   (decode_run_sum),
    .decode_run_carry (decode_run_carry),
    .decode_run_high  (decode_run_high),
    .expand_valid     (expand_valid),
    .expand_vector    (expand_vector),
    .expand_last      (expand_last),
    .expand_error     (expand_error),
    .expand_set       (expand_set)
  );

  // Release a mask set as its tile's last vector leaves the expansion stage
  assign set_release       = expand_valid & expand_last;
  assign set_release_index = expand_set;

  wbd_deliver u_deliver (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .mirror           (mirror),
    .expand_valid     (expand_valid),
    .expand_vector    (expand_vector),
    .expand_last      (expand_last),
    .expand_error     (expand_error),
    .expand_set       (expand_set),
    .mask_sets        (mask_sets),
    .done_valid       (done_valid),
    .done_error       (done_error),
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
