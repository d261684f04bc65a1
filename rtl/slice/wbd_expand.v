// Prefix sums and expansion
module wbd_expand #(
  parameter EXTRACT_WIDTH = 24
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              decode_valid,
  input              decode_double,
  input              decode_last,
  input              decode_error,
  input              decode_set,
  input              decode_raw,
  input              decode_runlength,
  input      [4:0]   decode_count,
  input      [31:0]  decode_mask,
  input      [255:0] decode_list,
  input      [3:0]   decode_offset_1,
  input      [4:0]   decode_offset_2,
  input      [4:0]   decode_offset_3,
  input      [3:0]   decode_high_count,
  input      [67:0]  decode_byte_below,
  input      [74:0]  decode_run_sum,
  input      [55:0]  decode_run_carry,
  input              decode_run_high,
  output reg         expand_valid,
  output reg [255:0] expand_vector,
  output reg         expand_last,
  output reg         expand_error,
  output reg         expand_set
);

  // Bits of the list index that lane j can need (j itself at most)
  function integer index_width;
    input integer lane;
    integer bit_number;
    begin
      index_width = 0;
      for (bit_number = 0; bit_number < 6; bit_number = bit_number + 1)
        if ((lane >> bit_number) != 0)
          index_width = bit_number + 1;
    end
  endfunction

  function integer index_offset;
    input integer lane;
    integer earlier;
    begin
      index_offset = 0;
      for (earlier = 0; earlier < lane; earlier = earlier + 1)
        index_offset = index_offset + index_width(earlier);
    end
  endfunction

  function integer below_base;
    input integer place;
    integer earlier;
    begin
      below_base = 0;
      for (earlier = 1; earlier < place; earlier = earlier + 1)
        below_base = below_base + index_width(earlier);
    end
  endfunction

  localparam WIDTH = EXTRACT_WIDTH;
  localparam INDEX_BITS = index_offset(32);
  localparam [4:0] SECOND_BASE = WIDTH[4:0];

  reg                   prefix_valid;
  reg                   prefix_second;
  reg                   prefix_last;
  reg                   prefix_error;
  reg                   prefix_set;
  reg  [INDEX_BITS-1:0] prefix_index;
  reg  [31:0]           prefix_enable;
  reg  [8*WIDTH-1:0]    prefix_slot;

  wire [INDEX_BITS-1:0] next_index;
  wire [31:0]           next_enable;
  wire [8*WIDTH-1:0]    next_slot;
  wire [255:0]          next_vector;

  // Take the second pass in the empty cycle behind a two-cycle record
  // The flag is registered from the first pass's load because it selects
  // every index, enable and list entry of the prefix stage.
  reg  second_start;
  wire prefix_load = decode_valid | second_start;

  // Finish the run-length positions
  reg [4:0] run_position [0:14];
  integer position_pair;
  always @* begin
    run_position[0] = decode_run_sum[4:0];
    for (position_pair = 1; position_pair < 15; position_pair = position_pair + 1)
      run_position[position_pair] = decode_run_sum[5 * position_pair +: 5]
                                  + {decode_run_carry[4 * (position_pair - 1) +: 4], 1'b0}
                                  + position_pair[4:0];
  end

  // Detect a run-length sum over 32
  // Every pair moves the position by 1 to 32, so the first pair that passes
  // lane 31 shows as a position modulo 32 that does not rise. With the zero
  // runs of 32 and more flagged at decode, this equals the full-width sum check.
  reg run_overflow;
  integer order_pair;
  always @* begin
    run_overflow = decode_run_high;
    for (order_pair = 1; order_pair < 15; order_pair = order_pair + 1)
      if (order_pair < decode_count[3:0] && run_position[order_pair] <= run_position[order_pair - 1])
        run_overflow = 1'b1;
  end

  // Check the bitmask count against its mask
  wire [5:0] mask_total = {1'b0, decode_offset_3} + {2'b00, decode_high_count};
  wire       bitmask = ~decode_raw & ~decode_runlength;
  wire       popcount_error = bitmask & (mask_total != {1'b0, decode_count});
  wire       record_error = decode_error | popcount_error | (decode_runlength & run_overflow);

  // List offsets at the mask bytes
  wire [4:0] byte_offset [0:3];
  assign byte_offset[0] = 5'd0;
  assign byte_offset[1] = {1'b0, decode_offset_1};
  assign byte_offset[2] = decode_offset_2;
  assign byte_offset[3] = decode_offset_3;

  // Lane 0 takes entry 0 whenever it is set
  assign next_enable[0] = ~second_start & (decode_runlength ? decode_count[3:0] != 4'd0 && run_position[0] == 5'd0
                                                            : decode_mask[0]);

  // Index each lane into the list
  genvar lane;
  generate
    for (lane = 1; lane < 32; lane = lane + 1) begin : g_prefix
      localparam BITS = index_width(lane);
      localparam BASE = index_offset(lane);
      localparam BYTE = lane / 8;
      localparam PLACE = lane % 8;
      localparam [4:0] LANE = lane;

      // Add the nonzeros below the lane in its byte to the byte's offset
      localparam BELOW_BITS = index_width(PLACE);
      localparam BELOW_BASE = 17 * BYTE + below_base(PLACE);
      wire [BITS-1:0] nonzeros_before;
      if (PLACE == 0) begin : g_byte_start
        assign nonzeros_before = byte_offset[BYTE][BITS-1:0];
      end else if (BYTE == 0) begin : g_first_byte
        assign nonzeros_before = decode_byte_below[BELOW_BASE +: BELOW_BITS];
      end else begin : g_later_byte
        assign nonzeros_before = byte_offset[BYTE][BITS-1:0]
                               + {{(BITS - BELOW_BITS){1'b0}}, decode_byte_below[BELOW_BASE +: BELOW_BITS]};
      end

      // Find the run-length pair that lands on the lane
      reg [BITS-1:0] run_index;
      reg            run_enable;
      integer run;
      always @* begin
        run_index = {BITS{1'b0}};
        run_enable = 1'b0;
        for (run = 0; run < 15 && run <= lane; run = run + 1)
          if (run < decode_count[3:0] && run_position[run] == LANE) begin
            run_enable = 1'b1;
            run_index = run_index | run[BITS-1:0];
          end
      end

      wire [BITS-1:0] first_index = decode_runlength ? run_index
                                  : decode_raw ? LANE[BITS-1:0]
                                  : nonzeros_before;
      wire            first_enable = decode_runlength ? run_enable : decode_mask[lane];

      // Rebase the second pass on entry EXTRACT_WIDTH
      if (lane >= WIDTH) begin : g_second
        wire [4:0] held_index = prefix_index[BASE +: 5];
        wire       second_enable = prefix_enable[lane] & (held_index >= SECOND_BASE);
        assign next_index[BASE +: BITS] = second_start ? held_index - SECOND_BASE : first_index;
        assign next_enable[lane] = second_start ? second_enable : first_enable;
      end else begin : g_first
        assign next_index[BASE +: BITS] = first_index;
        assign next_enable[lane] = ~second_start & first_enable;
      end
    end
  endgenerate

  // Present the list entries of the pass
  genvar slot;
  generate
    for (slot = 0; slot < WIDTH; slot = slot + 1) begin : g_slot
      if (slot < 32 - WIDTH) begin : g_both
        assign next_slot[8 * slot +: 8] = second_start ? decode_list[8 * (WIDTH + slot) +: 8]
                                                       : decode_list[8 * slot +: 8];
      end else begin : g_first
        assign next_slot[8 * slot +: 8] = decode_list[8 * slot +: 8];
      end
    end
  endgenerate

  // The front leaves the cycle behind a two-cycle record empty
  // The check waits for a first reset, because state from power-up is arbitrary.
`ifndef SYNTHESIS
  reg reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && second_start)
      assert (!decode_valid);
  end
`endif

  // Prefix sum registers
  wire prefix_clk;
  wbd_clock_gate u_prefix_clock_gate (
    .clk        (clk),
    .enable     (prefix_load),
    .test_enable(scan_en),
    .gated_clk  (prefix_clk)
  );

  always @(posedge prefix_clk) begin
    prefix_index <= next_index;
    prefix_enable <= next_enable;
    prefix_slot <= next_slot;
    prefix_last <= decode_last;
    prefix_error <= record_error;
    prefix_set <= decode_set;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      second_start <= 1'b0;
      prefix_valid <= 1'b0;
      prefix_second <= 1'b0;
    end else begin
      second_start <= decode_valid & decode_double;
      prefix_valid <= prefix_load;
      prefix_second <= second_start;
    end
  end

  // Place the list entries into the lanes
  // A second pass keeps the lanes that the first pass filled.
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      localparam TOP = (lane < WIDTH) ? lane : WIDTH - 1;
      reg [7:0] placed;
      if (lane == 0) begin : g_first_lane
        always @* placed = {8{prefix_enable[0]}} & prefix_slot[7:0];
      end else begin : g_other_lane
        localparam BITS = index_width(lane);
        localparam BASE = index_offset(lane);
        integer entry;
        always @* begin
          placed = 8'd0;
          for (entry = 0; entry <= TOP; entry = entry + 1)
            placed = placed | ({8{prefix_enable[lane] && prefix_index[BASE +: BITS] == entry[BITS-1:0]}}
                               & prefix_slot[8 * entry +: 8]);
        end
      end
      wire keep = prefix_second & ~prefix_enable[lane];
      assign next_vector[8 * lane +: 8] = placed | ({8{keep}} & expand_vector[8 * lane +: 8]);
    end
  endgenerate

  // Expansion registers
  wire expand_clk;
  wbd_clock_gate u_expand_clock_gate (
    .clk        (clk),
    .enable     (prefix_valid),
    .test_enable(scan_en),
    .gated_clk  (expand_clk)
  );

  always @(posedge expand_clk) begin
    expand_vector <= next_vector;
    expand_last <= prefix_last;
    expand_error <= prefix_error;
    expand_set <= prefix_set;
  end

  always @(posedge clk) begin
    if (!rst_n)
      expand_valid <= 1'b0;
    else
      expand_valid <= prefix_valid & ~second_start;
  end

endmodule
