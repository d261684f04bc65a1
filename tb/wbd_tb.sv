`timescale 1ns/1ps
// Como-WBD top-level testbench
module wbd_tb;
  int test_index;
  bit started;
  import wbd_tb_pkg::*;

  // Run options
  real period_ns;
  string test_name;
  int unsigned seed;
  longint cycle_limit;

  // Clock
  logic clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design ports
  logic         rst_n;
  logic         fill_valid;
  logic [15:0]  fill_header;
  logic [255:0] fill_data;
  wire          fill_ready;
  logic         desc_valid;
  logic [63:0]  desc_data;
  wire          desc_ready;
  wire          stat_valid;
  wire  [63:0]  stat_data;
  logic         stat_ready;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire  [255:0] leaf_data [LEAF_PORTS];
  wire  [31:0]  leaf_lane_valid [LEAF_PORTS];
  wire          leaf_strobe [LEAF_PORTS];

  wbd dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_valid        (fill_valid),
    .fill_header       (fill_header),
    .fill_data         (fill_data),
    .fill_ready        (fill_ready),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .stat_valid        (stat_valid),
    .stat_data         (stat_data),
    .stat_ready        (stat_ready),
    .leaf0_data        (leaf_data[0]),
    .leaf0_lane_valid  (leaf_lane_valid[0]),
    .leaf0_strobe      (leaf_strobe[0]),
    .leaf1_data        (leaf_data[1]),
    .leaf1_lane_valid  (leaf_lane_valid[1]),
    .leaf1_strobe      (leaf_strobe[1]),
    .leaf2_data        (leaf_data[2]),
    .leaf2_lane_valid  (leaf_lane_valid[2]),
    .leaf2_strobe      (leaf_strobe[2]),
    .leaf3_data        (leaf_data[3]),
    .leaf3_lane_valid  (leaf_lane_valid[3]),
    .leaf3_strobe      (leaf_strobe[3]),
    .leaf4_data        (leaf_data[4]),
    .leaf4_lane_valid  (leaf_lane_valid[4]),
    .leaf4_strobe      (leaf_strobe[4]),
    .leaf5_data        (leaf_data[5]),
    .leaf5_lane_valid  (leaf_lane_valid[5]),
    .leaf5_strobe      (leaf_strobe[5]),
    .leaf6_data        (leaf_data[6]),
    .leaf6_lane_valid  (leaf_lane_valid[6]),
    .leaf6_strobe      (leaf_strobe[6]),
    .leaf7_data        (leaf_data[7]),
    .leaf7_lane_valid  (leaf_lane_valid[7]),
    .leaf7_strobe      (leaf_strobe[7]),
    .leaf8_data        (leaf_data[8]),
    .leaf8_lane_valid  (leaf_lane_valid[8]),
    .leaf8_strobe      (leaf_strobe[8]),
    .leaf9_data        (leaf_data[9]),
    .leaf9_lane_valid  (leaf_lane_valid[9]),
    .leaf9_strobe      (leaf_strobe[9]),
    .leaf10_data       (leaf_data[10]),
    .leaf10_lane_valid (leaf_lane_valid[10]),
    .leaf10_strobe     (leaf_strobe[10]),
    .leaf11_data       (leaf_data[11]),
    .leaf11_lane_valid (leaf_lane_valid[11]),
    .leaf11_strobe     (leaf_strobe[11]),
    .leaf12_data       (leaf_data[12]),
    .leaf12_lane_valid (leaf_lane_valid[12]),
    .leaf12_strobe     (leaf_strobe[12]),
    .leaf13_data       (leaf_data[13]),
    .leaf13_lane_valid (leaf_lane_valid[13]),
    .leaf13_strobe     (leaf_strobe[13]),
    .leaf14_data       (leaf_data[14]),
    .leaf14_lane_valid (leaf_lane_valid[14]),
    .leaf14_strobe     (leaf_strobe[14]),
    .leaf15_data       (leaf_data[15]),
    .leaf15_lane_valid (leaf_lane_valid[15]),
    .leaf15_strobe     (leaf_strobe[15]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Bench state
  longint cycle;
  int errors;
  bit checking;
  bit initial_reset;
  int low_edges;
  int high_edges;
  int extract_width;
  longint unsigned random_state;
  longint last_progress;
  longint checkpoint_cycle;

  // Host side of the ports
  typedef struct packed {
    logic [7:0]   note;
    logic [15:0]  header;
    logic [255:0] data;
  } fill_beat_t;

  fill_beat_t  fill_queue [$];
  logic [63:0] desc_queue [$];
  bit          fill_offered;
  bit          desc_offered;
  int          fill_gap_percent;
  int          desc_gap_percent;
  int          withdraw_percent;
  int          stat_stall_percent;
  bit          stat_hold_low;
  bit          idle_garbage;
  longint      fill_captures;
  longint      desc_captures;
  longint      last_fill_capture;
  longint      last_desc_capture;
  longint      desc_blocked_cycles;
  longint      fill_blocked_cycles;

  // Order model of the top level
  fill_beat_t   model_fill [$];
  logic [63:0]  model_desc [$];
  int           model_desc_id [$];
  bit           half_epoch [2];
  bit           half_published [2];
  logic [255:0] store_word [STORE_WORDS];
  bit           store_known [STORE_WORDS];
  longint       store_written [STORE_WORDS];
  logic [255:0] table_entry [SLICES][MASK_LAYERS];
  bit           table_known [SLICES][MASK_LAYERS];
  longint       table_written [SLICES][MASK_LAYERS];
  logic [31:0]  scratch;
  logic [31:0]  done_count;
  logic [31:0]  error_count;

  // Expected results
  typedef struct packed {
    logic [31:0]  id;
    logic [127:0] masks;
    logic [255:0] lanes;
  } expected_vector_t;

  expected_vector_t expected_vectors [SLICES][$];
  logic [63:0]  expected_completion [$];
  int           expected_completion_id [$];
  logic [63:0]  expected_fill_record [$];
  int           expected_fill_check [$];
  int           desc_total;
  logic [63:0]  desc_value [int];
  longint       desc_capture_cycle [int];
  int           vectors_left [int];
  int           vectors_total [int];
  longint       first_strobe [int];
  longint       last_strobe [int];
  longint       slice_vectors [SLICES];
  longint       completions_seen;
  longint       fill_records_seen;
  longint       captured_since_reset;
  longint       completed_since_reset;
  bit           stat_waiting;
  logic [63:0]  stat_waiting_data;
  bit           strobe_logging;
  longint       strobe_log [SLICES][$];

  // Golden streams
  logic [271:0] golden_fill [0:4095];
  logic [63:0]  golden_desc [0:1023];
  logic [295:0] golden_leaf [0:16383];
  logic [63:0]  golden_status [0:1023];
  bit           golden_active;
  logic [287:0] golden_port [LEAF_PORTS][$];
  logic [63:0]  golden_completion [$];
  logic [63:0]  golden_fill_record [$];

  // Random numbers
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Reporting
  task automatic finish_run();
    if (errors == 0) begin
      $display("[%0d] %s: finished, %0d completions, %0d fill-side records, vectors per slice %0d %0d %0d %0d",
               cycle, test_name, completions_seen, fill_records_seen,
               slice_vectors[0], slice_vectors[1], slice_vectors[2], slice_vectors[3]);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
  endfunction

  function automatic string describe_desc(int id);
    logic [63:0] value;
    value = desc_value[id];
    return $sformatf("descriptor %0d (tag %0d start %0d length %0d vectors %0d layer %0d slices %b epoch %0d)",
                     id, value[63:56], value[9:0], value[19:10], value[35:20], value[41:36], value[49:46],
                     value[44]);
  endfunction

  // Tile decode, as the specification's Records section gives it
  byte unsigned tile_bytes [$];
  logic [255:0] decoded [$];
  int           decoded_cycles [$];
  bit           decode_failed;
  string        decode_reason;

  function automatic void decode_tile(int start, int length, int vectors);
    int offset;
    int kind;
    int count;
    int size;
    int position;
    int run_sum;
    logic [7:0] header;
    logic [31:0] mask;
    logic [255:0] lanes;
    tile_bytes.delete();
    decoded.delete();
    decoded_cycles.delete();
    decode_failed = 1'b0;
    decode_reason = "";
    for (int word = 0; word < length; word++) begin
      if (!store_known[start + word])
        fail($sformatf("bench: tile at %0d reads word %0d, which was not written since reset", start,
                       start + word));
      for (int byte_index = 0; byte_index < 32; byte_index++)
        tile_bytes.push_back(store_word[start + word][8*byte_index +: 8]);
    end
    offset = 0;
    for (int vector = 0; vector < vectors; vector++) begin
      if (offset >= tile_bytes.size()) begin
        decode_failed = 1'b1;
        decode_reason = "record past the tile";
        return;
      end
      header = tile_bytes[offset];
      kind = int'(header[7:6]);
      count = int'(header[5:0]);
      if (kind == 3)
        decode_reason = "reserved type";
      else if (kind == BITMASK && count > 28)
        decode_reason = "bitmask count above 28";
      else if (kind == RUN_LENGTH && count > 15)
        decode_reason = "run-length count above 15";
      else if (kind == RAW && count != 32)
        decode_reason = "raw count other than 32";
      if (decode_reason != "") begin
        decode_failed = 1'b1;
        return;
      end
      size = kind == BITMASK ? 5 + count : kind == RUN_LENGTH ? 1 + 2 * count : 33;
      if (offset + size > tile_bytes.size()) begin
        decode_failed = 1'b1;
        decode_reason = "record past the tile";
        return;
      end
      lanes = '0;
      if (kind == BITMASK) begin
        mask = {tile_bytes[offset + 4], tile_bytes[offset + 3], tile_bytes[offset + 2], tile_bytes[offset + 1]};
        if (popcount32(mask) != count) begin
          decode_failed = 1'b1;
          decode_reason = "bitmask count differs from its mask";
          return;
        end
        position = 0;
        for (int lane = 0; lane < 32; lane++) begin
          if (mask[lane]) begin
            lanes[8*lane +: 8] = tile_bytes[offset + 5 + position];
            position++;
          end
        end
      end else if (kind == RUN_LENGTH) begin
        run_sum = 0;
        for (int pair = 0; pair < count; pair++)
          run_sum += int'(tile_bytes[offset + 1 + 2 * pair]) + 1;
        if (run_sum > 32) begin
          decode_failed = 1'b1;
          decode_reason = "run-length pairs past lane 31";
          return;
        end
        position = 0;
        for (int pair = 0; pair < count; pair++) begin
          position += int'(tile_bytes[offset + 1 + 2 * pair]);
          lanes[8*position +: 8] = tile_bytes[offset + 2 + 2 * pair];
          position++;
        end
      end else begin
        for (int lane = 0; lane < 32; lane++)
          lanes[8*lane +: 8] = tile_bytes[offset + 1 + lane];
      end
      decoded.push_back(lanes);
      decoded_cycles.push_back((kind == RAW || (kind == BITMASK && count > extract_width)) ? 2 : 1);
      offset += size;
    end
  endfunction

  // Record encoding for the tiles that tests build
  byte unsigned build_bytes [$];
  logic [255:0] build_words [$];
  int           build_records;
  int           build_cycles;

  function automatic int lane_count(logic [255:0] lanes);
    return popcount32(nonzero_mask(lanes));
  endfunction

  function automatic void encode_vector(logic [255:0] lanes, int kind);
    int count;
    int previous;
    logic [31:0] mask;
    mask = nonzero_mask(lanes);
    count = popcount32(mask);
    if (kind == SHORTEST)
      kind = count <= 3 ? RUN_LENGTH : count <= 28 ? BITMASK : RAW;
    if (kind == BITMASK) begin
      build_bytes.push_back(8'(count));
      for (int index = 0; index < 4; index++)
        build_bytes.push_back(mask[8*index +: 8]);
      for (int lane = 0; lane < 32; lane++)
        if (mask[lane])
          build_bytes.push_back(lanes[8*lane +: 8]);
    end else if (kind == RUN_LENGTH) begin
      build_bytes.push_back(8'(8'h40 | count));
      previous = 0;
      for (int lane = 0; lane < 32; lane++) begin
        if (mask[lane]) begin
          build_bytes.push_back(8'(lane - previous));
          build_bytes.push_back(lanes[8*lane +: 8]);
          previous = lane + 1;
        end
      end
    end else begin
      build_bytes.push_back(8'hA0);
      for (int lane = 0; lane < 32; lane++)
        build_bytes.push_back(lanes[8*lane +: 8]);
    end
    build_records++;
    build_cycles += (kind == RAW || (kind == BITMASK && count > extract_width)) ? 2 : 1;
  endfunction

  function automatic void start_tile();
    build_bytes.delete();
    build_words.delete();
    build_records = 0;
    build_cycles = 0;
  endfunction

  function automatic int pack_words(int extra_words);
    int words;
    logic [255:0] word;
    words = (build_bytes.size() + 31) / 32 + extra_words;
    build_words.delete();
    for (int index = 0; index < words; index++) begin
      word = '0;
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (32 * index + byte_index < build_bytes.size())
          word[8*byte_index +: 8] = build_bytes[32 * index + byte_index];
      build_words.push_back(word);
    end
    return words;
  endfunction

  // Append one-cycle records until the tile's byte count is `target` modulo 32
  function automatic void pad_records(int target);
    int missing;
    logic [255:0] lanes;
    missing = (target - build_bytes.size() % 32 + 32) % 32;
    while (missing != 0) begin
      if (missing >= 5 && missing - 5 <= extract_width && missing - 5 >= 4) begin
        lanes = vector_with_count(missing - 5);
        encode_vector(lanes, BITMASK);
      end else if (missing % 2 == 1) begin
        lanes = vector_with_count((missing - 1) / 2 > 15 ? 15 : (missing - 1) / 2);
        encode_vector(lanes, RUN_LENGTH);
      end else begin
        encode_vector('0, RUN_LENGTH);
      end
      missing = (target - build_bytes.size() % 32 + 32) % 32;
    end
  endfunction

  function automatic logic [255:0] random_vector(int density_percent);
    logic [255:0] lanes;
    lanes = '0;
    for (int lane = 0; lane < 32; lane++)
      if (chance(density_percent))
        lanes[8*lane +: 8] = 8'(random_range(1, 255));
    return lanes;
  endfunction

  function automatic logic [255:0] vector_with_count(int count);
    int order [32];
    int pick;
    int swap;
    logic [255:0] lanes;
    for (int lane = 0; lane < 32; lane++)
      order[lane] = lane;
    for (int index = 0; index < count; index++) begin
      pick = random_range(index, 31);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
    lanes = '0;
    for (int index = 0; index < count; index++)
      lanes[8*order[index] +: 8] = 8'(random_range(1, 255));
    return lanes;
  endfunction

  // Host commands
  int next_tag;
  bit host_epoch [2];

  typedef struct packed {
    logic [31:0] start;
    logic [31:0] length;
    logic [31:0] vectors;
    logic [31:0] cycles;
    logic        epoch;
  } tile_t;

  function automatic void send_fill(logic [15:0] header, logic [255:0] data, int note);
    fill_beat_t beat;
    beat.note = 8'(note);
    beat.header = header;
    beat.data = data;
    fill_queue.push_back(beat);
  endfunction

  function automatic void send_desc(logic [63:0] value);
    desc_queue.push_back(value);
  endfunction

  function automatic void send_readback(int address, int check);
    send_fill(readback_header(address), {8{random32()}}, check);
  endfunction

  function automatic void send_register_write(int address, logic [31:0] value);
    send_fill(register_write_header(address), {{7{random32()}}, value}, CHECK_EXACT);
  endfunction

  function automatic void send_table(int layer, int slices, logic [255:0] entry);
    send_fill(table_header(layer, slices), entry, CHECK_EXACT);
  endfunction

  // Pack the tile just built for address start; its epoch is the one that the half's next publish gives
  function automatic tile_t prepare_tile(int start, int extra_words);
    tile_t tile;
    tile.length = pack_words(extra_words);
    tile.start = start;
    tile.vectors = build_records;
    tile.cycles = build_cycles;
    tile.epoch = !host_epoch[start / HALF_WORDS];
    return tile;
  endfunction

  // Pack the tile just built with `unused` whole words after its records, which no decoded record reads
  // Half of such tiles carry random bytes there and half carry more records past `vectors`.
  function automatic tile_t prepare_unused_tile(int start, int unused);
    tile_t tile;
    int records;
    int cycles;
    int used_words;
    records = build_records;
    cycles = build_cycles;
    used_words = (build_bytes.size() + 31) / 32;
    if (unused > 0 && chance(50)) begin
      while (build_bytes.size() < 32 * (used_words + unused))
        encode_vector(vector_with_count(random_range(0, 8)), BITMASK);
      tile = prepare_tile(start, 0);
      tile.length = used_words + unused;
      build_words = build_words[0:used_words + unused - 1];
    end else begin
      tile = prepare_tile(start, unused);
      for (int index = used_words; index < used_words + unused; index++)
        build_words[index] = {8{random32()}};
    end
    tile.vectors = records;
    tile.cycles = cycles;
    return tile;
  endfunction

  // Send words first to first + count - 1 of the tile just packed
  function automatic void push_tile_words(tile_t tile, int first, int count, bit publish_last);
    for (int index = first; index < first + count; index++)
      send_fill(weight_header(int'(tile.start) + index, publish_last && index == first + count - 1),
                build_words[index], CHECK_EXACT);
    if (publish_last)
      host_epoch[tile.start / HALF_WORDS] = !host_epoch[tile.start / HALF_WORDS];
  endfunction

  function automatic void push_tile(tile_t tile, bit publish);
    push_tile_words(tile, 0, int'(tile.length), publish);
  endfunction

  function automatic tile_t place_tile(int start, bit publish);
    tile_t tile;
    tile = prepare_tile(start, 0);
    push_tile(tile, publish);
    return tile;
  endfunction

  // Publish a half with one word that no tile reads
  function automatic void publish_half(int address);
    send_fill(weight_header(address, 1'b1), {8{random32()}}, CHECK_EXACT);
    host_epoch[address / HALF_WORDS] = !host_epoch[address / HALF_WORDS];
  endfunction

  function automatic logic [63:0] tile_desc(tile_t tile, int slices, int layer, bit release_flag);
    next_tag = (next_tag + 1) % 256;
    return pack_descriptor(tile.start, tile.length, tile.vectors, layer, random_below(2), tile.epoch, release_flag,
                           slices, 1'b0, next_tag);
  endfunction

  // The id that the next descriptor sent will get when it is captured
  function automatic int next_desc_id();
    return desc_total + desc_queue.size() + 1;
  endfunction

  function automatic logic [63:0] release_only_desc(int half, bit epoch);
    next_tag = (next_tag + 1) % 256;
    return pack_descriptor(half * HALF_WORDS + random_below(512), random_below(1024), random_below(65536),
                           random_below(64), random_below(4), epoch, random_below(2), random_below(16), 1'b1,
                           next_tag);
  endfunction

  function automatic logic [255:0] random_entry();
    logic [255:0] entry;
    for (int index = 0; index < 8; index++)
      entry[32*index +: 32] = random32();
    return entry;
  endfunction

  // Model: registers
  function automatic logic [31:0] register_value(int address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CAPABILITY: return {8'd0, 8'd64, 8'd4, 8'(extract_width)};
      REG_SCRATCH: return scratch;
      REG_HALF_STATE: return {13'd0, !half_published[1], half_published[1], half_epoch[1],
                              13'd0, !half_published[0], half_published[0], half_epoch[0]};
      REG_DONE_COUNT: return done_count;
      REG_ERROR_COUNT: return error_count;
      default: return CREDITS_IDLE;
    endcase
  endfunction

  function automatic void expect_fill_record(logic [63:0] value, int check);
    expected_fill_record.push_back(value);
    expected_fill_check.push_back(check);
  endfunction

  // Model: a fill beat once it reaches the head of the fill port
  function automatic void model_fill_beat(fill_beat_t beat);
    int address;
    int slices;
    case (beat.header[15:14])
      2'd0: begin
        address = int'(beat.header[9:0]);
        store_word[address] = beat.data;
        store_known[address] = 1'b1;
        store_written[address] = cycle;
        if (beat.header[13]) begin
          half_epoch[address / HALF_WORDS] = !half_epoch[address / HALF_WORDS];
          half_published[address / HALF_WORDS] = 1'b1;
        end
      end
      2'd1: begin
        address = int'(beat.header[7:0]);
        if (address == REG_SCRATCH)
          scratch = beat.data[31:0];
        else if (address <= REG_CREDITS)
          expect_fill_record(config_error_record(5, address, 1), CHECK_EXACT);
        else
          expect_fill_record(config_error_record(4, address, 1), CHECK_EXACT);
      end
      2'd2: begin
        address = int'(beat.header[7:0]);
        if (address <= REG_CREDITS)
          expect_fill_record(readback_record(address, register_value(address)), int'(beat.note));
        else
          expect_fill_record(config_error_record(4, address, 2), CHECK_EXACT);
      end
      default: begin
        slices = int'(beat.header[11:8]);
        if (slices == 0)
          expect_fill_record(config_error_record(6, 0, 3), CHECK_EXACT);
        for (int slice = 0; slice < SLICES; slice++) begin
          if (slices[slice]) begin
            table_entry[slice][beat.header[5:0]] = beat.data;
            table_known[slice][beat.header[5:0]] = 1'b1;
            table_written[slice][beat.header[5:0]] = cycle;
          end
        end
      end
    endcase
  endfunction

  function automatic bit model_desc_waits(logic [63:0] value);
    if (field_error(value))
      return 1'b0;
    return !half_published[value[9]] && value[44] != half_epoch[value[9]];
  endfunction

  function automatic void expect_completion(int id, logic [63:0] record);
    expected_completion.push_back(record);
    expected_completion_id.push_back(id);
    if (record[11:8] == 4'd0)
      done_count++;
    else
      error_count++;
  endfunction

  // Model: a descriptor once it is decided
  function automatic void model_decide(logic [63:0] value, int id);
    bit half;
    bit epoch;
    int start;
    int vectors;
    int layer;
    logic [127:0] masks;
    expected_vector_t entry;
    half = value[9];
    epoch = value[44];
    start = int'(value[9:0]);
    vectors = int'(value[35:20]);
    layer = int'(value[41:36]);
    for (int slice = 0; slice < SLICES; slice++) begin
      vectors_left[id * 4 + slice] = 0;
      vectors_total[id * 4 + slice] = 0;
    end
    if (field_error(value)) begin
      expect_completion(id, completion_record(value[63:56], 1, 0, half, epoch, 1'b0));
    end else if (half_published[half] != (epoch == half_epoch[half])) begin
      expect_completion(id, completion_record(value[63:56], 2, 0, half, epoch, 1'b0));
    end else if (value[50]) begin
      half_published[half] = 1'b0;
      expect_completion(id, completion_record(value[63:56], 0, 0, half, epoch, 1'b1));
    end else begin
      decode_tile(start, int'(value[19:10]), vectors);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (value[46 + slice]) begin
          if (!table_known[slice][layer])
            fail($sformatf("bench: %s uses layer %0d of slice %0d, not written since reset", describe_desc(id),
                           layer, slice));
          for (int index = 0; index < decoded.size(); index++) begin
            masks = index == vectors - 1 ? table_entry[slice][layer][255:128] : table_entry[slice][layer][127:0];
            entry.id = id;
            entry.masks = masks;
            entry.lanes = decoded[index];
            expected_vectors[slice].push_back(entry);
          end
          vectors_left[id * 4 + slice] = decoded.size();
          vectors_total[id * 4 + slice] = decoded.size();
        end
      end
      if (value[45])
        half_published[half] = 1'b0;
      if (decode_failed)
        expect_completion(id, completion_record(value[63:56], 3, int'(value[49:46]), half, epoch, value[45]));
      else
        expect_completion(id, completion_record(value[63:56], 0, 0, half, epoch, value[45]));
    end
  endfunction

  // Model: table, register and readback beats first, then descriptors, then weight words
  function automatic void model_advance();
    bit progress;
    progress = 1'b1;
    while (progress) begin
      progress = 1'b0;
      while (model_fill.size() > 0 && model_fill[0].header[15:14] != 2'd0) begin
        model_fill_beat(model_fill.pop_front());
        progress = 1'b1;
      end
      while (model_desc.size() > 0 && !model_desc_waits(model_desc[0])) begin
        model_decide(model_desc.pop_front(), model_desc_id.pop_front());
        progress = 1'b1;
      end
      if (model_fill.size() > 0 && model_fill[0].header[15:14] == 2'd0
          && !half_published[model_fill[0].header[9]]) begin
        model_fill_beat(model_fill.pop_front());
        progress = 1'b1;
      end
    end
  endfunction

  function automatic void clear_status_expectations();
    expected_completion.delete();
    expected_completion_id.delete();
    expected_fill_record.delete();
    expected_fill_check.delete();
  endfunction

  // Model: what a reset clears; words and table entries written since the last idle point are lost
  function automatic void model_reset();
    model_fill.delete();
    model_desc.delete();
    model_desc_id.delete();
    half_epoch[0] = 1'b0;
    half_epoch[1] = 1'b0;
    half_published[0] = 1'b0;
    half_published[1] = 1'b0;
    host_epoch[0] = 1'b0;
    host_epoch[1] = 1'b0;
    scratch = '0;
    done_count = '0;
    error_count = '0;
    captured_since_reset = 0;
    completed_since_reset = 0;
    stat_waiting = 1'b0;
    fill_queue.delete();
    desc_queue.delete();
    for (int address = 0; address < STORE_WORDS; address++)
      if (store_written[address] > checkpoint_cycle)
        store_known[address] = 1'b0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int layer = 0; layer < MASK_LAYERS; layer++)
        if (table_written[slice][layer] > checkpoint_cycle)
          table_known[slice][layer] = 1'b0;
  endfunction

  // Leaf ports of one slice in one cycle
  function automatic void check_slice(int slice, bit allow_vectors);
    logic [3:0] strobes;
    expected_vector_t entry;
    int port;
    logic [31:0] mask;
    for (int index = 0; index < 4; index++)
      strobes[index] = leaf_strobe[4 * slice + index];
    if (strobes != 4'd0 && strobes != 4'hF)
      fail($sformatf("slice %0d: leaf ports %0d to %0d strobe apart (%b)", slice, 4 * slice, 4 * slice + 3,
                     strobes));
    if (strobes == 4'd0) begin
      for (int index = 0; index < 4; index++) begin
        port = 4 * slice + index;
        if (leaf_data[port] != '0 || leaf_lane_valid[port] != '0)
          fail($sformatf("leaf %0d: data %h lane valid %h without strobe", port, leaf_data[port],
                         leaf_lane_valid[port]));
      end
      return;
    end
    last_progress = cycle;
    if (!allow_vectors || expected_vectors[slice].size() == 0) begin
      fail($sformatf("slice %0d: unexpected vector on leaf %0d, data %h", slice, 4 * slice, leaf_data[4 * slice]));
      return;
    end
    entry = expected_vectors[slice].pop_front();
    for (int index = 0; index < 4; index++) begin
      port = 4 * slice + index;
      mask = entry.masks[32*index +: 32];
      if (leaf_lane_valid[port] != mask || leaf_data[port] != (entry.lanes & lane_bytes(mask))) begin
        fail($sformatf("leaf %0d: %s, vector %0d of %0d", port, describe_desc(int'(entry.id)),
                       vectors_total[int'(entry.id) * 4 + slice] - vectors_left[int'(entry.id) * 4 + slice],
                       vectors_total[int'(entry.id) * 4 + slice]));
        $display("    expected lane valid %h data %h", mask, entry.lanes & lane_bytes(mask));
        $display("    seen     lane valid %h data %h", leaf_lane_valid[port], leaf_data[port]);
      end
    end
    if (!first_strobe.exists(int'(entry.id) * 4 + slice))
      first_strobe[int'(entry.id) * 4 + slice] = cycle - 1;
    last_strobe[int'(entry.id) * 4 + slice] = cycle - 1;
    vectors_left[int'(entry.id) * 4 + slice]--;
    slice_vectors[slice]++;
    if (strobe_logging)
      strobe_log[slice].push_back(cycle - 1);
  endfunction

  // Golden comparison of every leaf port
  function automatic void check_golden_ports();
    logic [287:0] expected;
    for (int port = 0; port < LEAF_PORTS; port++) begin
      if (!leaf_strobe[port])
        continue;
      if (golden_port[port].size() == 0) begin
        fail($sformatf("golden: leaf %0d strobes past the end of its stream", port));
        continue;
      end
      expected = golden_port[port].pop_front();
      if ({leaf_lane_valid[port], leaf_data[port]} != expected) begin
        fail($sformatf("golden: leaf %0d differs from the model", port));
        $display("    model lane valid %h data %h", expected[287:256], expected[255:0]);
        $display("    seen  lane valid %h data %h", leaf_lane_valid[port], leaf_data[port]);
      end
    end
  endfunction

  function automatic void check_status();
    logic [63:0] expected;
    int check;
    int id;
    logic [63:0] value;
    if (stat_waiting && (!stat_valid || stat_data != stat_waiting_data))
      fail($sformatf("status record %h withdrawn or changed before it was taken", stat_waiting_data));
    stat_waiting = stat_valid && !stat_ready;
    stat_waiting_data = stat_data;
    if (!(stat_valid && stat_ready))
      return;
    last_progress = cycle;
    if (stat_data[63:60] == 4'd1) begin
      completions_seen++;
      completed_since_reset++;
      if (golden_active) begin
        if (golden_completion.size() == 0 || golden_completion[0] != stat_data)
          fail($sformatf("golden: completion %h, model gives %h", stat_data,
                         golden_completion.size() ? golden_completion[0] : 64'd0));
        if (golden_completion.size() != 0)
          void'(golden_completion.pop_front());
      end
      if (expected_completion.size() == 0) begin
        fail($sformatf("unexpected completion %h", stat_data));
        return;
      end
      expected = expected_completion.pop_front();
      id = expected_completion_id.pop_front();
      if (stat_data != expected)
        fail($sformatf("completion %h, expected %h for %s", stat_data, expected, describe_desc(id)));
      value = desc_value[id];
      for (int slice = 0; slice < SLICES; slice++)
        if (value[46 + slice] && vectors_left[id * 4 + slice] != 0)
          fail($sformatf("completion of %s before slice %0d delivered its last vector (%0d left)",
                         describe_desc(id), slice, vectors_left[id * 4 + slice]));
    end else if (stat_data[63:60] == 4'd2 || stat_data[63:60] == 4'd3) begin
      fill_records_seen++;
      if (golden_active) begin
        if (golden_fill_record.size() == 0 || golden_fill_record[0] != stat_data)
          fail($sformatf("golden: fill-side record %h, model gives %h", stat_data,
                         golden_fill_record.size() ? golden_fill_record[0] : 64'd0));
        if (golden_fill_record.size() != 0)
          void'(golden_fill_record.pop_front());
      end
      if (expected_fill_record.size() == 0) begin
        fail($sformatf("unexpected fill-side record %h", stat_data));
        return;
      end
      expected = expected_fill_record.pop_front();
      check = expected_fill_check.pop_front();
      if (check == CHECK_CAPABILITY) begin
        if (stat_data[63:8] != expected[63:8] || stat_data[7:0] < 8'd16 || stat_data[7:0] > 8'd27)
          fail($sformatf("CAPABILITY readback %h, expected %h with a width of 16 to 27", stat_data, expected));
        extract_width = int'(stat_data[7:0]);
      end else if (check == CHECK_ADDRESS) begin
        if (stat_data[63:32] != expected[63:32])
          fail($sformatf("readback %h, expected register %h", stat_data, expected[39:32]));
      end else if (stat_data != expected) begin
        fail($sformatf("fill-side record %h, expected %h", stat_data, expected));
      end
    end else begin
      fail($sformatf("status record of unknown kind: %h", stat_data));
    end
  endfunction

  // Monitors and drivers, on every rising edge
  always @(posedge clk) begin
    fill_beat_t beat;
    bit fill_taken;
    bit desc_taken;
    cycle++;
    fill_taken = fill_valid && fill_ready;
    desc_taken = desc_valid && desc_ready;

    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == 1) begin
        // A beat taken in the first cycle of reset is lost
        if (checking && !initial_reset) begin
          for (int slice = 0; slice < SLICES; slice++)
            check_slice(slice, 1'b1);
          check_status();
        end
        model_reset();
        if (initial_reset) begin
          clear_status_expectations();
          for (int slice = 0; slice < SLICES; slice++)
            expected_vectors[slice].delete();
        end
      end else begin
        if (fill_ready || desc_ready)
          fail($sformatf("ready during reset (fill %0d, descriptor %0d) in its cycle %0d", fill_ready, desc_ready,
                         low_edges));

        // A record may still be offered in the second cycle of reset, and must then be the one expected
        if (low_edges == 2) begin
          if (!initial_reset)
            check_status();
          clear_status_expectations();
        end else if (stat_valid) begin
          fail($sformatf("status record %h offered in cycle %0d of reset", stat_data, low_edges));
        end
        // The slices' own reset register lets vectors in flight leave in the second and third cycles
        if (!initial_reset && low_edges <= 3) begin
          for (int slice = 0; slice < SLICES; slice++)
            check_slice(slice, 1'b1);
        end else if (low_edges > 3) begin
          for (int slice = 0; slice < SLICES; slice++)
            check_slice(slice, 1'b0);
        end
        if (low_edges == 3) begin
          for (int slice = 0; slice < SLICES; slice++)
            expected_vectors[slice].delete();
        end
      end
      fill_taken = 1'b0;
      desc_taken = 1'b0;
      stat_waiting = 1'b0;
      checking = 1'b1;
    end else begin
      if (low_edges != 0) begin
        high_edges = low_edges < 4 ? 99 : 0;
        if (low_edges < 4)
          fail($sformatf("bench: reset held for %0d cycles, below the minimum of 4", low_edges));
        low_edges = 0;
        initial_reset = 1'b0;
        last_progress = cycle;
      end else if (high_edges < 99) begin
        high_edges++;
      end
      if (high_edges <= 2 && (fill_ready || desc_ready))
        fail($sformatf("ready in cycle %0d after reset (fill %0d, descriptor %0d)", high_edges, fill_ready,
                       desc_ready));
      if (high_edges == 3 && !(fill_ready && desc_ready))
        fail($sformatf("readies not both 1 in the third cycle after reset (fill %0d, descriptor %0d)", fill_ready,
                       desc_ready));
      if (checking) begin
        for (int slice = 0; slice < SLICES; slice++)
          check_slice(slice, 1'b1);
        if (golden_active)
          check_golden_ports();
        check_status();
      end
    end

    // Captures
    if (fill_taken) begin
      beat = fill_queue.pop_front();
      model_fill.push_back(beat);
      fill_captures++;
      last_fill_capture = cycle;
      last_progress = cycle;
    end else if (fill_valid && fill_ready && fill_queue.size() != 0) begin
      void'(fill_queue.pop_front());
    end
    if (desc_taken) begin
      desc_total++;
      desc_value[desc_total] = desc_queue[0];
      desc_capture_cycle[desc_total] = cycle;
      model_desc.push_back(desc_queue.pop_front());
      model_desc_id.push_back(desc_total);
      desc_captures++;
      captured_since_reset++;
      last_desc_capture = cycle;
      last_progress = cycle;
      if (captured_since_reset - completed_since_reset > STATUS_DEPTH)
        fail($sformatf("%0d descriptors captured beyond the %0d completions taken, above the queue's 8",
                       captured_since_reset, completed_since_reset));
    end else if (desc_valid && desc_ready && desc_queue.size() != 0) begin
      void'(desc_queue.pop_front());
    end
    if (desc_valid && !desc_ready)
      desc_blocked_cycles++;
    if (fill_valid && !fill_ready)
      fill_blocked_cycles++;
    model_advance();

    // Next beats
    if (fill_queue.size() != 0 && ((fill_offered && !fill_taken && !chance(withdraw_percent))
                                   || !chance(fill_gap_percent))) begin
      fill_valid <= 1'b1;
      fill_header <= fill_queue[0].header;
      fill_data <= fill_queue[0].data;
      fill_offered = 1'b1;
    end else begin
      fill_valid <= 1'b0;
      fill_header <= idle_garbage ? 16'(random32()) : '0;
      fill_data <= idle_garbage ? {8{random32()}} : '0;
      fill_offered = 1'b0;
    end
    if (desc_queue.size() != 0 && ((desc_offered && !desc_taken && !chance(withdraw_percent))
                                   || !chance(desc_gap_percent))) begin
      desc_valid <= 1'b1;
      desc_data <= desc_queue[0];
      desc_offered = 1'b1;
    end else begin
      desc_valid <= 1'b0;
      desc_data <= idle_garbage ? {random32(), random32()} : '0;
      desc_offered = 1'b0;
    end
    stat_ready <= !stat_hold_low && !chance(stat_stall_percent);

    if (errors >= 20)
      finish_run();
  end

  // Watchdogs: a run limit, and a limit on cycles without any transfer while work is pending
  function automatic bit work_pending();
    bit pending;
    pending = fill_queue.size() != 0 || desc_queue.size() != 0 || model_fill.size() != 0
              || model_desc.size() != 0 || expected_completion.size() != 0 || expected_fill_record.size() != 0;
    for (int slice = 0; slice < SLICES; slice++)
      pending |= expected_vectors[slice].size() != 0;
    return pending;
  endfunction

  function automatic void print_state();
    $display("    host queues: fill %0d descriptor %0d; model: fill %0d descriptor %0d", fill_queue.size(),
             desc_queue.size(), model_fill.size(), model_desc.size());
    $display("    expected: completions %0d fill-side records %0d vectors %0d %0d %0d %0d",
             expected_completion.size(), expected_fill_record.size(), expected_vectors[0].size(),
             expected_vectors[1].size(), expected_vectors[2].size(), expected_vectors[3].size());
    $display("    halves: 0 epoch %0d published %0d, 1 epoch %0d published %0d", half_epoch[0], half_published[0],
             half_epoch[1], half_published[1]);
    if (model_desc.size() != 0)
      $display("    waiting: %s", describe_desc(model_desc_id[0]));
    if (model_fill.size() != 0)
      $display("    fill head: header %h", model_fill[0].header);
    if (expected_completion.size() != 0)
      $display("    next completion: %s", describe_desc(expected_completion_id[0]));
  endfunction

  always @(negedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run limit of %0d cycles", cycle_limit));
      print_state();
      finish_run();
    end
    if (checking && rst_n && work_pending() && cycle - last_progress > 3000) begin
      fail("watchdog: no transfer for 3000 cycles while work is pending");
      print_state();
      finish_run();
    end
  end

  // Waits for tests
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (work_pending())
      @(negedge clk);
    wait_cycles(24);
    checkpoint_cycle = cycle;
  endtask

  task automatic wait_captured(longint fill_count, longint desc_count);
    while (fill_captures < fill_count || desc_captures < desc_count)
      @(negedge clk);
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Start of every run: reset, then the extraction width and the identity
  task automatic bring_up();
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    send_readback(REG_CAPABILITY, CHECK_CAPABILITY);
    send_readback(REG_ID, CHECK_EXACT);
    wait_idle();
    $display("[%0d] %s: out of reset, extraction width %0d", cycle, test_name, extract_width);
  endtask

  task automatic write_tables(int first_layer, int count);
    for (int layer = first_layer; layer < first_layer + count; layer++)
      send_table(layer, 4'hF, random_entry());
    send_table(first_layer, 4'hF, {8{32'hFFFF_FFFF}});
  endtask

  task automatic read_all_registers();
    for (int address = REG_ID; address <= REG_CREDITS; address++)
      send_readback(address, address == REG_CAPABILITY ? CHECK_CAPABILITY : CHECK_EXACT);
  endtask

  // Build a tile of `count` vectors at a density, with every record of the shortest type
  function automatic void build_random_tile(int count, int density_percent);
    start_tile();
    for (int index = 0; index < count; index++)
      encode_vector(random_vector(density_percent), SHORTEST);
  endfunction

  // Tests
  // Descriptor with its fields changed from a tile's
  function automatic logic [63:0] changed_desc(tile_t tile, int slices, int layer, bit release_flag, int start,
                                               int length, int vectors, int data_format, bit epoch);
    next_tag = (next_tag + 1) % 256;
    return pack_descriptor(start, length, vectors, layer, data_format, epoch, release_flag, slices, 1'b0, next_tag);
  endfunction

  function automatic void count_strobes(longint window_start, longint window_end, output longint vectors);
    vectors = 0;
    for (int slice = 0; slice < SLICES; slice++)
      foreach (strobe_log[slice][index])
        if (strobe_log[slice][index] >= window_start && strobe_log[slice][index] <= window_end)
          vectors++;
  endfunction

  // Sustained decode: 30% density, every tile decoded by all four slices, the other half refilled throughout
  // Each tile may be followed by `unused` whole words that no decoded record reads.
  task automatic sustain(string name, int shortest, int longest, int tiles_per_round, int rounds,
                         output longint window_start, output longint window_end, output real weights_per_cycle,
                         input int unused = 0);
    tile_t tiles [$];
    int address;
    int half;
    int first_id [$];
    int last_id [$];
    int id;
    longint completions_before;
    longint window_vectors;

    completions_before = completions_seen;
    for (int slice = 0; slice < SLICES; slice++)
      strobe_log[slice].delete();
    strobe_logging = 1'b1;
    id = next_desc_id();
    for (int round = 0; round < rounds; round++) begin
      half = round % 2;
      address = half * HALF_WORDS + random_below(8);
      tiles.delete();
      for (int index = 0; index < tiles_per_round; index++) begin
        build_random_tile(random_range(shortest, longest), 30);
        if (unused == 0) begin
          tiles.push_back(place_tile(address, index == tiles_per_round - 1));
        end else begin
          tiles.push_back(prepare_unused_tile(address, unused));
          push_tile(tiles[index], index == tiles_per_round - 1);
        end
        address += int'(tiles[index].length);
      end
      if (address > (half + 1) * HALF_WORDS)
        fail($sformatf("bench: %s rounds do not fit their half", name));
      first_id.push_back(id);
      foreach (tiles[index]) begin
        send_desc(tile_desc(tiles[index], 4'hF, random_below(8), index == tiles_per_round - 1));
        id++;
      end
      last_id.push_back(id - 1);
    end
    $display("[%0d] %s: %0d rounds of %0d tiles, %0d to %0d vectors each, queued", cycle, name, rounds,
             tiles_per_round, shortest, longest);

    for (int round = 0; round < rounds; round++) begin
      while (completions_seen - completions_before < longint'(last_id[round]) - first_id[0] + 1 && errors == 0)
        @(negedge clk);
      $display("[%0d] %s: round %0d done, vectors per slice %0d", cycle, name, round, slice_vectors[0]);
    end
    wait_idle();
    strobe_logging = 1'b0;

    // The window runs from the first vector of the second round to the last vector of the second-to-last round,
    // so that it leaves out the first fill and the last round, which has no fill beside it.
    window_start = first_strobe[first_id[1] * 4];
    window_end = last_strobe[last_id[rounds - 2] * 4];
    for (int slice = 1; slice < SLICES; slice++) begin
      if (first_strobe[first_id[1] * 4 + slice] < window_start)
        window_start = first_strobe[first_id[1] * 4 + slice];
      if (last_strobe[last_id[rounds - 2] * 4 + slice] > window_end)
        window_end = last_strobe[last_id[rounds - 2] * 4 + slice];
    end
    count_strobes(window_start, window_end, window_vectors);
    weights_per_cycle = 32.0 * real'(window_vectors) / real'(window_end - window_start + 1);
    $display("[%0d] %s: steady window edges %0d to %0d, %0d slice vectors in %0d cycles, %0.2f weights a cycle",
             cycle, name, window_start, window_end, window_vectors, window_end - window_start + 1,
             weights_per_cycle);
  endtask

  task automatic run_workload();
    longint window_start;
    longint window_end;
    real weights_per_cycle;

    bring_up();
    write_tables(0, 8);
    wait_idle();
    sustain("workload", 12, 40, 8, 14, window_start, window_end, weights_per_cycle);
    $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(window_end) * period_ns);
    $display("FIGURE weights_per_cycle %0.2f", weights_per_cycle);
  endtask

  // Latency: no contention, each slice alone and all four, each first-record type
  task automatic run_latency();
    tile_t tiles [4];
    string names [4];
    int counts [4];
    int slice_sets [5];
    int id;
    int worst;
    int latency;

    bring_up();
    write_tables(0, 4);
    names[0] = "bitmask within width";
    names[1] = "bitmask over width";
    names[2] = "run-length";
    names[3] = "raw";
    counts[0] = extract_width;
    counts[1] = extract_width + 1;
    counts[2] = 2;
    counts[3] = 32;
    slice_sets[0] = 4'h1;
    slice_sets[1] = 4'h2;
    slice_sets[2] = 4'h4;
    slice_sets[3] = 4'h8;
    slice_sets[4] = 4'hF;
    for (int kind = 0; kind < 4; kind++) begin
      start_tile();
      encode_vector(vector_with_count(counts[kind]), SHORTEST);
      for (int index = 0; index < 5; index++)
        encode_vector(random_vector(30), SHORTEST);
      tiles[kind] = place_tile(kind * 8, kind == 3);
    end
    wait_idle();

    worst = 0;
    foreach (slice_sets[set]) begin
      for (int kind = 0; kind < 4; kind++) begin
        id = next_desc_id();
        send_desc(tile_desc(tiles[kind], slice_sets[set], kind, 1'b0));
        wait_idle();
        latency = 0;
        for (int slice = 0; slice < SLICES; slice++)
          if (slice_sets[set][slice] && first_strobe[id * 4 + slice] - desc_capture_cycle[id] > latency)
            latency = int'(first_strobe[id * 4 + slice] - desc_capture_cycle[id]);
        $display("[%0d] latency: slices %b, first record %s: %0d cycles", cycle, 4'(slice_sets[set]), names[kind],
                 latency);
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Bank order: the slice that the bank's round-robin pointer serves first
  function automatic int round_robin_winner(int pointer, int asking);
    for (int step = 0; step < SLICES; step++)
      if (asking[(pointer + step) % SLICES])
        return (pointer + step) % SLICES;
    return -1;
  endfunction

  // Read a one-word tile on the bank with one slice alone, which moves the bank's pointer past that slice
  task automatic point_bank(tile_t tile, int slice);
    send_desc(tile_desc(tile, 1 << slice, 0, 1'b0));
    wait_idle();
  endtask

  // Slice 3 starts a tile two banks before the bank, and slice 0 a one-word tile on the bank two edges later.
  // Slice 3's third word and slice 0's first word then ask the bank in the same cycle.
  task automatic contend(tile_t early, tile_t late, int bank, int pointer);
    int early_id;
    int late_id;
    int winner;
    int lag;
    early_id = next_desc_id();
    late_id = early_id + 1;
    send_desc(tile_desc(early, 4'h8, 0, 1'b0));
    send_desc(tile_desc(late, 4'h1, 0, 1'b0));
    wait_idle();
    if (desc_capture_cycle[late_id] - desc_capture_cycle[early_id] != 2) begin
      fail($sformatf("bench: bank order descriptors taken %0d edges apart, the case needs 2",
                     desc_capture_cycle[late_id] - desc_capture_cycle[early_id]));
      return;
    end

    // Both first records take one cycle and every slice has the same latency, so the slice served second shows
    // its first strobe one edge later than that latency
    winner = round_robin_winner(pointer, 4'h9);
    lag = int'(first_strobe[late_id * 4] - desc_capture_cycle[late_id]
               - (first_strobe[early_id * 4 + 3] - desc_capture_cycle[early_id]));
    if (lag != (winner == 0 ? 0 : 1))
      fail($sformatf("bank order: bank %0d, pointer at slice %0d, must serve slice %0d first; slice 0 lags by %0d",
                     bank, pointer, winner, lag));
    $display("[%0d] bank order: bank %0d, pointer at slice %0d, slice %0d served first (strobes at edges %0d, %0d)",
             cycle, bank, pointer, lag == 0 ? 0 : 3, first_strobe[early_id * 4 + 3], first_strobe[late_id * 4]);
  endtask

  // After a reset the pointer is at slice 0; later it stands after the last slice served, also across idle cycles
  task automatic run_bank_order();
    tile_t early [4];
    tile_t late [4];
    tile_t single [4];
    int base;

    for (int bank = 0; bank < 4; bank++) begin
      base = HALF_WORDS + 32 * bank;
      start_tile();
      encode_vector(vector_with_count(3), SHORTEST);
      early[bank] = prepare_tile(base + (bank + 2) % 4, 3);
      push_tile(early[bank], 1'b0);
      start_tile();
      encode_vector(vector_with_count(4), SHORTEST);
      late[bank] = place_tile(base + 8 + bank, 1'b0);
      start_tile();
      encode_vector(vector_with_count(2), SHORTEST);
      single[bank] = place_tile(base + 16 + bank, bank == 3);
    end
    wait_idle();

    for (int bank = 0; bank < 4; bank++) begin
      // Leave the pointer away from slice 0 across the reset
      point_bank(single[bank], 1);
      reset_dut();
      publish_half(HALF_WORDS + 500);
      wait_idle();
      for (int index = 0; index < 4; index++) begin
        early[index].epoch = host_epoch[1];
        late[index].epoch = host_epoch[1];
        single[index].epoch = host_epoch[1];
      end

      // First contention after the reset, then with the pointer after slice 2 and after slice 3, which wraps to 0
      contend(early[bank], late[bank], bank, 0);
      point_bank(single[bank], 2);
      contend(early[bank], late[bank], bank, 3);
      point_bank(single[bank], 3);
      contend(early[bank], late[bank], bank, 0);
    end
  endtask

  // Send tiles back to back to a slice set and check the vector rate
  task automatic measure_rate(tile_t tiles [$], int slices, string name, bit two_cycle);
    int record_cycles;
    int vectors;
    longint span;
    record_cycles = 0;
    vectors = 0;
    foreach (tiles[index]) begin
      record_cycles += int'(tiles[index].cycles);
      vectors += int'(tiles[index].vectors);
    end
    for (int slice = 0; slice < SLICES; slice++)
      strobe_log[slice].delete();
    strobe_logging = 1'b1;
    foreach (tiles[index])
      send_desc(tile_desc(tiles[index], slices, 0, 1'b0));
    wait_idle();
    strobe_logging = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!slices[slice])
        continue;
      if (strobe_log[slice].size() != vectors) begin
        fail($sformatf("extract: %s on slice %0d delivered %0d of %0d vectors", name, slice, strobe_log[slice].size(),
                       vectors));
        continue;
      end
      span = strobe_log[slice][vectors - 1] - strobe_log[slice][0] + 1;
      if (span > record_cycles)
        fail($sformatf("extract: %s on slice %0d took %0d cycles for %0d record cycles", name, slice, span,
                       record_cycles));
      if (two_cycle)
        for (int index = 1; index < vectors; index++)
          if (strobe_log[slice][index] - strobe_log[slice][index - 1] < 2)
            fail($sformatf("extract: %s on slice %0d, vectors %0d and %0d one cycle apart", name, slice, index - 1,
                           index));
      if (slice == 0 || !slices[0])
        $display("[%0d] extract: slices %b, %s: %0d vectors in %0d cycles, %0d record cycles", cycle, 4'(slices),
                 name, vectors, span, record_cycles);
    end
  endtask

  // Extraction width and tile ends
  task automatic run_extract();
    tile_t at_width [$];
    tile_t over_width [$];
    tile_t window_ends [$];
    tile_t tile;
    int address;
    int slice_sets [5];

    bring_up();
    write_tables(0, 1);
    wait_idle();
    address = 0;

    // Vectors of exactly the width, one a cycle
    for (int index = 0; index < 4; index++) begin
      start_tile();
      for (int vector = 0; vector < 18; vector++)
        encode_vector(vector_with_count(extract_width), SHORTEST);
      at_width.push_back(place_tile(address, 1'b0));
      address += int'(at_width[index].length);
    end

    // One more nonzero, two cycles a vector
    for (int index = 0; index < 3; index++) begin
      start_tile();
      for (int vector = 0; vector < 10; vector++)
        encode_vector(vector_with_count(extract_width + 1), SHORTEST);
      over_width.push_back(place_tile(address, 1'b0));
      address += int'(over_width[index].length);
    end

    // A raw record from byte 31 to byte 63 of the window ends the first tile; the third ends on a record that
    // crosses into its last word
    start_tile();
    for (int vector = 0; vector < 6; vector++)
      encode_vector(vector_with_count(extract_width), SHORTEST);
    pad_records(31);
    encode_vector(vector_with_count(32), RAW);
    tile = place_tile(address, 1'b0);
    if (tile.length * 32 != build_bytes.size())
      fail("bench: the raw record does not end at byte 63 of its window");
    window_ends.push_back(tile);
    address += int'(tile.length);
    start_tile();
    for (int vector = 0; vector < 10; vector++)
      encode_vector(vector_with_count(extract_width), SHORTEST);
    window_ends.push_back(place_tile(address, 1'b0));
    address += int'(window_ends[1].length);
    start_tile();
    for (int vector = 0; vector < 7; vector++)
      encode_vector(vector_with_count(extract_width), SHORTEST);
    pad_records(20);
    encode_vector(vector_with_count(extract_width), BITMASK);
    window_ends.push_back(place_tile(address, 1'b0));
    address += int'(window_ends[2].length);
    start_tile();
    for (int vector = 0; vector < 10; vector++)
      encode_vector(vector_with_count(extract_width), SHORTEST);
    window_ends.push_back(place_tile(address, 1'b1));
    wait_idle();

    slice_sets[0] = 4'h1;
    slice_sets[1] = 4'h2;
    slice_sets[2] = 4'h4;
    slice_sets[3] = 4'h8;
    slice_sets[4] = 4'hF;
    foreach (slice_sets[set]) begin
      measure_rate(at_width, slice_sets[set], $sformatf("%0d nonzeros", extract_width), 1'b0);
      measure_rate(over_width, slice_sets[set], $sformatf("%0d nonzeros", extract_width + 1), 1'b1);
      measure_rate(window_ends, slice_sets[set], "tile ends at byte 63 and past byte 32", 1'b0);
    end
  endtask

  // Tile boundaries: a long tile, then twelve tiles of `records` one-cycle records, sent back to back
  // A boundary counts once the next descriptor was captured 16 or more cycles before the tile's last vector, which
  // covers the 14 edges of latency, and then it must have no empty cycle. A one-word tile is padded to two words.
  task automatic check_boundaries(int records, int half);
    tile_t tiles [$];
    int address;
    int first_id;
    int counted;
    int empty;
    int slice_empty;
    int ending;
    int starting;

    address = half * HALF_WORDS;
    build_random_tile(24, 30);
    tiles.push_back(place_tile(address, 1'b0));
    address += int'(tiles[0].length);
    for (int index = 1; index <= 12; index++) begin
      start_tile();
      repeat (records) encode_vector(vector_with_count(random_range(1, 8)), BITMASK);
      tiles.push_back(prepare_tile(address, build_bytes.size() <= 32 ? 1 : 0));
      push_tile(tiles[index], index == 12);
      address += int'(tiles[index].length);
    end
    wait_idle();

    first_id = next_desc_id();
    foreach (tiles[index])
      send_desc(tile_desc(tiles[index], 4'hF, index % 8, index == 12));
    wait_idle();

    counted = 0;
    empty = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_empty = 0;
      for (int index = 0; index < 12; index++) begin
        ending = (first_id + index) * 4 + slice;
        starting = (first_id + index + 1) * 4 + slice;
        if (last_strobe[ending] - desc_capture_cycle[first_id + index + 1] < 16)
          continue;
        counted++;
        slice_empty += int'(first_strobe[starting] - last_strobe[ending]) - 1;
      end
      if (slice_empty != 0)
        $display("    slice %0d: %0d empty cycles between its tiles", slice, slice_empty);
      empty += slice_empty;
    end
    if (empty != 0)
      fail($sformatf("short tiles: tiles of %0d one-cycle records leave %0d empty cycles over %0d boundaries",
                     records, empty, counted));
    if (counted < 16)
      fail($sformatf("bench: only %0d of 48 boundaries had their next descriptor 16 cycles ahead", counted));
    $display("[%0d] short tiles: %0d one-cycle records a tile, %0d empty cycles over %0d boundaries", cycle,
             records, empty, counted);
  endtask

  // One-cycle bitmask records whose next-to-last starts at byte 31 of a word, the last ending in the next word
  function automatic void build_late_head_tile(int records);
    int lengths [$];
    int target;
    int total;
    target = 32 * ((records - 2) * 9 / 32) + 31;
    do begin
      lengths.delete();
      total = 0;
      repeat (records - 3) begin
        lengths.push_back(random_range(5, 13));
        total += lengths[$];
      end
      lengths.push_back(target - total);
    end while (lengths[$] < 5 || lengths[$] > 13);
    start_tile();
    foreach (lengths[index])
      encode_vector(vector_with_count(lengths[index] - 5), BITMASK);
    if (build_bytes.size() != target)
      fail("bench: a late-head tile's next-to-last record does not start at byte 31 of a word");
    repeat (2) encode_vector(vector_with_count(random_range(0, 8)), BITMASK);
  endfunction

  // Tile boundaries after unused words: twelve tiles of `records` one-cycle records, each followed by `unused`
  // whole words that no decoded record reads, one descriptor a tile for all four slices on layers 0 and 1 in turn
  // With late_head, each tile's next-to-last record starts at byte 31 of a word.
  // Boundaries count as in check_boundaries, and none may have an empty cycle.
  task automatic check_unused_words(int records, int unused, int half, bit late_head = 1'b0);
    tile_t tiles [$];
    int address;
    int first_id;
    int counted;
    int empty;
    int worst;
    int gap;
    int ending;
    int starting;

    address = half * HALF_WORDS;
    for (int index = 0; index < 12; index++) begin
      if (late_head) begin
        build_late_head_tile(records);
      end else begin
        start_tile();
        repeat (records) encode_vector(vector_with_count(random_range(0, 8)), BITMASK);
      end
      tiles.push_back(prepare_unused_tile(address, unused));
      if (int'(tiles[index].length) >= records)
        fail($sformatf("bench: a tile of %0d records and %0d unused words has %0d words", records, unused,
                       tiles[index].length));
      push_tile(tiles[index], index == 11);
      address += int'(tiles[index].length);
    end
    if (address > (half + 1) * HALF_WORDS)
      fail("bench: unused-word tiles do not fit their half");
    send_readback(REG_ID, CHECK_EXACT);
    wait_idle();

    first_id = next_desc_id();
    foreach (tiles[index])
      send_desc(tile_desc(tiles[index], 4'hF, index % 2, index == 11));
    wait_idle();

    counted = 0;
    empty = 0;
    worst = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < 11; index++) begin
        ending = (first_id + index) * 4 + slice;
        starting = (first_id + index + 1) * 4 + slice;
        if (last_strobe[ending] - desc_capture_cycle[first_id + index + 1] < 16)
          continue;
        counted++;
        gap = int'(first_strobe[starting] - last_strobe[ending]) - 1;
        empty += gap;
        if (gap > worst)
          worst = gap;
      end
    end
    if (empty != 0)
      fail($sformatf("unused words: tiles of %0d records%s and %0d unused words leave %0d empty cycles over %0d boundaries, %0d at the worst",
                     records, late_head ? " (next-to-last at byte 31)" : "", unused, empty, counted, worst));
    if (counted < 16)
      fail($sformatf("bench: only %0d of 44 boundaries after unused words had their next descriptor 16 cycles ahead",
                     counted));
    $display("[%0d] unused words: %0d records%s and %0d unused words a tile, %0d empty cycles over %0d boundaries",
             cycle, records, late_head ? " (next-to-last at byte 31)" : "", unused, empty, counted);
  endtask

  // Unused words still arriving at a tile's end: on an idle block with no fill, tile A of `records` one-cycle
  // records in its first words and then `unused` words of random bytes, and tile B of eight such records, one
  // descriptor each for all four slices, sent back to back
  // The store sends each slice A's words and then B's, one a cycle, so B's first word reaches a slice A's length
  // in words after A's first; A's first vector comes at the idle latency after its first word, and B's may come no
  // later after its own, or one cycle later if that word passes the FIFO's macros.
  // With error_at of 0 or more, a record of type 3 stands before record error_at, and A ends there on a format error.
  task automatic check_unused_arriving(int records, int unused, int half, int error_at = -1);
    tile_t tiles [2];
    int address;
    int first_id;
    int gap;
    int worst;

    address = half * HALF_WORDS;
    start_tile();
    for (int index = 0; index < records; index++) begin
      if (index == error_at)
        bad_record(0);
      encode_vector(vector_with_count(random_range(0, 8)), BITMASK);
    end
    tiles[0] = prepare_unused_tile(address, unused);
    for (int index = (build_bytes.size() + 31) / 32; index < int'(tiles[0].length); index++)
      build_words[index] = {8{random32()}};
    push_tile(tiles[0], 1'b0);
    address += int'(tiles[0].length);
    start_tile();
    repeat (8) encode_vector(vector_with_count(random_range(0, 8)), BITMASK);
    tiles[1] = place_tile(address, 1'b1);
    send_readback(REG_ID, CHECK_EXACT);
    wait_idle();
    wait_cycles(8);

    first_id = next_desc_id();
    send_desc(tile_desc(tiles[0], 4'hF, 0, 1'b0));
    send_desc(tile_desc(tiles[1], 4'hF, 1, 1'b1));
    wait_idle();

    worst = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      gap = int'(first_strobe[(first_id + 1) * 4 + slice] - first_strobe[first_id * 4 + slice]);
      if (gap > worst)
        worst = gap;
    end
    if (worst > int'(tiles[0].length) + 1)
      fail($sformatf("unused words: after a tile of %0d records%s and %0d unused words still arriving, the next tile's first vector comes %0d cycles after the tile's first, against %0d",
                     records, error_at >= 0 ? $sformatf(" (format error at record %0d)", error_at) : "", unused, worst,
                     tiles[0].length + 1));
    $display("[%0d] unused words: %0d records%s and %0d unused words arriving, next tile's first vector %0d cycles after the tile's first, bound %0d",
             cycle, records, error_at >= 0 ? $sformatf(" (format error at record %0d)", error_at) : "", unused, worst,
             tiles[0].length + 1);
  endtask

  // Unused words behind a full FIFO: a tile of `records` one-byte records (run-length, no pairs), which frees a ring
  // word only every 32 cycles, so the FIFO fills with its `unused` words of random bytes, more than the FIFO holds,
  // then a tile of 8 one-cycle records, one descriptor each for all four slices
  // The first tile's next-to-last record stands at byte 20 of a word, 20 cycles after the last word left the FIFO,
  // so the FIFO is full when the tile is trimmed. Every unused word must be dropped, the 64 stored ones among them,
  // and the second tile must decode exactly. The unused words not stored, at most the tile's length less 64, arrive
  // one a cycle as the skipped words' credits come back, and the second tile then needs no more than the latency of
  // 16 cycles, so its first vector may come at most that many cycles after the first tile's last.
  task automatic check_full_unused(int records, int unused, int half);
    tile_t tiles [2];
    int address;
    int first_id;
    int gap;
    int worst;

    address = half * HALF_WORDS;
    start_tile();
    repeat (records) encode_vector('0, RUN_LENGTH);
    if ((records - 2) % 32 != 20)
      fail("bench: the full-FIFO tile's next-to-last record is not at byte 20 of a word");
    tiles[0] = prepare_tile(address, unused);
    for (int index = (build_bytes.size() + 31) / 32; index < int'(tiles[0].length); index++)
      build_words[index] = {8{random32()}};
    push_tile(tiles[0], 1'b0);
    address += int'(tiles[0].length);
    start_tile();
    repeat (8) encode_vector(vector_with_count(random_range(0, 8)), BITMASK);
    tiles[1] = place_tile(address, 1'b1);
    send_readback(REG_ID, CHECK_EXACT);
    wait_idle();

    first_id = next_desc_id();
    send_desc(tile_desc(tiles[0], 4'hF, 0, 1'b0));
    send_desc(tile_desc(tiles[1], 4'hF, 1, 1'b1));
    wait_idle();

    worst = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      gap = int'(first_strobe[(first_id + 1) * 4 + slice] - last_strobe[first_id * 4 + slice]);
      if (gap > worst)
        worst = gap;
    end
    if (worst > int'(tiles[0].length) - 64 + 16)
      fail($sformatf("unused words: after a full FIFO and a tile of %0d records and %0d unused words, the next tile's first vector comes %0d cycles after the tile's last, against %0d",
                     records, unused, worst, int'(tiles[0].length) - 64 + 16));
    $display("[%0d] unused words: a full FIFO, %0d one-byte records and %0d unused words, next tile's first vector %0d cycles after the tile's last, bound %0d",
             cycle, records, unused, worst, int'(tiles[0].length) - 64 + 16);
  endtask

  // Unused words behind records that take a word each: a long tile of one-nonzero records, during which the
  // FIFO takes the words of `count` tiles of `records` records at the extraction width, each record a whole
  // word, each tile followed by `unused` words of random bytes
  // The aligner then holds too few words to end such a tile before its last vector, and ends it at the last;
  // the next tile's first word comes a cycle late, so each boundary may have one empty cycle and no more.
  task automatic check_dense_unused(int records, int unused, int count, int half);
    tile_t tiles [$];
    int address;
    int first_id;
    int gap;
    int worst;
    int ending;
    int starting;

    address = half * HALF_WORDS;
    start_tile();
    repeat (40) encode_vector(vector_with_count(1), BITMASK);
    tiles.push_back(prepare_tile(address, 0));
    push_tile(tiles[0], 1'b0);
    address += int'(tiles[0].length);
    for (int index = 1; index <= count; index++) begin
      start_tile();
      repeat (records) encode_vector(vector_with_count(extract_width), BITMASK);
      tiles.push_back(prepare_unused_tile(address, unused));
      push_tile(tiles[index], index == count);
      address += int'(tiles[index].length);
    end
    send_readback(REG_ID, CHECK_EXACT);
    wait_idle();

    first_id = next_desc_id();
    foreach (tiles[index])
      send_desc(tile_desc(tiles[index], 4'hF, index % 2, index == count));
    wait_idle();

    worst = 0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 1; index < count; index++) begin
        ending = (first_id + index) * 4 + slice;
        starting = (first_id + index + 1) * 4 + slice;
        if (last_strobe[ending] - desc_capture_cycle[first_id + index + 1] < 16)
          fail("bench: a dense tile's next descriptor came less than 16 cycles before its end");
        gap = int'(first_strobe[starting] - last_strobe[ending]) - 1;
        if (gap > worst)
          worst = gap;
      end
    if (worst > 1)
      fail($sformatf("unused words: tiles of %0d one-word records and %0d unused words leave up to %0d empty cycles at a boundary",
                     records, unused, worst));
    $display("[%0d] unused words: %0d one-word records and %0d unused words a tile, at most %0d empty cycle at a boundary",
             cycle, records, unused, worst);
  endtask

  // Tiles of one to three records, some of two cycles, each on another layer than the tile before
  // An empty cycle may follow a one-record tile, a wrong mask may not.
  task automatic check_mixed_tiles(int half);
    tile_t tiles [$];
    int address;

    address = half * HALF_WORDS;
    build_random_tile(24, 30);
    tiles.push_back(place_tile(address, 1'b0));
    address += int'(tiles[0].length);
    for (int index = 1; index <= 24; index++) begin
      start_tile();
      repeat (random_range(1, 3)) begin
        if (chance(15))
          encode_vector(random_vector(50), RAW);
        else
          encode_vector(random_vector(30), SHORTEST);
      end
      tiles.push_back(place_tile(address, index == 24));
      address += int'(tiles[index].length);
    end
    wait_idle();

    foreach (tiles[index])
      send_desc(tile_desc(tiles[index], 4'hF, index % 8, index == 24));
    wait_idle();
    $display("[%0d] short tiles: 24 tiles of one to three records, masks checked", cycle);
  endtask

  // Table write behind short tiles that wait for a long tile
  // The tiles ahead of the write keep the layer's old masks and the tiles behind it take the new ones.
  task automatic check_write_behind(int half, int ahead);
    tile_t tiles [$];
    int address;
    int first_id;
    longint fills;
    longint descs;

    address = half * HALF_WORDS;
    build_random_tile(30, 30);
    tiles.push_back(place_tile(address, 1'b0));
    address += int'(tiles[0].length);
    for (int index = 1; index <= ahead + 2; index++) begin
      start_tile();
      repeat (random_range(1, 2)) encode_vector(vector_with_count(random_range(1, 8)), BITMASK);
      tiles.push_back(place_tile(address, index == ahead + 2));
      address += int'(tiles[index].length);
    end
    wait_idle();

    fills = fill_captures;
    descs = desc_captures;
    first_id = next_desc_id();
    send_desc(tile_desc(tiles[0], 4'hF, 1, 1'b0));
    for (int index = 1; index <= ahead; index++)
      send_desc(tile_desc(tiles[index], 4'hF, 3, 1'b0));
    wait_captured(fills, descs + ahead + 1);
    wait_cycles(4);
    send_table(3, 4'hF, random_entry());
    wait_captured(fills + 1, descs + ahead + 1);
    wait_cycles(4);
    send_desc(tile_desc(tiles[ahead + 1], 4'hF, 3, 1'b0));
    send_desc(tile_desc(tiles[ahead + 2], 4'hF, 3, 1'b1));
    wait_idle();
    if (first_strobe[(first_id + 1) * 4] - last_fill_capture < 16)
      fail($sformatf("bench: table write taken at edge %0d, less than 16 cycles before the first short tile at %0d",
                     last_fill_capture, first_strobe[(first_id + 1) * 4]));
    $display("[%0d] short tiles: table write behind %0d short tiles, old masks ahead of it and new behind", cycle,
             ahead);
  endtask

  // Short tiles: boundaries, masks, table writes, then the sustained rate at 12, 8 and 4 vectors a tile
  task automatic run_short_tiles();
    int records [5] = '{2, 3, 4, 6, 8};
    int lengths [3] = '{12, 8, 4};
    int unused_cases [6][2] = '{'{4, 1}, '{8, 2}, '{12, 3}, '{24, 4}, '{48, 8}, '{64, 16}};
    int unused_vectors [2][3] = '{'{33, 36, 2}, '{24, 27, 3}};
    int arriving_cases [7][2] = '{'{8, 16}, '{8, 30}, '{16, 24}, '{16, 40}, '{32, 48}, '{8, 100}, '{4, 300}};
    real unused_lowest;
    longint window_start;
    longint window_end;
    real weights_per_cycle;
    real lowest;

    bring_up();
    write_tables(0, 8);
    wait_idle();
    foreach (records[index])
      check_boundaries(records[index], index % 2);
    check_mixed_tiles(1);
    for (int trial = 0; trial < 4; trial++)
      check_write_behind(trial % 2, 1 + trial % 2);

    for (int trial = 0; trial < 2; trial++)
      foreach (unused_cases[index])
        check_unused_words(unused_cases[index][0], unused_cases[index][1], (trial + index) % 2);
    check_dense_unused(3, 3, 4, 0);
    check_dense_unused(4, 5, 4, 1);
    check_unused_words(8, 2, 0, 1'b1);
    check_unused_words(12, 2, 1, 1'b1);
    foreach (arriving_cases[index])
      check_unused_arriving(arriving_cases[index][0], arriving_cases[index][1], index % 2);
    check_unused_arriving(8, 16, 0, 3);
    check_unused_arriving(16, 40, 1, 6);
    check_full_unused(118, 100, 0);

    lowest = 128.0;
    foreach (lengths[index]) begin
      sustain($sformatf("short tiles of %0d vectors", lengths[index]), lengths[index], lengths[index],
              208 / lengths[index], 6, window_start, window_end, weights_per_cycle);
      $display("FIGURE weights_per_cycle_%0d_vectors %0.2f", lengths[index], weights_per_cycle);
      if (weights_per_cycle < 124.0)
        fail($sformatf("short tiles: %0d-vector tiles give %0.2f weights a cycle, below 124", lengths[index],
                       weights_per_cycle));
      if (weights_per_cycle < lowest)
        lowest = weights_per_cycle;
    end
    $display("FIGURE weights_per_cycle %0.2f", lowest);

    // Sustained rate with unused words: tiles of about 16 words and then 2 unused, of about 12 and then 3
    unused_lowest = 128.0;
    foreach (unused_vectors[index]) begin
      sustain($sformatf("tiles of %0d to %0d vectors and %0d unused words", unused_vectors[index][0],
                        unused_vectors[index][1], unused_vectors[index][2]),
              unused_vectors[index][0], unused_vectors[index][1], 8, 6, window_start, window_end, weights_per_cycle,
              unused_vectors[index][2]);
      if (weights_per_cycle < 124.0)
        fail($sformatf("unused words: tiles of %0d to %0d vectors with %0d unused words give %0.2f weights a cycle, below 124",
                       unused_vectors[index][0], unused_vectors[index][1], unused_vectors[index][2],
                       weights_per_cycle));
      if (weights_per_cycle < unused_lowest)
        unused_lowest = weights_per_cycle;
    end
    $display("FIGURE weights_per_cycle_unused_words %0.2f", unused_lowest);
  endtask

  // Reset: minimum length in mid-traffic, accesses as soon as the readies allow, random start state
  task automatic reset_with_access(logic [15:0] fill_header_value, int fill_note, logic [63:0] descriptor);
    longint release_edge;
    longint fills;
    longint descs;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    fills = fill_captures;
    descs = desc_captures;
    send_fill(fill_header_value, {8{random32()}}, fill_note);
    send_desc(descriptor);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle + 1;
    wait_captured(fills + 1, descs + 1);
    if (last_fill_capture != release_edge + 3 || last_desc_capture != release_edge + 3)
      fail($sformatf("first accesses after reset taken at edges %0d and %0d, expected %0d", last_fill_capture,
                     last_desc_capture, release_edge + 3));
    $display("[%0d] reset: first fill beat and descriptor taken in the third cycle after reset", cycle);
  endtask

  task automatic queue_rounds(int rounds, int top_address);
    tile_t tiles [$];
    int address;
    int half;
    for (int round = 0; round < rounds; round++) begin
      half = round % 2;
      address = half * HALF_WORDS;
      tiles.delete();
      for (int index = 0; index < 5; index++) begin
        build_random_tile(random_range(12, 30), 30);
        tiles.push_back(place_tile(address, index == 4));
        address += int'(tiles[index].length);
        if (address > half * HALF_WORDS + top_address)
          fail("bench: rounds overlap the words kept across reset");
      end
      foreach (tiles[index])
        send_desc(tile_desc(tiles[index], random_range(1, 15), random_below(4), index == 4));
    end
  endtask

  task automatic run_reset();
    tile_t kept;
    tile_t tile;
    logic [63:0] descriptor;

    bring_up();
    $display("[%0d] reset: registers after the first reset", cycle);
    read_all_registers();
    wait_idle();
    write_tables(0, 4);
    build_random_tile(20, 30);
    kept = place_tile(HALF_WORDS + 400, 1'b0);
    wait_idle();

    // Reset in mid-traffic
    queue_rounds(4, 390);
    while (slice_vectors[3] < 60)
      @(negedge clk);
    $display("[%0d] reset: asserted with %0d fill beats and %0d descriptors still queued", cycle, fill_queue.size(),
             desc_queue.size());
    // Each half's first publish after a reset gives epoch 1
    build_random_tile(9, 30);
    tile = prepare_tile(0, 0);
    tile.epoch = 1'b1;
    descriptor = tile_desc(tile, 4'hF, 1, 1'b0);
    reset_with_access(readback_header(REG_CREDITS), CHECK_EXACT, descriptor);
    read_all_registers();
    push_tile(tile, 1'b1);
    publish_half(HALF_WORDS + 500);
    kept.epoch = host_epoch[1];
    send_desc(tile_desc(kept, 4'hF, 2, 1'b0));
    wait_idle();
    $display("[%0d] reset: traffic after reset decoded, kept words read back", cycle);
    read_all_registers();
    wait_idle();

    // Reset while a descriptor waits for its half, a fill is under way and the status port is stalled
    send_desc(release_only_desc(1, host_epoch[1]));
    wait_idle();
    build_random_tile(10, 30);
    tile = prepare_tile(HALF_WORDS, 0);
    send_desc(tile_desc(tile, 4'h5, 3, 1'b0));
    push_tile_words(tile, 0, int'(tile.length) - 1, 1'b0);
    stat_hold_low = 1'b1;
    send_readback(REG_ID, CHECK_EXACT);
    send_register_write(REG_ID, 32'h1);
    wait_cycles(40);
    build_random_tile(6, 30);
    tile = prepare_tile(64, 0);
    tile.epoch = 1'b1;
    descriptor = tile_desc(tile, 4'hA, 0, 1'b1);
    reset_with_access(table_header(0, 4'hF), CHECK_EXACT, descriptor);
    stat_hold_low = 1'b0;
    send_table(1, 4'hF, random_entry());
    read_all_registers();
    push_tile(tile, 1'b1);
    wait_idle();
    queue_rounds(2, 390);
    wait_idle();
    read_all_registers();
    $display("[%0d] reset: second reset done, traffic decoded", cycle);
  endtask

  // Half interlock
  tile_t current [2];

  task automatic same_cycle(logic [63:0] descriptor, tile_t tile);
    longint fills;
    longint descs;
    wait_idle();
    @(negedge clk);
    fills = fill_captures;
    descs = desc_captures;
    send_desc(descriptor);
    push_tile(tile, 1'b1);
    wait_captured(fills + 1, descs + 1);
    if (last_fill_capture != last_desc_capture)
      fail($sformatf("bench: fill word and descriptor taken at edges %0d and %0d, not together", last_fill_capture,
                     last_desc_capture));
  endtask

  function automatic void build_small_tile();
    start_tile();
    encode_vector(vector_with_count(2), SHORTEST);
    encode_vector(vector_with_count(6), SHORTEST);
    encode_vector(vector_with_count(1), SHORTEST);
  endfunction

  task automatic same_cycle_cases(int half);
    tile_t tile;
    int base;
    base = half * HALF_WORDS + 100;

    // Published half: the descriptor (with release) is decided first and reads the old words
    build_small_tile();
    tile = prepare_tile(base, 0);
    same_cycle(tile_desc(current[half], 4'hF, 1, 1'b1), tile);
    send_desc(tile_desc(tile, 4'hF, 2, 1'b0));
    current[half] = tile;

    // Released half: the next epoch's descriptor waits for the word offered with it
    send_desc(release_only_desc(half, current[half].epoch));
    build_small_tile();
    tile = prepare_tile(base + 1, 0);
    same_cycle(tile_desc(tile, 4'h6, 3, 1'b0), tile);
    current[half] = tile;

    // Released half: a descriptor naming the released epoch is refused, the fill goes on
    send_desc(release_only_desc(half, current[half].epoch));
    build_small_tile();
    tile = prepare_tile(base + 2, 0);
    same_cycle(changed_desc(current[half], 4'h9, 0, 1'b0, int'(current[half].start), int'(current[half].length),
                            int'(current[half].vectors), 0, current[half].epoch), tile);
    send_desc(tile_desc(tile, 4'hF, 4, 1'b0));
    current[half] = tile;
    wait_idle();
    $display("[%0d] interlock: same-cycle cases on half %0d, epoch now %0d", cycle, half, current[half].epoch);
  endtask

  task automatic run_interlock();
    tile_t tile;
    tile_t refill;
    tile_t long_tiles [3];
    tile_t fresh;
    tile_t starved [4];
    int address;
    int first;
    longint records;
    logic [255:0] entry;

    bring_up();
    write_tables(0, 10);
    wait_idle();

    // Reuse, then a refill of the same words once released
    build_random_tile(10, 30);
    tile = place_tile(0, 1'b1);
    send_desc(tile_desc(tile, 4'hF, 1, 1'b0));
    send_desc(tile_desc(tile, 4'h3, 2, 1'b1));
    build_random_tile(10, 30);
    refill = place_tile(0, 1'b1);
    send_desc(tile_desc(refill, 4'hC, 3, 1'b0));
    wait_idle();
    $display("[%0d] interlock: reuse then refill", cycle);

    // Refill offered first, reuse descriptors long after
    build_random_tile(12, 30);
    tile = place_tile(0, 1'b1);
    wait_cycles(300);
    send_desc(tile_desc(refill, 4'h4, 4, 1'b0));
    send_desc(tile_desc(refill, 4'h1, 5, 1'b1));
    send_desc(tile_desc(tile, 4'hF, 0, 1'b0));
    wait_idle();
    $display("[%0d] interlock: refill offered 300 cycles before the reuse", cycle);

    // The next epoch of a half that is not released is refused; the current epoch still works
    send_desc(changed_desc(tile, 4'hF, 0, 1'b0, int'(tile.start), int'(tile.length), int'(tile.vectors), 0,
                           !tile.epoch));
    send_desc(tile_desc(tile, 4'h2, 1, 1'b0));
    wait_idle();

    // Descriptors for the next epoch long before its fill
    send_desc(tile_desc(tile, 4'h8, 2, 1'b1));
    build_random_tile(9, 30);
    refill = prepare_tile(0, 0);
    send_desc(tile_desc(refill, 4'hF, 3, 1'b0));
    send_desc(tile_desc(refill, 4'h5, 4, 1'b0));
    wait_cycles(300);
    push_tile(refill, 1'b1);
    wait_idle();
    current[0] = refill;
    $display("[%0d] interlock: descriptors waited 300 cycles for the refill", cycle);

    // A fill word and a descriptor for the same idle half in one cycle, twice on each half
    build_random_tile(8, 30);
    current[1] = place_tile(HALF_WORDS, 1'b1);
    send_desc(tile_desc(current[1], 4'hF, 0, 1'b0));
    for (int pass = 0; pass < 2; pass++)
      for (int half = 0; half < 2; half++)
        same_cycle_cases(half);

    // A one-word tile in bank 3 published while three slices read long tiles
    send_desc(release_only_desc(0, current[0].epoch));
    start_tile();
    encode_vector(vector_with_count(3), SHORTEST);
    tile = place_tile(3, 1'b1);
    send_desc(tile_desc(tile, 4'hF, 0, 1'b1));
    send_desc(release_only_desc(1, current[1].epoch));
    address = HALF_WORDS;
    for (int index = 0; index < 3; index++) begin
      build_random_tile(70, 70);
      long_tiles[index] = place_tile(address, index == 2);
      address += int'(long_tiles[index].length);
    end
    wait_idle();
    start_tile();
    encode_vector(vector_with_count(5), SHORTEST);
    fresh = prepare_tile(3, 0);
    for (int index = 0; index < 3; index++)
      send_desc(tile_desc(long_tiles[index], 2 << index, 0, 1'b0));
    send_desc(tile_desc(fresh, 4'h1, 0, 1'b0));
    while (slice_vectors[3] < 8)
      @(negedge clk);
    push_tile(fresh, 1'b1);
    wait_idle();
    current[0] = fresh;
    $display("[%0d] interlock: bank 3 word published behind reads", cycle);

    // A refused descriptor carrying release keeps the half; a release-only descriptor frees it
    send_desc(changed_desc(fresh, 4'hF, 0, 1'b1, int'(fresh.start), int'(fresh.length), 0, 0, fresh.epoch));
    send_desc(tile_desc(fresh, 4'h2, 1, 1'b0));
    wait_idle();
    send_readback(REG_HALF_STATE, CHECK_EXACT);
    wait_idle();
    send_desc(release_only_desc(0, fresh.epoch));
    build_random_tile(6, 30);
    tile = place_tile(20, 1'b1);
    send_desc(tile_desc(tile, 4'hF, 2, 1'b1));
    wait_idle();
    $display("[%0d] interlock: refused release kept the half", cycle);

    // Fill words for the open half while four slices read their own tiles from every bank each cycle
    send_desc(release_only_desc(1, long_tiles[2].epoch));
    for (int index = 0; index < 4; index++) begin
      start_tile();
      repeat (110) encode_vector(vector_with_count(extract_width), SHORTEST);
      starved[index] = prepare_tile(HALF_WORDS + 113 * index, 0);
      push_tile(starved[index], index == 3);
    end
    wait_idle();
    first = next_desc_id();
    records = desc_captures;
    for (int index = 0; index < 4; index++)
      send_desc(tile_desc(starved[index], 1 << index, 0, index == 3));
    wait_captured(fill_captures, records + 4);
    wait_cycles(8);

    // Each word waits at most four cycles for its bank, so the readback behind six of them returns within about
    // 50 cycles, while a slice delivers at most one of its 110 vectors a cycle
    records = fill_records_seen;
    for (int index = 0; index < 6; index++)
      send_fill(weight_header(200 + index, 1'b0), {8{random32()}}, CHECK_EXACT);
    send_readback(REG_ID, CHECK_EXACT);
    while (fill_records_seen == records)
      @(negedge clk);
    for (int index = 0; index < 4; index++)
      if (vectors_left[(first + index) * 4 + index] < 40)
        fail($sformatf("interlock: fill words waited behind reads until slice %0d had %0d vectors left", index,
                       vectors_left[(first + index) * 4 + index]));
    $display("[%0d] interlock: fill words went in while every bank was read, %0d vectors of slice 0 left", cycle,
             vectors_left[first * 4]);
    wait_idle();

    // A waiting descriptor sees a table write that precedes the publishing word
    build_random_tile(15, 40);
    tile = prepare_tile(40, 0);
    send_desc(tile_desc(tile, 4'hF, 9, 1'b0));
    wait_cycles(50);
    push_tile_words(tile, 0, int'(tile.length) - 1, 1'b0);
    entry = random_entry();
    send_table(9, 4'hF, entry);
    push_tile_words(tile, int'(tile.length) - 1, 1, 1'b1);
    wait_idle();
    $display("[%0d] interlock: waiting descriptor used the table write before the publishing word", cycle);
    send_readback(REG_HALF_STATE, CHECK_EXACT);
  endtask

  // Malformed descriptors and records
  task automatic bad_descriptor(int kind, inout tile_t good);
    tile_t fresh;
    int half;
    int base;
    logic [63:0] descriptor;
    half = int'(good.start) / HALF_WORDS;
    base = half * HALF_WORDS;
    case (kind)
      0: descriptor = changed_desc(good, 0, 0, 1'b1, good.start, good.length, good.vectors, 0, good.epoch);
      1: descriptor = changed_desc(good, 4'hF, 0, 1'b1, good.start, 0, good.vectors, 0, good.epoch);
      2: descriptor = changed_desc(good, 4'hF, 0, 1'b1, base, 513, good.vectors, 0, good.epoch);
      3: descriptor = changed_desc(good, 4'hF, 0, 1'b1, base, 1023, good.vectors, 0, good.epoch);
      4: descriptor = changed_desc(good, 4'hF, 0, 1'b1, base + 500, 13, good.vectors, 0, good.epoch);
      5: descriptor = changed_desc(good, 4'hF, 0, 1'b1, base + 511, 2, 1, 0, good.epoch);
      6: descriptor = changed_desc(good, 4'hF, 0, 1'b1, good.start, good.length, 0, 0, good.epoch);
      7: descriptor = changed_desc(good, 4'hF, 0, 1'b1, good.start, good.length, good.vectors, 2, good.epoch);
      8: descriptor = changed_desc(good, 4'hF, 0, 1'b1, good.start, good.length, good.vectors, 3, good.epoch);
      9: descriptor = changed_desc(good, 4'hF, 0, 1'b1, good.start, good.length, good.vectors, 0, !good.epoch);
      default: descriptor = changed_desc(good, 4'hF, 0, 1'b0, good.start, good.length, good.vectors, 0, good.epoch);
    endcase
    if (kind == 10)
      send_desc(tile_desc(good, 4'h3, 1, 1'b1));
    send_desc(descriptor);
    if (kind != 10) begin
      send_desc(tile_desc(good, 4'hC, 2, 1'b0));
      send_desc(tile_desc(good, 4'h1, 3, 1'b1));
    end
    build_random_tile(random_range(3, 10), 30);
    fresh = place_tile(base + (int'(good.start) % HALF_WORDS < 256 ? 256 : 0), 1'b1);
    send_desc(tile_desc(fresh, 4'hF, 0, 1'b0));
    good = fresh;
    wait_idle();
  endtask

  // Append a malformed record to the tile being built
  function automatic void bad_record(int kind);
    case (kind)
      0: begin
        build_bytes.push_back(8'(8'hC0 | random_below(64)));
        repeat (8) build_bytes.push_back(8'(random32()));
      end
      1: begin
        build_bytes.push_back(8'd29);
        repeat (4) build_bytes.push_back(8'hFF);
        repeat (29) build_bytes.push_back(8'h11);
      end
      2: begin
        build_bytes.push_back(8'd63);
        repeat (4) build_bytes.push_back(8'hFF);
        repeat (40) build_bytes.push_back(8'h22);
      end
      3: begin
        build_bytes.push_back(8'h50);
        repeat (16) begin
          build_bytes.push_back(8'd0);
          build_bytes.push_back(8'h33);
        end
      end
      4: begin
        build_bytes.push_back(8'h7F);
        repeat (20) build_bytes.push_back(8'h01);
      end
      5: begin
        build_bytes.push_back(8'h9F);
        repeat (32) build_bytes.push_back(8'h44);
      end
      6: begin
        build_bytes.push_back(8'h80);
        repeat (32) build_bytes.push_back(8'h55);
      end
      7: begin
        build_bytes.push_back(8'd5);
        build_bytes.push_back(8'h3F);
        repeat (3) build_bytes.push_back(8'h00);
        repeat (5) build_bytes.push_back(8'h66);
      end
      8: begin
        build_bytes.push_back(8'd6);
        build_bytes.push_back(8'h00);
        build_bytes.push_back(8'h1F);
        repeat (2) build_bytes.push_back(8'h00);
        repeat (6) build_bytes.push_back(8'h77);
      end
      9: begin
        build_bytes.push_back(8'h41);
        build_bytes.push_back(8'd32);
        build_bytes.push_back(8'h88);
      end
      10: begin
        build_bytes.push_back(8'h42);
        build_bytes.push_back(8'd31);
        build_bytes.push_back(8'h99);
        build_bytes.push_back(8'd0);
        build_bytes.push_back(8'h9A);
      end
      default: begin
        build_bytes.push_back(8'h42);
        build_bytes.push_back(8'd255);
        build_bytes.push_back(8'hAA);
        build_bytes.push_back(8'd255);
        build_bytes.push_back(8'hAB);
      end
    endcase
    build_records++;
    build_cycles++;
  endfunction

  // Append a run-length record of pair + 1 pairs whose last pair is the first to pass lane 31. Every zero run
  // stays below 32, so only the positions show the overflow.
  function automatic void overflow_record(int pair);
    int lanes_before;
    int runs [15];
    lanes_before = random_range(pair, 32);
    for (int index = 0; index < pair; index++)
      runs[index] = 0;
    repeat (lanes_before - pair) runs[random_below(pair)]++;
    runs[pair] = random_range(32 - lanes_before, 31);
    build_bytes.push_back(8'(8'h40 | (pair + 1)));
    for (int index = 0; index <= pair; index++) begin
      build_bytes.push_back(8'(runs[index]));
      build_bytes.push_back(8'(random_range(1, 255)));
    end
    build_records++;
    build_cycles++;
  endfunction

  // Record cases of the errors run
  localparam int RECORD_CASES = 32;

  task automatic run_errors();
    tile_t good;
    tile_t bad [$];
    tile_t after [$];
    tile_t tile;
    int address;
    int slices;
    int leading;

    bring_up();
    write_tables(0, 4);
    wait_idle();

    // Malformed descriptors, each followed by a fill and a good descriptor
    build_random_tile(8, 30);
    good = place_tile(0, 1'b1);
    send_desc(tile_desc(good, 4'hF, 0, 1'b0));
    wait_idle();
    for (int kind = 0; kind <= 10; kind++) begin
      bad_descriptor(kind, good);
      $display("[%0d] errors: malformed descriptor case %0d answered, the next fill and tile went through", cycle,
               kind);
    end

    // Malformed records, each in its own tile and followed by a good tile
    address = HALF_WORDS;
    for (int kind = 0; kind < RECORD_CASES; kind++) begin
      start_tile();
      leading = kind % 3 == 0 ? 0 : random_range(1, 4);
      repeat (leading) encode_vector(random_vector(30), SHORTEST);
      if (kind < 12) begin
        bad_record(kind);
        repeat (random_range(0, 3)) encode_vector(random_vector(30), SHORTEST);
      end else if (kind == 12) begin
        // A record that starts in the tile's last bytes and runs past it
        pad_records(30);
        build_bytes.push_back(8'd3);
        build_bytes.push_back(8'h07);
        build_records++;
        build_cycles++;
      end else if (kind == 15) begin
        // The last record ends exactly at the tile's end, and the descriptor asks for one vector more
        pad_records(31);
        encode_vector(vector_with_count(32), RAW);
      end else if (kind == 16) begin
        pad_records((64 - 6 - extract_width) % 32);
        encode_vector(vector_with_count(extract_width + 1), BITMASK);
      end else if (kind == 17) begin
        pad_records((64 - 5 - extract_width) % 32);
        encode_vector(vector_with_count(extract_width), BITMASK);
      end else if (kind >= 18) begin
        overflow_record(kind - 17);
      end else begin
        repeat (6) encode_vector(random_vector(40), SHORTEST);
      end
      tile = prepare_tile(address, 0);
      if (kind >= 15 && kind <= 17 && tile.length * 32 != build_bytes.size())
        fail($sformatf("bench: record case %0d does not end at the tile's end", kind));
      push_tile(tile, 1'b0);
      bad.push_back(tile);
      address += int'(tile.length);
      build_random_tile(random_range(2, 6), 30);
      tile = place_tile(address, kind == RECORD_CASES - 1);
      after.push_back(tile);
      address += int'(tile.length);
    end
    for (int kind = 0; kind < RECORD_CASES; kind++) begin
      slices = kind % 4 == 0 ? 4'hF : 1 << (kind % 4);
      if (kind % 5 == 4)
        slices = 4'h6;
      tile = bad[kind];
      if (kind == 13)
        send_desc(changed_desc(tile, slices, 1, 1'b0, tile.start, tile.length - 1, tile.vectors, 0, tile.epoch));
      else if (kind == 14)
        send_desc(changed_desc(tile, slices, 1, 1'b0, tile.start, tile.length + 1, tile.vectors, 1, tile.epoch));
      else if (kind >= 15 && kind <= 17)
        send_desc(changed_desc(tile, slices, 1, 1'b0, tile.start, tile.length, tile.vectors + 1, 0, tile.epoch));
      else
        send_desc(tile_desc(tile, slices, 1, 1'b0));
      send_desc(tile_desc(after[kind], slices, 2, 1'b0));
    end
    wait_idle();
    $display("[%0d] errors: %0d malformed or mis-sized tiles answered, each next tile decoded", cycle, RECORD_CASES);
    read_all_registers();
  endtask

  // Credits: more than 64 tiles, each started on an idle slice
  task automatic run_credits();
    tile_t tiles [4];
    bring_up();
    write_tables(0, 2);
    for (int slice = 0; slice < SLICES; slice++) begin
      start_tile();
      repeat (random_range(1, 2)) encode_vector(vector_with_count(random_range(1, 5)), SHORTEST);
      tiles[slice] = place_tile(8 + slice, slice == 3);
      if (tiles[slice].length != 1)
        fail("bench: credit tiles must be one word");
    end
    wait_idle();
    for (int round = 0; round < 72; round++) begin
      for (int slice = 0; slice < SLICES; slice++)
        send_desc(tile_desc(tiles[slice], 1 << slice, round % 2, 1'b0));
      wait_idle();
      if (round % 24 == 23) begin
        send_readback(REG_CREDITS, CHECK_EXACT);
        $display("[%0d] credits: %0d one-word tiles per slice", cycle, round + 1);
      end
    end
    read_all_registers();
    wait_idle();
  endtask

  // Status port: long stalls with descriptors, readbacks and configuration errors offered
  function automatic void offer_mixed(tile_t tiles [$], int descriptors, int configurations);
    tile_t tile;
    for (int index = 0; index < descriptors; index++) begin
      tile = tiles[random_below(tiles.size())];
      case (random_below(6))
        0: send_desc(changed_desc(tile, 0, 0, 1'b0, tile.start, tile.length, tile.vectors, 0, tile.epoch));
        1: send_desc(changed_desc(tile, 4'hF, 0, 1'b0, tile.start, tile.length, tile.vectors, 0, !tile.epoch));
        default: send_desc(tile_desc(tile, random_range(1, 15), random_below(4), 1'b0));
      endcase
    end
    for (int index = 0; index < configurations; index++) begin
      case (random_below(6))
        0: send_readback(REG_ID, CHECK_EXACT);
        1: send_readback(REG_SCRATCH, CHECK_EXACT);
        2: send_readback(8'h40 + random_below(192), CHECK_EXACT);
        3: send_register_write(REG_CAPABILITY, random32());
        4: send_table(random_below(64), 0, random_entry());
        default: send_register_write(REG_SCRATCH, random32());
      endcase
    end
  endfunction

  task automatic run_status();
    tile_t tiles [$];
    int address;
    longint desc_blocked;
    longint fill_blocked;

    bring_up();
    write_tables(0, 4);
    address = 0;
    for (int index = 0; index < 6; index++) begin
      build_random_tile(random_range(6, 14), 30);
      tiles.push_back(place_tile(address, index == 5));
      address += int'(tiles[index].length);
    end
    wait_idle();

    // Registers
    send_register_write(REG_SCRATCH, 32'hDEAD_BEEF);
    send_readback(REG_SCRATCH, CHECK_EXACT);
    for (int address_index = 0; address_index <= REG_CREDITS; address_index++)
      if (address_index != REG_SCRATCH)
        send_register_write(address_index, random32());
    send_register_write(8'h07, 32'h1);
    send_register_write(8'h80, 32'h2);
    send_register_write(8'hFF, 32'h3);
    send_readback(8'h07, CHECK_EXACT);
    send_readback(8'hFF, CHECK_EXACT);
    send_table(5, 0, random_entry());
    read_all_registers();
    wait_idle();
    $display("[%0d] status: register writes, readbacks and their errors checked", cycle);

    // A long stall: the descriptor port must stop, then the fill port at its next record
    for (int stretch = 0; stretch < 3; stretch++) begin
      desc_blocked = desc_blocked_cycles;
      fill_blocked = fill_blocked_cycles;
      stat_hold_low = 1'b1;
      offer_mixed(tiles, 24, 12);
      wait_cycles(500);
      if (desc_blocked_cycles - desc_blocked < 100)
        fail("status: descriptor port kept taking descriptors while the status port was held");
      if (fill_blocked_cycles - fill_blocked < 100)
        fail("status: fill port kept taking records while the status port was held");
      $display("[%0d] status: held for 500 cycles, descriptor port blocked %0d cycles, fill port %0d", cycle,
               desc_blocked_cycles - desc_blocked, fill_blocked_cycles - fill_blocked);
      stat_hold_low = 1'b0;
      wait_idle();
    end

    // Short stalls during traffic
    stat_stall_percent = 60;
    for (int burst = 0; burst < 8; burst++) begin
      offer_mixed(tiles, 8, 4);
      stat_hold_low = 1'b1;
      wait_cycles(random_range(20, 80));
      stat_hold_low = 1'b0;
      wait_cycles(random_range(1, 10));
    end
    wait_idle();
    stat_stall_percent = 0;
    read_all_registers();
    wait_idle();
  endtask

  // Mask tables
  task automatic run_tables();
    tile_t tiles [$];
    tile_t tile;
    tile_t long_tile;
    tile_t queued;
    int address;
    longint fills;
    longint descs;
    int id;

    bring_up();
    write_tables(0, 16);
    address = 0;
    for (int index = 0; index < 6; index++) begin
      build_random_tile(random_range(8, 20), 30);
      tiles.push_back(place_tile(address, 1'b0));
      address += int'(tiles[index].length);
    end
    build_random_tile(80, 30);
    long_tile = place_tile(address, 1'b0);
    address += int'(long_tile.length);
    build_random_tile(10, 30);
    queued = place_tile(address, 1'b1);
    wait_idle();

    // Writes to other layers during traffic, then tiles on the new layers
    for (int index = 0; index < 24; index++)
      send_desc(tile_desc(tiles[random_below(6)], random_range(1, 15), random_below(4), 1'b0));
    wait_cycles(30);
    for (int layer = 8; layer < 16; layer++)
      send_table(layer, random_range(1, 15), random_entry());
    send_readback(REG_ID, CHECK_EXACT);
    while (expected_fill_record.size() != 0)
      @(negedge clk);
    for (int index = 0; index < 16; index++)
      send_desc(tile_desc(tiles[random_below(6)], random_range(1, 15), 8 + random_below(8), 1'b0));
    wait_idle();
    $display("[%0d] tables: writes during traffic", cycle);

    // A table write and a descriptor in the same cycle: the descriptor uses the new masks
    for (int trial = 0; trial < 6; trial++) begin
      wait_idle();
      @(negedge clk);
      fills = fill_captures;
      descs = desc_captures;
      send_table(4, trial == 0 ? 4'hF : random_range(1, 15), random_entry());
      send_desc(tile_desc(tiles[trial], 4'hF, 4, 1'b0));
      wait_captured(fills + 1, descs + 1);
      if (last_fill_capture != last_desc_capture)
        fail($sformatf("bench: table write and descriptor taken at edges %0d and %0d", last_fill_capture,
                       last_desc_capture));
    end
    wait_idle();
    $display("[%0d] tables: table write and descriptor in one cycle", cycle);

    // A table write once a tile has started changes neither it nor the tile queued behind it
    id = next_desc_id();
    send_desc(tile_desc(long_tile, 4'hF, 5, 1'b0));
    send_desc(tile_desc(queued, 4'h1, 6, 1'b0));
    while (!first_strobe.exists(id * 4 + 1))
      @(negedge clk);
    wait_cycles(4);
    send_table(5, 4'hF, random_entry());
    send_table(6, 4'h1, random_entry());
    send_readback(REG_ID, CHECK_EXACT);
    while (expected_fill_record.size() != 0)
      @(negedge clk);
    send_desc(tile_desc(long_tile, 4'hF, 5, 1'b0));
    send_desc(tile_desc(queued, 4'h1, 6, 1'b0));
    wait_idle();
    $display("[%0d] tables: started and queued tiles kept their masks", cycle);
  endtask

  // Command path order. A slice's path is full while it decodes the long tile, with two one-word tiles queued
  // behind it, so the descriptor or table write that comes next must wait for room.
  task automatic fill_path(tile_t long_tile, tile_t short_tile, int slice, int layer);
    longint descs;
    descs = desc_captures;
    send_desc(tile_desc(long_tile, 1 << slice, 0, 1'b0));
    repeat (2) send_desc(tile_desc(short_tile, 1 << slice, layer, 1'b0));
    wait_captured(fill_captures, descs + 3);
  endtask

  function automatic void expect_path_full(int id, int slice, string name);
    if (vectors_left[id * 4 + slice] < 100)
      fail($sformatf("bench: %s needs slice %0d's path full, but its long tile has %0d vectors left", name, slice,
                     vectors_left[id * 4 + slice]));
  endfunction

  // A descriptor accepted while it waits for room keeps the old masks against a table write that comes later
  task automatic accepted_before_table(tile_t long_tile, tile_t short_tile, int slice);
    int id;
    longint descs;
    id = next_desc_id();
    fill_path(long_tile, short_tile, slice, 1);
    descs = desc_captures;
    send_desc(tile_desc(short_tile, 1 << slice, 1, 1'b0));
    wait_captured(fill_captures, descs + 1);
    wait_cycles(30);
    if (desc_ready)
      fail("bench: the accepted descriptor must still wait for room when the table write comes");
    expect_path_full(id, slice, "a table write behind an accepted descriptor");
    send_table(1, 1 << slice, ~table_entry[slice][1]);
    send_desc(tile_desc(short_tile, 1 << slice, 1, 1'b0));
    wait_idle();
    $display("[%0d] tables: slice %0d, a descriptor accepted before the table write kept the old masks", cycle,
             slice);
  endtask

  // A table write that waits at the fill head for room in slice 0 goes first in the other slices it names
  task automatic table_waits_for_one_slice(tile_t long_tile, tile_t short_tile);
    int id;
    id = next_desc_id();
    fill_path(long_tile, short_tile, 0, 0);
    wait_cycles(30);
    send_table(1, 4'hF, ~table_entry[1][1]);
    send_readback(REG_ID, CHECK_EXACT);
    wait_cycles(40);
    expect_path_full(id, 0, "a table write that waits for slice 0");
    send_desc(tile_desc(short_tile, 4'h2, 1, 1'b0));
    send_desc(tile_desc(short_tile, 4'hC, 1, 1'b0));
    send_desc(tile_desc(short_tile, 4'h1, 1, 1'b0));
    wait_idle();
    $display("[%0d] tables: descriptors behind a table write that waited for slice 0 used the new masks", cycle);
  endtask

  // A descriptor and a table write for a full path, captured `offset` edges apart with the descriptor first when
  // the offset is negative. The table write goes first when both are captured together.
  task automatic table_and_descriptor(tile_t long_tile, tile_t short_tile, int slice, int offset);
    longint fills;
    longint descs;
    logic [63:0] descriptor;
    logic [255:0] entry;
    string when;
    int id;
    id = next_desc_id();
    fill_path(long_tile, short_tile, slice, 1);
    wait_cycles(10);
    fills = fill_captures;
    descs = desc_captures;
    descriptor = tile_desc(short_tile, 1 << slice, 1, 1'b0);
    entry = ~table_entry[slice][1];
    if (offset < 0) begin
      send_desc(descriptor);
      wait_cycles(-offset);
      send_table(1, 1 << slice, entry);
    end else begin
      send_table(1, 1 << slice, entry);
      wait_cycles(offset);
      send_desc(descriptor);
    end
    wait_captured(fills + 1, descs + 1);
    if (last_desc_capture - last_fill_capture != offset)
      fail($sformatf("bench: descriptor taken %0d edges after the table write, the case needs %0d",
                     last_desc_capture - last_fill_capture, offset));
    expect_path_full(id, slice, "a descriptor and a table write that wait for room");
    wait_idle();
    when = "together with";
    if (offset != 0)
      when = offset < 0 ? "one edge before" : "one edge after";
    $display("[%0d] tables: slice %0d, a descriptor taken %s the table write used the %s masks", cycle, slice, when,
             offset < 0 ? "old" : "new");
  endtask

  // A descriptor decided between two table writes that wait at the fill head in turn uses the first one's masks,
  // and one decided after both uses the second one's
  task automatic between_table_writes(tile_t long_tile, tile_t short_tile, int slice);
    longint fills;
    longint descs;
    logic [255:0] first_entry;
    logic [255:0] second_entry;
    int id;
    id = next_desc_id();
    fill_path(long_tile, short_tile, slice, 0);
    wait_cycles(10);
    first_entry = ~table_entry[slice][1];
    second_entry = first_entry ^ {8{32'h5555_5555}};
    fills = fill_captures;
    descs = desc_captures;
    send_table(1, 1 << slice, first_entry);
    wait_captured(fills + 1, descs);
    send_desc(tile_desc(short_tile, 1 << slice, 1, 1'b0));
    wait_captured(fills + 1, descs + 1);
    send_table(1, 1 << slice, second_entry);
    send_desc(tile_desc(short_tile, 1 << slice, 1, 1'b0));
    wait_captured(fills + 2, descs + 1);
    expect_path_full(id, slice, "two table writes that wait in turn");
    wait_idle();
    $display("[%0d] tables: slice %0d, a descriptor decided between two waiting table writes used the first", cycle,
             slice);
  endtask

  task automatic run_table_order();
    tile_t long_tile;
    tile_t short_tile;

    wait_idle();
    reset_dut();
    send_table(0, 4'hF, random_entry());
    send_table(1, 4'hF, random_entry());
    start_tile();
    repeat (290) encode_vector(vector_with_count(32), RAW);
    long_tile = place_tile(0, 1'b0);
    start_tile();
    encode_vector(vector_with_count(20), SHORTEST);
    short_tile = place_tile(int'(long_tile.length), 1'b1);
    if (long_tile.length != 300 || short_tile.length != 1)
      fail("bench: the order cases need a tile of 300 words and one of one word");
    wait_idle();
    $display("[%0d] tables: order cases, a 300-word tile of raw records and a one-word tile placed", cycle);

    for (int slice = 0; slice < SLICES; slice++)
      accepted_before_table(long_tile, short_tile, slice);
    table_waits_for_one_slice(long_tile, short_tile);
    for (int offset = -1; offset <= 1; offset++)
      table_and_descriptor(long_tile, short_tile, offset + 2, offset);
    between_table_writes(long_tile, short_tile, 1);
  endtask

  // Lane order at every die leaf port
  task automatic run_lanes();
    tile_t lane_tile;
    tile_t full_tile;
    tile_t run_tile;
    tile_t placed_tile;
    tile_t further_tiles [$];
    logic [255:0] entry;
    logic [255:0] lanes;
    int last_lanes [5] = '{8, 20, 24, 30, 31};
    int address;
    int last_lane;
    int target;

    bring_up();
    for (int lane = 0; lane < 32; lane++) begin
      for (int port = 0; port < 4; port++) begin
        entry[32*port +: 32] = 32'd1 << ((lane + 8 * port) % 32);
        entry[128 + 32*port +: 32] = 32'd1 << ((lane + 8 * port + 5) % 32);
      end
      send_table(32 + lane, 4'hF, entry);
    end
    send_table(0, 4'hF, {8{32'hFFFF_FFFF}});
    start_tile();
    for (int lane = 0; lane < 32; lane++)
      lanes[8*lane +: 8] = 8'(8 * lane + 1);
    encode_vector(lanes, RAW);
    for (int lane = 0; lane < 32; lane++)
      lanes[8*lane +: 8] = 8'(255 - 8 * lane);
    encode_vector(lanes, RAW);
    lane_tile = place_tile(0, 1'b0);
    start_tile();
    for (int vector = 0; vector < 16; vector++)
      encode_vector(random_vector(100) | {32{8'h01}}, RAW);
    full_tile = place_tile(16, 1'b0);

    // Run-length records of 4 to 15 pairs, zero runs of every length, the last lane set
    start_tile();
    for (int pairs = 4; pairs <= 15; pairs++) begin
      for (int shift = 0; shift < 3; shift++) begin
        lanes = vector_with_count(pairs);
        lanes[8*31 +: 8] = 8'(8'h80 | pairs);
        lanes[8*(pairs + shift) +: 8] = 8'd0;
        lanes[8*shift +: 8] = 8'(8'h40 | shift);
        encode_vector(lanes, lane_count(lanes) <= 15 ? RUN_LENGTH : BITMASK);
      end
    end
    run_tile = place_tile(40, 1'b0);

    // Run-length records whose last pair lands on each lane, with every count of pairs that fits
    start_tile();
    for (int last = 0; last < 32; last++) begin
      for (int pairs = 1; pairs <= 15 && pairs <= last + 1; pairs++) begin
        lanes = '0;
        lanes[8*last +: 8] = 8'(8'h01 | (last << 1));
        while (lane_count(lanes) < pairs)
          lanes[8*random_below(last) +: 8] = 8'(random_range(1, 255));
        encode_vector(lanes, RUN_LENGTH);
      end
    end
    placed_tile = place_tile(100, 1'b1);

    // One-record tiles whose bytes after the record would place every further pair on one lane, the lane of the
    // record's last pair or an empty one. The tile ends at the record, so those bytes must change nothing.
    address = HALF_WORDS;
    for (int pairs = 1; pairs < 15; pairs++) begin
      for (int choice = -1; choice < 5; choice++) begin
        last_lane = choice < 0 ? pairs - 1 : last_lanes[choice];
        if (last_lane < pairs - 1 || (choice >= 0 && last_lane == pairs - 1))
          continue;
        for (int empty = 0; empty < 2; empty++) begin
          start_tile();
          lanes = '0;
          lanes[8*last_lane +: 8] = 8'(random_range(1, 127));
          while (lane_count(lanes) < pairs)
            lanes[8*random_below(last_lane) +: 8] = 8'(random_range(1, 127));
          encode_vector(lanes, RUN_LENGTH);
          target = last_lane;
          while (empty && lanes[8*target +: 8] != 8'd0)
            target = random_below(32);
          build_bytes.push_back(8'((target - last_lane + 31) % 32));
          build_bytes.push_back(8'(128 + pairs));
          for (int further = pairs + 1; further < 15; further++) begin
            build_bytes.push_back(8'd31);
            build_bytes.push_back(8'(128 + further));
          end
          further_tiles.push_back(place_tile(address, 1'b0));
          address += int'(further_tiles[further_tiles.size() - 1].length);
        end
      end
    end
    publish_half(address);
    wait_idle();

    for (int lane = 0; lane < 32; lane++)
      send_desc(tile_desc(lane_tile, 4'hF, 32 + lane, 1'b0));
    send_desc(tile_desc(full_tile, 4'hF, 0, 1'b0));
    for (int slice = 0; slice < SLICES; slice++)
      send_desc(tile_desc(full_tile, 1 << slice, 0, 1'b0));
    send_desc(tile_desc(run_tile, 4'hF, 0, 1'b0));
    send_desc(tile_desc(placed_tile, 4'hF, 0, 1'b0));
    foreach (further_tiles[index])
      send_desc(tile_desc(further_tiles[index], 4'hF, 0, 1'b0));
    wait_idle();
    $display("[%0d] lanes: each lane singled out at every leaf port, body and tail masks", cycle);
    $display("[%0d] lanes: %0d run-length records with further pairs past their count", cycle, further_tiles.size());
  endtask

  // Random mix
  function automatic int random_density();
    case (random_below(7))
      0: return 0;
      1: return 5;
      2: return 15;
      3: return 30;
      4: return 50;
      5: return 80;
      default: return 100;
    endcase
  endfunction

  function automatic void random_configuration();
    case (random_below(9))
      0: send_readback(REG_ID, CHECK_EXACT);
      1: send_readback(REG_CAPABILITY, CHECK_CAPABILITY);
      2: send_readback(REG_SCRATCH, CHECK_EXACT);
      3: send_readback(REG_HALF_STATE + random_below(4), CHECK_ADDRESS);
      4: send_readback(8'h07 + random_below(249), CHECK_EXACT);
      5: send_register_write(random_below(7), random32());
      6: send_register_write(8'h07 + random_below(249), random32());
      7: send_table(random_below(64), 0, random_entry());
      default: send_register_write(REG_SCRATCH, random32());
    endcase
  endfunction

  function automatic void random_round(int half);
    tile_t tiles [$];
    tile_t tile;
    int address;
    int limit;
    int count;
    int density;
    int kind;
    int vectors;
    int length;
    int slices;
    int bad;
    logic [255:0] lanes;
    address = half * HALF_WORDS + random_below(32);
    limit = half * HALF_WORDS + HALF_WORDS;
    count = random_range(1, 6);
    for (int index = 0; index < count; index++) begin
      start_tile();
      density = random_density();
      bad = chance(10) ? random_range(0, 40) : -1;
      vectors = random_range(1, 40);
      for (int vector = 0; vector < vectors; vector++) begin
        if (vector == bad)
          bad_record(random_below(12));
        lanes = random_vector(density);
        kind = chance(10) ? RAW : SHORTEST;
        if (lane_count(lanes) <= 15 && chance(20))
          kind = RUN_LENGTH;
        encode_vector(lanes, kind);
      end
      tile = prepare_tile(address, chance(10) ? random_range(1, 2) : 0);
      if (address + int'(tile.length) + 1 > limit)
        break;
      push_tile(tile, 1'b0);
      tiles.push_back(tile);
      address += int'(tile.length);
      if (chance(30))
        random_configuration();
    end
    publish_half(address);
    foreach (tiles[index])
      tiles[index].epoch = host_epoch[half];
    count = random_range(1, 8);
    for (int index = 0; index < count; index++) begin
      tile = tiles[random_below(tiles.size())];
      slices = random_range(1, 15);
      vectors = int'(tile.vectors);
      length = int'(tile.length);
      if (chance(15))
        vectors = random_range(1, vectors);
      else if (chance(5))
        vectors = vectors + 1;
      if (chance(5))
        length = length + random_range(-1, 1);
      if (chance(6))
        send_desc(changed_desc(tile, chance(50) ? 0 : slices, random_below(16), 1'b0, tile.start,
                               chance(50) ? 0 : length, chance(50) ? 0 : vectors, 2 + random_below(2), tile.epoch));
      else if (chance(5))
        send_desc(changed_desc(tile, slices, random_below(16), 1'b0, tile.start, length, vectors, 0, !tile.epoch));
      else
        send_desc(changed_desc(tile, slices, random_below(16), 1'b0, tile.start, length, vectors, random_below(2),
                               tile.epoch));
    end
    case (random_below(10))
      0, 1: send_desc(release_only_desc(half, host_epoch[half]));
      2: begin
        tile = tiles[0];
        send_desc(changed_desc(tile, 4'hF, 0, 1'b1, tile.start, tile.length, 0, 0, tile.epoch));
        send_desc(release_only_desc(half, host_epoch[half]));
      end
      default: send_desc(tile_desc(tiles[random_below(tiles.size())], random_range(1, 15), random_below(16), 1'b1));
    endcase
  endfunction

  task automatic run_random();
    int rounds;
    bit reset_done;
    bring_up();
    fill_gap_percent = random_range(0, 30);
    desc_gap_percent = random_range(0, 30);
    withdraw_percent = random_range(0, 10);
    stat_stall_percent = random_range(0, 40);
    $display("[%0d] random: gaps fill %0d%% descriptor %0d%%, withdraw %0d%%, status stalls %0d%%", cycle,
             fill_gap_percent, desc_gap_percent, withdraw_percent, stat_stall_percent);
    write_tables(0, 16);
    wait_idle();
    reset_done = 1'b0;
    rounds = 40;
    for (int round = 0; round < rounds; round++) begin
      while (desc_queue.size() > 12 || fill_queue.size() > 200)
        @(negedge clk);
      if (round > 2 && chance(15)) begin
        wait_idle();
        for (int index = 0; index < 3; index++)
          send_table(random_below(16), random_range(1, 15), random_entry());
        send_readback(REG_ID, CHECK_EXACT);
        wait_idle();
        $display("[%0d] random: tables rewritten between rounds", cycle);
      end
      if (round > 4 && !reset_done && chance(20)) begin
        wait_cycles(random_range(0, 100));
        $display("[%0d] random: reset in mid-traffic", cycle);
        reset_done = 1'b1;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        write_tables(0, 16);
      end
      if (chance(20)) begin
        stat_hold_low = 1'b1;
        wait_cycles(random_range(10, 200));
        stat_hold_low = 1'b0;
      end
      random_round(random_below(2));
      $display("[%0d] random: round %0d queued, %0d completions so far", cycle, round, completions_seen);
    end
    wait_idle();
    stat_stall_percent = 0;
    read_all_registers();
  endtask

  // Golden case from the reference model
  task automatic run_golden();
    int fills;
    int descriptors;
    int leaves;
    int records;
    fill_beat_t beat;

    bring_up();
    $readmemh("tests/cases/golden_fill.hex", golden_fill);
    $readmemh("tests/cases/golden_desc.hex", golden_desc);
    $readmemh("tests/cases/golden_leaf.hex", golden_leaf);
    $readmemh("tests/cases/golden_status.hex", golden_status);
    fills = int'(golden_fill[0]);
    descriptors = int'(golden_desc[0]);
    leaves = int'(golden_leaf[0]);
    records = int'(golden_status[0]);
    if (fills == 0 || fills > 4095 || descriptors == 0 || descriptors > 1023 || leaves == 0 || leaves > 16383
        || records == 0 || records > 1023) begin
      fail($sformatf("golden: files missing or of unexpected size (%0d %0d %0d %0d)", fills, descriptors, leaves,
                     records));
      return;
    end
    for (int index = 1; index <= leaves; index++)
      golden_port[golden_leaf[index][295:288]].push_back(golden_leaf[index][287:0]);
    for (int index = 1; index <= records; index++) begin
      if (golden_status[index][63:60] == 4'd1)
        golden_completion.push_back(golden_status[index]);
      else
        golden_fill_record.push_back(golden_status[index]);
    end
    golden_active = 1'b1;
    for (int index = 1; index <= fills; index++)
      send_fill(golden_fill[index][271:256], golden_fill[index][255:0], CHECK_EXACT);
    for (int index = 1; index <= descriptors; index++)
      send_desc(golden_desc[index]);
    $display("[%0d] golden: %0d fill beats, %0d descriptors, %0d leaf vectors, %0d status records", cycle, fills,
             descriptors, leaves, records);
    wait_idle();
    for (int port = 0; port < LEAF_PORTS; port++)
      if (golden_port[port].size() != 0)
        fail($sformatf("golden: leaf %0d ended %0d vectors short of the model", port, golden_port[port].size()));
    if (golden_completion.size() != 0 || golden_fill_record.size() != 0)
      fail($sformatf("golden: %0d completions and %0d fill-side records missing", golden_completion.size(),
                     golden_fill_record.size()));
    golden_active = 1'b0;
    $display("[%0d] golden: every leaf port and status record matched the model", cycle);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    initial_reset = 1'b1;
    low_edges = 0;
    high_edges = 99;
    extract_width = 24;
    last_progress = 0;
    checkpoint_cycle = 0;
    fill_offered = 1'b0;
    desc_offered = 1'b0;
    fill_gap_percent = 0;
    desc_gap_percent = 0;
    withdraw_percent = 0;
    stat_stall_percent = 0;
    stat_hold_low = 1'b0;
    idle_garbage = 1'b1;
    fill_captures = 0;
    desc_captures = 0;
    last_fill_capture = 0;
    last_desc_capture = 0;
    desc_blocked_cycles = 0;
    fill_blocked_cycles = 0;
    desc_total = 0;
    completions_seen = 0;
    fill_records_seen = 0;
    captured_since_reset = 0;
    completed_since_reset = 0;
    stat_waiting = 1'b0;
    strobe_logging = 1'b0;
    golden_active = 1'b0;
    next_tag = 0;
    host_epoch[0] = 1'b0;
    host_epoch[1] = 1'b0;
    half_epoch[0] = 1'b0;
    half_epoch[1] = 1'b0;
    half_published[0] = 1'b0;
    half_published[1] = 1'b0;
    scratch = '0;
    done_count = '0;
    error_count = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_vectors[slice] = 0;
      for (int layer = 0; layer < MASK_LAYERS; layer++) begin
        table_known[slice][layer] = 1'b0;
        table_written[slice][layer] = 0;
        table_entry[slice][layer] = '0;
      end
    end
    for (int address = 0; address < STORE_WORDS; address++) begin
      store_known[address] = 1'b0;
      store_written[address] = 0;
      store_word[address] = '0;
    end
    rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_header = '0;
    fill_data = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    stat_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    void'(random32());
    cycle_limit = 400000;
    $display("[0] %s: seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    test_index = 0;
    if (test_name == "workload")
      test_index = 1;
    if (test_name == "latency")
      test_index = 2;
    if (test_name == "extract")
      test_index = 3;
    if (test_name == "reset")
      test_index = 4;
    if (test_name == "interlock")
      test_index = 5;
    if (test_name == "errors")
      test_index = 6;
    if (test_name == "credits")
      test_index = 7;
    if (test_name == "status")
      test_index = 8;
    if (test_name == "tables")
      test_index = 9;
    if (test_name == "lanes")
      test_index = 10;
    if (test_name == "random")
      test_index = 11;
    if (test_name == "golden")
      test_index = 12;
    if (test_name == "short_tiles")
      test_index = 13;
    if (test_index == 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1'b1;
  end

  // Run workload
  initial begin
    wait (started);
    if (test_index == 1) begin
      run_workload();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run latency
  initial begin
    wait (started);
    if (test_index == 2) begin
      run_latency();
      run_bank_order();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run extract
  initial begin
    wait (started);
    if (test_index == 3) begin
      run_extract();
      wait_idle();
      run_short_tiles();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run reset
  initial begin
    wait (started);
    if (test_index == 4) begin
      run_reset();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run interlock
  initial begin
    wait (started);
    if (test_index == 5) begin
      run_interlock();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run errors
  initial begin
    wait (started);
    if (test_index == 6) begin
      run_errors();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run credits
  initial begin
    wait (started);
    if (test_index == 7) begin
      run_credits();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run status
  initial begin
    wait (started);
    if (test_index == 8) begin
      run_status();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run tables
  initial begin
    wait (started);
    if (test_index == 9) begin
      run_tables();
      run_table_order();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run lanes
  initial begin
    wait (started);
    if (test_index == 10) begin
      run_lanes();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run random
  initial begin
    wait (started);
    if (test_index == 11) begin
      run_random();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run golden
  initial begin
    wait (started);
    if (test_index == 12) begin
      run_golden();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

  // Run short tiles
  initial begin
    wait (started);
    if (test_index == 13) begin
      run_short_tiles();
      wait_idle();
      wait_cycles(16);
      finish_run();
    end
  end

endmodule
