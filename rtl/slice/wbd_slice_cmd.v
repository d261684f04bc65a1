// Command queue and mask sets
module wbd_slice_cmd (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [47:0]  cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         cmd_credit_return,

  output             table_read,
  output             table_write,
  output     [5:0]   table_address,
  output     [255:0] table_write_data,
  input      [255:0] table_read_data,

  input              set_release,
  input              set_release_index,
  input      [1:0]   slot_busy,
  output     [511:0] mask_sets,

  output reg         tile_load,
  output reg         tile_load_set,
  output reg [9:0]   tile_words,
  output reg [15:0]  tile_vectors
);

  // Capture the beat at the boundary
  // Bits 47 and 45:41 are constant in both kinds of beat and are not kept.
  reg        in_valid;
  reg [41:0] in_beat;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= cmd_valid;
  end

  always @(posedge clk) begin
    in_beat <= {cmd_data[46], cmd_data[40:0]};
  end

  // Queue four beats
  reg  [41:0] entry_0;
  reg  [41:0] entry_1;
  reg  [41:0] entry_2;
  reg  [41:0] entry_3;
  reg  [1:0]  write_index;
  reg  [1:0]  read_index;
  reg  [2:0]  queued;

  wire [3:0] entry_load = {4{in_valid}} & (4'b0001 << write_index);
  wire [3:0] entry_clk;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      wbd_clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_load[entry]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[entry])
      );
    end
  endgenerate

  always @(posedge entry_clk[0]) begin
    entry_0 <= in_beat;
  end

  always @(posedge entry_clk[1]) begin
    entry_1 <= in_beat;
  end

  always @(posedge entry_clk[2]) begin
    entry_2 <= in_beat;
  end

  always @(posedge entry_clk[3]) begin
    entry_3 <= in_beat;
  end

  reg [41:0] head;

  always @(*) begin
    case (read_index)
      2'd0:    head = entry_0;
      2'd1:    head = entry_1;
      2'd2:    head = entry_2;
      default: head = entry_3;
    endcase
  end

  // Let a tile leave once the aligner's slot of its parity is free
  // Tile k takes slot and mask set k modulo 2, so its masks may still be on
  // their way when the aligner starts it. They arrive in time, because the
  // read below waits at most for the last vector of tile k-2 to leave the
  // expansion stage, at least two cycles before tile k's first vector.
  reg  [1:0] set_busy;
  reg        next_set;
  reg        read_set;
  reg  [2:0] waiting;

  wire       head_valid = (queued != 3'd0);
  wire       head_table = head[41];
  wire [2:0] head_index = head[40:38];
  wire       reads_wait = (waiting != 3'd0);
  wire       wait_full  = waiting[2];
  wire       pop        = head_valid && (head_table ? !reads_wait : (!slot_busy[next_set] && !wait_full));
  wire       pop_tile   = pop && !head_table;
  wire       pop_table  = pop && head_table;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_index       <= 2'd0;
      read_index        <= 2'd0;
      queued            <= 3'd0;
      cmd_credit_return <= 1'b0;
    end else begin
      if (in_valid)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
      queued            <= queued + {2'b00, in_valid} - {2'b00, pop};
      cmd_credit_return <= pop;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      next_set <= 1'b0;
    else if (pop_tile)
      next_set <= !next_set;
  end

  // Read each tile's masks in tile order as soon as its set is free
  // The release comes from the expansion stage's output, one cycle ahead of
  // the gating register that uses the set, so that a one-record tile between
  // two others still leaves time for the read. Releases come in tile order,
  // so one that arrives while a tile waits always frees that tile's set.
  wire set_free     = !set_busy[read_set];
  wire read_waiting = reads_wait && (set_free || set_release);
  wire read_at_pop  = pop_tile && !reads_wait && set_free;
  wire read         = read_waiting || read_at_pop;
  wire wait_push    = pop_tile && !read_at_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      set_busy <= 2'b00;
      read_set <= 1'b0;
    end else begin
      if (set_release)
        set_busy[set_release_index] <= 1'b0;
      if (read) begin
        set_busy[read_set] <= 1'b1;
        read_set           <= !read_set;
      end
    end
  end

  // Hold the layers of tiles that wait for their read
  reg  [5:0] wait_layer_0;
  reg  [5:0] wait_layer_1;
  reg  [5:0] wait_layer_2;
  reg  [5:0] wait_layer_3;
  reg  [1:0] wait_in;
  reg  [1:0] wait_out;
  reg  [5:0] wait_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      wait_in  <= 2'd0;
      wait_out <= 2'd0;
      waiting  <= 3'd0;
    end else begin
      if (wait_push)
        wait_in <= wait_in + 2'd1;
      if (read_waiting)
        wait_out <= wait_out + 2'd1;
      waiting <= waiting + {2'b00, wait_push} - {2'b00, read_waiting};
    end
  end

  always @(posedge clk) begin
    if (wait_push && wait_in == 2'd0)
      wait_layer_0 <= head[31:26];
    if (wait_push && wait_in == 2'd1)
      wait_layer_1 <= head[31:26];
    if (wait_push && wait_in == 2'd2)
      wait_layer_2 <= head[31:26];
    if (wait_push && wait_in == 2'd3)
      wait_layer_3 <= head[31:26];
  end

  always @(*) begin
    case (wait_out)
      2'd0:    wait_head = wait_layer_0;
      2'd1:    wait_head = wait_layer_1;
      2'd2:    wait_head = wait_layer_2;
      default: wait_head = wait_layer_3;
    endcase
  end

  // Stage the first seven masks of a table write
  wire [6:0] stage_load = {7{pop_table}} & (7'b0000001 << head_index);

  genvar mask;
  generate
    for (mask = 0; mask < 7; mask = mask + 1) begin : g_stage
      wire       stage_clk;
      reg [31:0] value;

      wbd_clock_gate u_gate (
        .clk        (clk),
        .enable     (stage_load[mask]),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
      );

      always @(posedge stage_clk) begin
        value <= head[31:0];
      end
    end
  endgenerate

  // Write the row on the last mask, or read it for a tile
  // A write leaves the queue only while no tile waits for its read, so the
  // tiles ahead of it read the old masks and never share a cycle with it.
  assign table_write      = pop_table && (head_index == 3'd7);
  assign table_read       = read;
  assign table_address    = reads_wait ? wait_head : head_table ? head[37:32] : head[31:26];
  assign table_write_data = {head[31:0], g_stage[6].value, g_stage[5].value, g_stage[4].value,
                             g_stage[3].value, g_stage[2].value, g_stage[1].value, g_stage[0].value};

  // Hand the tile to the aligner
  always @(posedge clk) begin
    if (!rst_n)
      tile_load <= 1'b0;
    else
      tile_load <= pop_tile;
  end

  always @(posedge clk) begin
    tile_load_set <= next_set;
    tile_words    <= head[9:0];
    tile_vectors  <= head[25:10];
  end

  // Load the set from the table in the cycle after its read
  reg read_done;
  reg read_done_set;

  always @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= read;
  end

  always @(posedge clk) begin
    read_done_set <= read_set;
  end

  reg [255:0] set_0;
  reg [255:0] set_1;
  wire        set_0_clk;
  wire        set_1_clk;

  wbd_clock_gate u_set_0_gate (
    .clk        (clk),
    .enable     (read_done && !read_done_set),
    .test_enable(scan_en),
    .gated_clk  (set_0_clk)
  );

  wbd_clock_gate u_set_1_gate (
    .clk        (clk),
    .enable     (read_done && read_done_set),
    .test_enable(scan_en),
    .gated_clk  (set_1_clk)
  );

  always @(posedge set_0_clk) begin
    set_0 <= table_read_data;
  end

  always @(posedge set_1_clk) begin
    set_1 <= table_read_data;
  end

  assign mask_sets = {set_1, set_0};

endmodule
