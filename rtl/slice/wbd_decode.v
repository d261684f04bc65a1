// Record decode
module wbd_decode (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              rec_valid,
  input      [263:0] rec_bytes,
  input              rec_double,
  input              rec_last,
  input              rec_error,
  input              rec_set,
  output reg         decode_valid,
  output reg         decode_double,
  output reg         decode_last,
  output reg         decode_error,
  output reg         decode_set,
  output reg         decode_raw,
  output reg         decode_runlength,
  output reg [4:0]   decode_count,
  output reg [31:0]  decode_mask,
  output reg [255:0] decode_list,
  output reg [3:0]   decode_offset_1,
  output reg [4:0]   decode_offset_2,
  output reg [4:0]   decode_offset_3,
  output reg [3:0]   decode_high_count,
  output reg [67:0]  decode_byte_below,
  output reg [74:0]  decode_run_sum,
  output reg [55:0]  decode_run_carry,
  output reg         decode_run_high
);

  // Header fields
  wire [1:0] record_type = rec_bytes[7:6];
  wire       raw = (record_type == 2'd2);
  wire       runlength = (record_type == 2'd1);
  wire [3:0] pair_count = rec_bytes[3:0];

  // Nonzero mask, all lanes for a raw record
  // The counts below use the bitmask bytes alone, and prefix sums give a raw
  // record its lane indexes directly.
  wire [31:0] mask_bytes = rec_bytes[39:8];
  wire [31:0] lane_mask = mask_bytes | {32{raw}};

  // Bits that hold a count of up to the given number
  function integer count_width;
    input integer most;
    integer bit_number;
    begin
      count_width = 0;
      for (bit_number = 0; bit_number < 6; bit_number = bit_number + 1)
        if ((most >> bit_number) != 0)
          count_width = bit_number + 1;
    end
  endfunction

  function integer below_base;
    input integer place;
    integer earlier;
    begin
      below_base = 0;
      for (earlier = 1; earlier < place; earlier = earlier + 1)
        below_base = below_base + count_width(earlier);
    end
  endfunction

  // Count the ones of three and of seven bits
  function [1:0] count_three;
    input [2:0] bits;
    begin
      count_three = {(bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]), ^bits};
    end
  endfunction

  function [2:0] count_seven;
    input [6:0] bits;
    reg   [1:0] low;
    reg   [1:0] high;
    reg   [1:0] last;
    begin
      low = count_three(bits[2:0]);
      high = count_three(bits[5:3]);
      last = count_three({low[0], high[0], bits[6]});
      count_seven = {count_three({low[1], high[1], last[1]}), last[0]};
    end
  endfunction

  // Count the mask bits of each byte, and below each lane within its byte
  wire [3:0]  byte_count [0:3];
  wire [67:0] byte_below;
  genvar count_byte;
  genvar place;
  generate
    for (count_byte = 0; count_byte < 4; count_byte = count_byte + 1) begin : g_byte_count
      wire [7:0] bits = mask_bytes[8 * count_byte +: 8];
      assign byte_count[count_byte] = {1'b0, count_seven(bits[6:0])} + {3'b000, bits[7]};
      for (place = 1; place < 8; place = place + 1) begin : g_place
        localparam BASE = 17 * count_byte + below_base(place);
        if (place == 1) begin : g_one
          assign byte_below[BASE] = bits[0];
        end else if (place < 4) begin : g_three
          assign byte_below[BASE +: 2] = count_three(bits[2:0] & (place == 2 ? 3'b011 : 3'b111));
        end else begin : g_seven
          assign byte_below[BASE +: 3] = count_seven(bits[6:0] & ((7'd1 << place) - 7'd1));
        end
      end
    end
  endgenerate

  // Offsets of the nonzero list at bytes 1 to 3 of the mask
  wire [3:0] offset_1 = byte_count[0];
  wire [4:0] offset_2 = {1'b0, byte_count[0]} + {1'b0, byte_count[1]};
  wire [4:0] offset_3 = offset_2 + {1'b0, byte_count[2]};

  // Align the nonzero bytes of each record type as one list
  // Bitmask bytes start at byte 5, run-length weights at byte 2 of every pair,
  // raw weights at byte 1. Entries past 27 occur in raw records only.
  reg [255:0] list;
  integer entry;
  always @* begin
    for (entry = 0; entry < 32; entry = entry + 1) begin
      if (entry < 15 && runlength)
        list[8 * entry +: 8] = rec_bytes[8 * (2 + 2 * entry) +: 8];
      else if (entry < 28 && !raw)
        list[8 * entry +: 8] = rec_bytes[8 * (5 + entry) +: 8];
      else
        list[8 * entry +: 8] = rec_bytes[8 * (1 + entry) +: 8];
    end
  end

  // Flag zero runs of 32 and more
  reg run_high;
  integer high_pair;
  always @* begin
    run_high = 1'b0;
    for (high_pair = 0; high_pair < 15; high_pair = high_pair + 1)
      if (high_pair < pair_count && rec_bytes[16 * high_pair + 13 +: 3] != 3'd0)
        run_high = 1'b1;
  end

  // Add one carry-save row to a carry-save pair, modulo 32
  function [8:0] compress;
    input [4:0] first;
    input [4:0] second;
    input [4:0] third;
    begin
      compress = {(first[3:0] & second[3:0]) | (first[3:0] & third[3:0]) | (second[3:0] & third[3:0]),
                  first ^ second ^ third};
    end
  endfunction

  // Place of a node's carry, counted over the nodes that are no longer single runs
  function integer carry_place;
    input integer level;
    input integer pair;
    integer earlier;
    begin
      carry_place = 0;
      for (earlier = 0; earlier < pair; earlier = earlier + 1)
        if ((earlier & ((2 << level) - 1)) != 0)
          carry_place = carry_place + 1;
    end
  endfunction

  // Prefix-sum the zero runs in carry-save form
  // A Sklansky tree over the 15 pairs, kept modulo 32 because a position is
  // only used when the run-length record is in range. A single run has no
  // carry, and every other carry has bit 0 at zero, so only bits 4:1 are kept.
  // The final add is done at prefix sums.
  wire [74:0] zero_runs;

  genvar level;
  genvar pair;
  generate
    for (pair = 0; pair < 15; pair = pair + 1) begin : g_run
      assign zero_runs[5 * pair +: 5] = rec_bytes[16 * pair + 8 +: 5];
    end

    for (level = 0; level < 4; level = level + 1) begin : g_level
      wire [74:0] sum;
      wire [4 * carry_place(level, 15) - 1:0] carry;
      for (pair = 0; pair < 15; pair = pair + 1) begin : g_node
        localparam LOWER = ((pair >> (level + 1)) << (level + 1)) + (1 << level) - 1;
        localparam SINGLE = (pair & ((2 << level) - 1)) == 0;
        localparam PLACE = 4 * carry_place(level, pair);
        if (level == 0) begin : g_first
          if (SINGLE) begin : g_single
            assign sum[5 * pair +: 5] = zero_runs[5 * pair +: 5];
          end else begin : g_half
            assign sum[5 * pair +: 5] = zero_runs[5 * pair +: 5] ^ zero_runs[5 * LOWER +: 5];
            assign carry[PLACE +: 4] = zero_runs[5 * pair +: 4] & zero_runs[5 * LOWER +: 4];
          end
        end else begin : g_later
          localparam EARLIER_PLACE = 4 * carry_place(level - 1, pair);
          localparam LOWER_PLACE = 4 * carry_place(level - 1, LOWER);
          wire [4:0] upper_sum = g_level[level - 1].sum[5 * pair +: 5];
          if (SINGLE) begin : g_single
            assign sum[5 * pair +: 5] = upper_sum;
          end else if (((pair >> level) & 1) == 0) begin : g_hold
            assign sum[5 * pair +: 5] = upper_sum;
            assign carry[PLACE +: 4] = g_level[level - 1].carry[EARLIER_PLACE +: 4];
          end else if ((pair & ((1 << level) - 1)) == 0) begin : g_three
            assign {carry[PLACE +: 4], sum[5 * pair +: 5]} =
              compress(g_level[level - 1].sum[5 * LOWER +: 5], {g_level[level - 1].carry[LOWER_PLACE +: 4], 1'b0},
                       upper_sum);
          end else begin : g_four
            wire [8:0] partial = compress(upper_sum, {g_level[level - 1].carry[EARLIER_PLACE +: 4], 1'b0},
                                          g_level[level - 1].sum[5 * LOWER +: 5]);
            assign {carry[PLACE +: 4], sum[5 * pair +: 5]} =
              compress(partial[4:0], {partial[8:5], 1'b0}, {g_level[level - 1].carry[LOWER_PLACE +: 4], 1'b0});
          end
        end
      end
    end
  endgenerate

  wire [74:0] run_sum = g_level[3].sum;
  wire [55:0] run_carry = g_level[3].carry;

  // Load the decoded record only when one arrives
  wire decode_clk;
  wbd_clock_gate u_decode_clock_gate (
    .clk        (clk),
    .enable     (rec_valid),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  // A record that the front failed takes one pass, as none of it is delivered
  always @(posedge decode_clk) begin
    decode_double <= rec_double & ~rec_error;
    decode_last <= rec_last;
    decode_error <= rec_error;
    decode_set <= rec_set;
    decode_raw <= raw;
    decode_runlength <= runlength;
    decode_count <= rec_bytes[4:0];
    decode_mask <= lane_mask;
    decode_list <= list;
    decode_offset_1 <= offset_1;
    decode_offset_2 <= offset_2;
    decode_offset_3 <= offset_3;
    decode_high_count <= byte_count[3];
    decode_byte_below <= byte_below;
    decode_run_sum <= run_sum;
    decode_run_carry <= run_carry;
    decode_run_high <= run_high;
  end

  always @(posedge clk) begin
    if (!rst_n)
      decode_valid <= 1'b0;
    else
      decode_valid <= rec_valid;
  end

endmodule
