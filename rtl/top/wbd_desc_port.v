// Descriptor port
module wbd_desc_port (
  input         clk,
  input         reset_n,
  input         port_enable,
  input         scan_en,

  input         desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  [63:0] desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output        desc_ready,
  output        capture,

  input         status_room,
  input  [1:0]  half_epoch,
  input  [1:0]  half_published,
  input  [3:0]  queue_room,
  input  [3:0]  table_waiting,
  input         table_entering,
  output [3:0]  tile_ahead,

  output        accept,
  output        reject,
  output [1:0]  reject_code,
  output [3:0]  queue_push,
  output [3:0]  readers,
  output        release_half,
  output        half,
  output        epoch,
  output [7:0]  tag,
  output [9:0]  tile_start,
  output [9:0]  tile_length,
  output [15:0] tile_vectors,
  output [5:0]  tile_layer
);

  reg         held;
  reg  [9:0]  start;
  reg  [9:0]  length;
  reg  [15:0] vectors;
  reg  [5:0]  layer;
  reg         reserved_format;
  reg         descriptor_epoch;
  reg         release_flag;
  reg  [3:0]  slices;
  reg         release_only;
  reg  [7:0]  descriptor_tag;
  reg         decided;
  reg         before_table;

  wire        hold_clk;
  wire [10:0] end_word;
  wire        field_error;
  wire        published;
  wire        epoch_match;
  wire        table_first;
  wire [3:0]  blocked;
  wire        room;
  wire        push;

  // Holding register
  assign desc_ready = port_enable & ~held & status_room;
  assign capture = desc_valid & desc_ready;

  always @(posedge clk) begin
    if (!reset_n)
      held <= 1'b0;
    else
      held <= capture | (held & ~push & ~reject);
  end

  wbd_clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always @(posedge hold_clk) begin
    start <= desc_data[9:0];
    length <= desc_data[19:10];
    vectors <= desc_data[35:20];
    layer <= desc_data[41:36];
    reserved_format <= desc_data[43];
    descriptor_epoch <= desc_data[44];
    release_flag <= desc_data[45];
    slices <= desc_data[49:46];
    release_only <= desc_data[50];
    descriptor_tag <= desc_data[63:56];
  end

  // Field checks
  assign end_word = {2'b00, start[8:0]} + {1'b0, length};
  assign field_error = ~release_only & ((slices == 4'd0) | (length == 10'd0) | (end_word > 11'd512) | (vectors == 16'd0) | reserved_format);

  // Epoch rule, decided once
  assign published = half_published[start[9]];
  assign epoch_match = descriptor_epoch == half_epoch[start[9]];

  assign accept = held & ~decided & ~field_error & published & epoch_match;
  assign reject = held & ~decided & (field_error | (published ^ epoch_match));
  assign reject_code = field_error ? 2'd1 : 2'd2;

  // Remember an accepted descriptor until its tile command is pushed
  always @(posedge clk) begin
    if (!reset_n)
      decided <= 1'b0;
    else
      decided <= (accept | decided) & ~push;
  end

  // Order a waiting descriptor against the table write at the fill head. A table write that reaches the head
  // in the decision's cycle goes first.
  always @(posedge clk) begin
    before_table <= (table_waiting == 4'd0) | table_entering | (before_table & ~accept);
  end

  assign table_first = ~(decided & before_table);
  assign blocked = table_first ? table_waiting : 4'd0;
  assign tile_ahead = (decided & before_table) ? readers : 4'd0;

  // Push into the command queue of every selected slice at once
  assign room = release_only | (&((queue_room & ~blocked) | ~slices));
  assign push = (accept | decided) & room;

  // Accepted descriptor
  assign readers = release_only ? 4'd0 : slices;
  assign queue_push = push ? readers : 4'd0;
  assign release_half = release_flag | release_only;
  assign half = start[9];
  assign epoch = descriptor_epoch;
  assign tag = descriptor_tag;
  assign tile_start = start;
  assign tile_length = length;
  assign tile_vectors = vectors;
  assign tile_layer = layer;

endmodule
