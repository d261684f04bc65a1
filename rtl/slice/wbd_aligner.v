// Record aligner
module wbd_aligner #(
  parameter EXTRACT_WIDTH = 24
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              tile_load,
  input              tile_load_set,
  input      [9:0]   tile_words,
  input      [15:0]  tile_vectors,
  output     [1:0]   slot_busy,

  output             word_take,
  output             word_skip,
  output     [9:0]   skip_words,
  input              word_waiting,
  input              word_issue,
  input              word_read,
  input              word_valid,
  input      [255:0] word_data,

  output reg         rec_valid,
  output reg [263:0] rec_bytes,
  output reg         rec_double,
  output reg         rec_last,
  output reg         rec_error,
  output reg         rec_set
);

  // Tile parameters by slot, one slot a mask set
  reg  [9:0]  words_0;
  reg  [9:0]  words_1;
  reg  [15:0] vectors_0;
  reg  [15:0] vectors_1;
  reg  [1:0]  in_pending;
  reg  [1:0]  window_pending;

  always @(posedge clk) begin
    if (tile_load && !tile_load_set) begin
      words_0   <= tile_words;
      vectors_0 <= tile_vectors;
    end
    if (tile_load && tile_load_set) begin
      words_1   <= tile_words;
      vectors_1 <= tile_vectors;
    end
  end

  // Input side: tag every word that leaves the FIFO stage
  // A skip (below) drops the rest of the input side's tile in the FIFO, and the word issued in the same cycle is
  // the next tile's first.
  reg        in_set;
  reg        in_active;
  reg  [9:0] in_left;
  reg        issue_last_held;
  wire       trim;
  wire       skip;
  wire       skip_drop;

  wire       set_now     = in_set ^ skip;
  wire       active_now  = in_active && !skip;
  wire [9:0] start_words = set_now ? words_1 : words_0;
  wire       in_known    = active_now | in_pending[set_now];
  wire       issue_last  = active_now ? (in_left == 10'd1) : (start_words == 10'd1);
  wire       word_last   = word_read ? issue_last_held : issue_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_set    <= 1'b0;
      in_active <= 1'b0;
    end else if (word_issue) begin
      in_set    <= set_now ^ issue_last;
      in_active <= !issue_last;
    end else if (skip) begin
      in_set    <= set_now;
      in_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (word_issue) begin
      in_left         <= (active_now ? in_left : start_words) - 10'd1;
      issue_last_held <= issue_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_pending <= 2'b00;
    end else begin
      if (word_issue && !active_now)
        in_pending[set_now] <= 1'b0;
      if (tile_load)
        in_pending[tile_load_set] <= 1'b1;
    end
  end

  // Free a slot once both sides have started its tile
  assign slot_busy = in_pending | window_pending;

  // Ring of four words: the window and two words read ahead
  reg  [1:0]   head_word;
  reg  [4:0]   head_byte;
  reg  [2:0]   word_count;
  reg  [255:0] slot_0;
  reg  [255:0] slot_1;
  reg  [255:0] slot_2;
  reg  [255:0] slot_3;
  reg          last_0;
  reg          last_1;
  reg          last_2;
  reg          last_3;

  wire [1:0] fill_slot = head_word + word_count[1:0];
  wire [3:0] slot_load = {4{word_valid}} & (4'b0001 << fill_slot);
  wire [3:0] slot_clk;

  wire [2:0] count_read = word_count + {2'b00, word_read};

  // A trim keeps at most three words, or four whose head record leaves in the same cycle, and a skip while dropping
  // keeps none, so the word issued with either has a slot in the next cycle
  assign word_take = in_known && (trim || skip_drop || (count_read <= 3'd3));

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wbd_clock_gate u_gate (
        .clk        (clk),
        .enable     (slot_load[slot]),
        .test_enable(scan_en),
        .gated_clk  (slot_clk[slot])
      );
    end
  endgenerate

  always @(posedge slot_clk[0]) begin
    slot_0 <= word_data;
  end

  always @(posedge slot_clk[1]) begin
    slot_1 <= word_data;
  end

  always @(posedge slot_clk[2]) begin
    slot_2 <= word_data;
  end

  always @(posedge slot_clk[3]) begin
    slot_3 <= word_data;
  end

  // Mark each slot's word as its tile's last, as tagged or where a trim ends the tile
  wire [3:0] trim_mark;

  always @(posedge clk) begin
    last_0 <= (slot_load[0] ? word_last : last_0) | trim_mark[0];
    last_1 <= (slot_load[1] ? word_last : last_1) | trim_mark[1];
    last_2 <= (slot_load[2] ? word_last : last_2) | trim_mark[2];
    last_3 <= (slot_load[3] ? word_last : last_3) | trim_mark[3];
  end

  wire [1023:0] ring    = {slot_3, slot_2, slot_1, slot_0};
  wire [6:0]    pointer = {head_word, head_byte};

  wire       first_valid  = (word_count != 3'd0);
  wire       second_valid = (word_count >= 3'd2);
  wire [3:0] slot_last   = {last_3, last_2, last_1, last_0};
  wire       first_last  = slot_last[head_word];
  wire       second_last = slot_last[head_word + 2'd1];

  // Shift the record out of the ring
  wire [767:0] shift_64 = pointer[6] ? {ring[255:0], ring[1023:512]} : ring[767:0];
  wire [511:0] shift_32 = pointer[5] ? shift_64[767:256] : shift_64[511:0];
  wire [383:0] shift_16 = pointer[4] ? shift_32[511:128] : shift_32[383:0];
  wire [319:0] shift_8  = pointer[3] ? shift_16[383:64] : shift_16[319:0];
  wire [287:0] shift_4  = pointer[2] ? shift_8[319:32] : shift_8[287:0];
  wire [271:0] shift_2  = pointer[1] ? shift_4[287:16] : shift_4[271:0];
  wire [263:0] shift_1  = pointer[0] ? shift_2[271:8] : shift_2[263:0];

  // Take the header from the first byte of the record
  wire [7:0] header       = shift_1[7:0];
  wire [1:0] header_type  = header[7:6];
  wire [5:0] header_count = header[5:0];

  // Add the record length to the byte pointer
  wire [4:0] length_low = header_type[1] ? 5'd1
                        : header_type[0] ? {header_count[3:0], 1'b1}
                        : header_count[4:0] + 5'd5;

  wire [4:0] record_end = head_byte + length_low;

  // Decide the window advance from bounds on the count
  // The bounds come from the registered pointer, so no carry of the add above reaches a decision.
  // For a pointer of 28 and more the cross bound wraps to 59 minus the pointer, which is the
  // bound for a bitmask record that ends in the next word but one.
  wire [4:0] bitmask_second_bound = 5'd28 - head_byte;
  wire [4:0] bitmask_cross_bound  = 5'd27 - head_byte;
  wire [4:0] runs_second_bound    = 5'd16 - {1'b0, head_byte[4:1]};
  wire [4:0] runs_cross_bound     = 5'd16 - {1'b0, head_byte[4:1]} - {4'd0, head_byte[0]};

  wire late_byte      = (head_byte >= 5'd28);
  wire bitmask_second = late_byte || (header_count[4:0] >= bitmask_second_bound);
  wire bitmask_cross  = late_byte || (header_count[4:0] >= bitmask_cross_bound);
  wire bitmask_two    = late_byte && (header_count[4:0] >= bitmask_cross_bound);
  wire runs_second    = ({1'b0, header_count[3:0]} >= runs_second_bound);
  wire runs_cross     = ({1'b0, header_count[3:0]} >= runs_cross_bound);

  wire needs_second = header_type[1] || (header_type[0] ? runs_second : bitmask_second);
  wire crosses      = header_type[1] || (header_type[0] ? runs_cross : bitmask_cross);
  wire two_words    = header_type[1] ? (head_byte == 5'd31) : (!header_type[0] && bitmask_two);

  // Hold while the record needs a second word of its tile that has not arrived
  wire wait_second = needs_second && !second_valid && !first_last;

  // A record never advances two words past its tile's last word
  wire [1:0] advance = !crosses ? 2'd0
                     : (two_words && !first_last) ? 2'd2
                     : 2'd1;

  // Check the header beside the loop
  reg count_wrong;
  always @(*) begin
    case (header_type)
      2'd0:    count_wrong = (header_count > 6'd28);
      2'd1:    count_wrong = (header_count > 6'd15);
      2'd2:    count_wrong = (header_count != 6'd32);
      default: count_wrong = 1'b1;
    endcase
  end

  wire record_error  = count_wrong || (needs_second && first_last);
  wire record_double = (header_type == 2'd2) || ((header_type == 2'd0) && (header_count > EXTRACT_WIDTH));

  // Tile state of the window
  reg        bubble;
  reg        error_end;
  reg        tile_gone;
  reg        dropping;
  reg        window_active;
  reg        window_set;
  reg [15:0] vectors_left;

  wire last_vector = (vectors_left == 16'd1);
  wire ready       = window_active && first_valid && !bubble && !error_end && !tile_gone && !dropping;
  wire issue       = ready && !wait_second;
  wire gone_report = tile_gone && !bubble && !error_end;
  wire jump        = dropping || (error_end && !tile_gone);
  wire restart     = gone_report || (error_end && tile_gone);
  wire record_last = issue && (last_vector || record_error);
  wire tile_done   = (issue && last_vector) || gone_report || error_end;

  // Trim the tile at its end
  // No record is longer than 33 bytes, so with k vectors left and the head at byte b the tile's records end by
  // byte b + 33k - 1 from the head word: in the word after the head for k = 1, and for k = 2 in the one after
  // that, or in the fourth word of the ring when b is 31. Once the ring holds those words, it keeps them and drops
  // the tile's later words, and the next tile's first word is issued in the same cycle. Only registers decide a
  // trim. With four words kept, the record at the head must leave in the same cycle: at byte 31 it advances the
  // head by a word at least, and it leaves for certain when the window is ready and holds a second word.
  // - A skip: the input side is still on the window's tile, so no word of the ring ends a tile. The FIFO drops the
  //   tile's unissued words, those it stores at once and the rest as they arrive.
  // - The ring's newest word is the last of the window's tile and lies no later than the words kept, and no word
  //   of the next tile has been issued or can pass the FIFO's macros in this cycle.
  // A tile that ends with words still to drop (dropping) skips its unissued words the same way, and the ring drops
  // every word that it holds or receives in that cycle.
  wire       late_head  = (head_byte == 5'd31);
  wire [1:0] trim_bound = (vectors_left != 16'd2) ? 2'd1 : late_head ? 2'd3 : 2'd2;
  wire       trim_near  = (vectors_left == 16'd1) || ((vectors_left == 16'd2) && (!late_head || (ready && second_valid)));
  wire [3:0] held_last  = {(word_count >= 3'd4) && slot_last[head_word + 2'd3],
                           (word_count >= 3'd3) && slot_last[head_word + 2'd2],
                           second_valid && second_last,
                           first_valid && first_last};
  wire [3:0] read_last  = held_last | ({3'b000, word_read && issue_last_held} << word_count[1:0]);
  wire [2:0] newest     = count_read - 3'd1;
  wire       trim_state = window_active && !dropping && !error_end && !tile_gone && trim_near
                       && (count_read > {1'b0, trim_bound});
  wire       tile_open  = in_active && (read_last == 4'b0000);
  wire       skip_trim  = trim_state && tile_open && (in_set == window_set);
  assign skip_drop = dropping && tile_open;

  assign skip = skip_trim || skip_drop;
  assign trim = skip_trim || (trim_state && (read_last == (4'b0001 << newest[1:0])) && !word_waiting);

  assign word_skip  = skip;
  assign skip_words = in_left;
  assign trim_mark  = trim ? (4'b0001 << (head_word + trim_bound)) : 4'b0000;

  // Skip to the word after the tile's last word, all held words if none of them is the last
  wire [2:0] count_in   = word_count + {2'b00, word_valid};
  wire [2:0] count_kept = trim ? ({1'b0, trim_bound} + 3'd1) : count_in;
  wire [2:0] jump_held  = (trim || skip_drop) ? count_kept : word_count;
  wire [3:0] jump_valid = {jump_held >= 3'd4, jump_held >= 3'd3, jump_held >= 3'd2, jump_held >= 3'd1};
  wire [3:0] end_mark   = held_last | (trim ? (4'b0001 << trim_bound) : 4'b0000);
  wire [3:0] end_seen   = end_mark & jump_valid;

  wire [2:0] jump_advance = end_seen[0] ? 3'd1
                          : end_seen[1] ? 3'd2
                          : end_seen[2] ? 3'd3
                          : end_seen[3] ? 3'd4
                          : jump_held;
  wire       jump_drop    = (end_seen == 4'b0000);

  wire passes_last = ((advance != 2'd0) && first_last) || ((advance == 2'd2) && second_last);

  wire [2:0] step = issue ? (last_vector ? jump_advance : {1'b0, advance})
                  : jump ? jump_advance
                  : 3'd0;

  // Advance the pointer
  reg  [1:0] head_word_next;
  reg  [2:0] word_count_next;

  wire [2:0] count_less_1 = count_kept - 3'd1;
  wire [2:0] count_less_2 = count_kept - 3'd2;
  wire [2:0] count_less_3 = count_kept - 3'd3;
  wire [2:0] count_less_4 = count_kept - 3'd4;

  always @(*) begin
    case (step)
      3'd1: begin
        head_word_next  = head_word + 2'd1;
        word_count_next = count_less_1;
      end
      3'd2: begin
        head_word_next  = head_word + 2'd2;
        word_count_next = count_less_2;
      end
      3'd3: begin
        head_word_next  = head_word + 2'd3;
        word_count_next = count_less_3;
      end
      3'd4: begin
        head_word_next  = head_word;
        word_count_next = count_less_4;
      end
      default: begin
        head_word_next  = head_word;
        word_count_next = count_kept;
      end
    endcase
  end

  wire [4:0] head_byte_next = (issue && !last_vector) ? record_end
                            : (issue || jump || restart) ? 5'd0
                            : head_byte;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_word  <= 2'd0;
      head_byte  <= 5'd0;
      word_count <= 3'd0;
    end else begin
      head_word  <= head_word_next;
      head_byte  <= head_byte_next;
      word_count <= word_count_next;
    end
  end

  // Track the end of the tile
  always @(posedge clk) begin
    if (!rst_n) begin
      bubble    <= 1'b0;
      error_end <= 1'b0;
      tile_gone <= 1'b0;
      dropping  <= 1'b0;
    end else begin
      bubble    <= issue && record_double && !record_error;
      error_end <= issue && record_error && !last_vector;
      if (issue && !last_vector && passes_last)
        tile_gone <= 1'b1;
      else if (restart)
        tile_gone <= 1'b0;
      if (jump || (issue && last_vector))
        dropping <= jump_drop && !skip_drop;
    end
  end

  // Start the next tile as soon as its masks are in its set
  wire        other_set     = !window_set;
  wire [15:0] other_vectors = window_set ? vectors_0 : vectors_1;
  wire [15:0] own_vectors   = window_set ? vectors_1 : vectors_0;
  wire        start_waiting = !window_active && window_pending[window_set];

  always @(posedge clk) begin
    if (!rst_n) begin
      window_set     <= 1'b0;
      window_active  <= 1'b0;
      window_pending <= 2'b00;
    end else begin
      if (tile_done) begin
        window_set    <= other_set;
        window_active <= window_pending[other_set];
        window_pending[other_set] <= 1'b0;
      end else if (start_waiting) begin
        window_active <= 1'b1;
        window_pending[window_set] <= 1'b0;
      end
      if (tile_load)
        window_pending[tile_load_set] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (tile_done)
      vectors_left <= other_vectors;
    else if (start_waiting)
      vectors_left <= own_vectors;
    else if (issue)
      vectors_left <= vectors_left - 16'd1;
  end

  // Register the record bytes
  wire record_clk;

  wbd_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (ready),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always @(posedge record_clk) begin
    rec_bytes <= shift_1;
  end

  // Register the record controls
  always @(posedge clk) begin
    if (!rst_n) begin
      rec_valid  <= 1'b0;
      rec_double <= 1'b0;
      rec_last   <= 1'b0;
      rec_error  <= 1'b0;
      rec_set    <= 1'b0;
    end else begin
      rec_valid  <= issue || gone_report;
      rec_double <= issue && record_double && !record_error;
      rec_last   <= record_last || gone_report;
      rec_error  <= gone_report || (issue && record_error);
      rec_set    <= window_set;
    end
  end

endmodule
