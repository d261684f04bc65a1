// Configuration parser and registers
module wbd_config (
  input              clk,
  input              reset_n,
  input              scan_en,

  input              head_valid,
  input      [1:0]   head_kind,
  input      [11:0]  head_field,
  input      [255:0] head_data,
  output             config_done,

  input      [31:0]  half_state,
  input      [31:0]  done_count,
  input      [31:0]  error_count,
  input      [31:0]  credits,

  output             record_valid,
  output reg [63:0]  record_data,
  input              record_taken,

  input      [3:0]   queue_room,
  input      [3:0]   tile_ahead,
  input      [3:0]   table_finished,
  output     [3:0]   table_waiting,
  output             table_entering,
  output     [3:0]   table_push,
  output reg [255:0] table_data,
  output reg [5:0]   table_layer
);

  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_READ = 2'd2;
  localparam [1:0] KIND_TABLE = 2'd3;

  localparam [31:0] BLOCK_ID = 32'h5742_4401;
  localparam [7:0] EXTRACT_WIDTH = wbd_pkg::EXTRACT_WIDTH;
  localparam [31:0] CAPABILITY = {8'd0, 8'd64, 8'd4, EXTRACT_WIDTH};

  localparam [3:0] CODE_UNKNOWN = 4'd4;
  localparam [3:0] CODE_READ_ONLY = 4'd5;
  localparam [3:0] CODE_NO_SLICE = 4'd6;

  reg  [31:0] scratch;
  reg  [31:0] read_value;
  reg  [3:0]  table_pending;
  reg  [3:0]  table_entered;

  wire [7:0]  address = head_field[7:0];
  wire [3:0]  slices = head_field[11:8];
  wire        known = address < 8'd7;
  wire        is_write = head_valid & (head_kind == KIND_WRITE);
  wire        is_read = head_valid & (head_kind == KIND_READ);
  wire        is_table = head_valid & (head_kind == KIND_TABLE);
  wire        scratch_write = is_write & (address == 8'd2);
  wire        read_back = is_read & known;
  wire        table_error = is_table & (slices == 4'd0);
  wire        table_head = is_table & ~table_error;
  wire        table_free = table_pending == 4'd0;
  wire        table_owner = table_free | (table_entered != 4'd0);
  wire [3:0]  table_open = queue_room & ~tile_ahead;
  wire        table_load = table_head & table_free & (table_entered == 4'd0);
  wire        table_clk;

  // Register file
  always @(*) begin
    case (address[2:0])
      3'd0: read_value = BLOCK_ID;
      3'd1: read_value = CAPABILITY;
      3'd2: read_value = scratch;
      3'd3: read_value = half_state;
      3'd4: read_value = done_count;
      3'd5: read_value = error_count;
      default: read_value = credits;
    endcase
  end

  always @(posedge clk) begin
    if (!reset_n)
      scratch <= 32'd0;
    else if (scratch_write)
      scratch <= head_data[31:0];
  end

  // Readback and configuration error records
  assign record_valid = (is_write & ~scratch_write) | is_read | table_error;

  always @(*) begin
    record_data = 64'd0;
    if (read_back) begin
      record_data[63:60] = 4'd2;
      record_data[39:32] = address;
      record_data[31:0] = read_value;
    end else begin
      record_data[63:60] = 4'd3;
      record_data[41:40] = head_kind;
      if (is_table) begin
        record_data[11:8] = CODE_NO_SLICE;
      end else begin
        record_data[39:32] = address;
        record_data[11:8] = (known & is_write) ? CODE_READ_ONLY : CODE_UNKNOWN;
      end
    end
  end

  // Enter each named slice's queue as soon as it has room and no tile command decided earlier waits for it
  assign table_waiting = table_head ? (slices & ~table_entered) : 4'd0;
  assign table_push = table_owner ? (table_waiting & table_open) : 4'd0;
  assign table_entering = table_head & table_owner & ((table_waiting & ~table_open) == 4'd0);

  always @(posedge clk) begin
    if (!reset_n)
      table_entered <= 4'd0;
    else if (table_entering)
      table_entered <= 4'd0;
    else
      table_entered <= table_entered | table_push;
  end

  // Mask-table buffer, held until every named slice has sent its eight beats
  always @(posedge clk) begin
    if (!reset_n)
      table_pending <= 4'd0;
    else
      table_pending <= (table_pending & ~table_finished) | table_push;
  end

  wbd_clock_gate u_gate_table (
    .clk        (clk),
    .enable     (table_load),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always @(posedge table_clk) begin
    table_data <= head_data;
    table_layer <= head_field[5:0];
  end

  // Beat done
  assign config_done = scratch_write | (record_valid & record_taken) | table_entering;

endmodule
