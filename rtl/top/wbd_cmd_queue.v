// Slice command queue
module wbd_cmd_queue (
  input             clk,
  input             reset_n,

  input             push_tile,
  input             push_table,
  input      [9:0]  tile_start,
  input      [9:0]  tile_length,
  input      [15:0] tile_vectors,
  input      [5:0]  tile_layer,
  input             pop,
  output            room,

  output reg        head_valid,
  output reg        head_table,
  output reg [9:0]  head_start,
  output reg [9:0]  head_length,
  output reg [15:0] head_vectors,
  output reg [5:0]  head_layer
);

  reg        back_valid;
  reg        back_table;
  reg [9:0]  back_start;
  reg [9:0]  back_length;
  reg [15:0] back_vectors;
  reg [5:0]  back_layer;

  wire push = push_tile | push_table;
  wire done = head_valid & pop;
  wire head_load = (done & (back_valid | push)) | (~head_valid & push);
  wire back_load = push & head_valid & ~done;

  // Two entries, head first
  assign room = ~back_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~done);
      back_valid <= back_load | (back_valid & ~done);
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_table <= back_valid ? back_table : push_table;
      head_start <= back_valid ? back_start : tile_start;
      head_length <= back_valid ? back_length : tile_length;
      head_vectors <= back_valid ? back_vectors : tile_vectors;
      head_layer <= back_valid ? back_layer : tile_layer;
    end
  end

  always @(posedge clk) begin
    if (back_load) begin
      back_table <= push_table;
      back_start <= tile_start;
      back_length <= tile_length;
      back_vectors <= tile_vectors;
      back_layer <= tile_layer;
    end
  end

endmodule
