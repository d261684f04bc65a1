// Fill port
module wbd_fill_port (
  input          clk,
  input          reset_n,
  input          port_enable,
  input          scan_en,

  input          fill_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  [15:0]  fill_header,
  // verilator lint_on UNUSEDSIGNAL
  input  [255:0] fill_data,
  output         fill_ready,

  output reg         head_valid,
  output reg [1:0]   head_kind,
  output reg [11:0]  head_field,
  output reg [255:0] head_data,
  input              config_done,

  input  [1:0]   half_open,
  output         write_request,
  output         write_force,
  output         write_publish,
  output         write_half,
  output [1:0]   write_bank,
  output [7:0]   write_row,
  input          write_grant
);

  reg         head_publish;
  reg         back_valid;
  reg [1:0]   back_kind;
  reg         back_publish;
  reg [11:0]  back_field;
  reg [255:0] back_data;
  reg [2:0]   wait_cycles;

  wire push;
  wire pop;
  wire head_load;
  wire back_load;
  wire head_clk;
  wire back_clk;

  // Holding buffer
  assign fill_ready = port_enable & ~back_valid;
  assign push = fill_valid & fill_ready;
  assign pop = head_valid & (write_grant | config_done);
  assign head_load = (pop & (back_valid | push)) | (~head_valid & push);
  assign back_load = push & head_valid & ~pop;

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      back_valid <= back_load | (back_valid & ~pop);
    end
  end

  wbd_clock_gate u_gate_head (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  wbd_clock_gate u_gate_back (
    .clk        (clk),
    .enable     (back_load),
    .test_enable(scan_en),
    .gated_clk  (back_clk)
  );

  // Keep the header fields that some beat uses, which leaves out bit 12
  always @(posedge head_clk) begin
    head_kind <= back_valid ? back_kind : fill_header[15:14];
    head_publish <= back_valid ? back_publish : fill_header[13];
    head_field <= back_valid ? back_field : fill_header[11:0];
    head_data <= back_valid ? back_data : fill_data;
  end

  always @(posedge back_clk) begin
    back_kind <= fill_header[15:14];
    back_publish <= fill_header[13];
    back_field <= fill_header[11:0];
    back_data <= fill_data;
  end

  // Weight word at the head
  assign write_half = head_field[9];
  assign write_bank = head_field[1:0];
  assign write_row = head_field[9:2];
  assign write_publish = head_publish;
  assign write_request = head_valid & (head_kind == 2'd0) & half_open[write_half];

  // Count the cycles that the word has lost its bank to reads, then force the write
  always @(posedge clk) begin
    if (!reset_n || !write_request || write_grant)
      wait_cycles <= 3'd0;
    else if (wait_cycles != 3'd4)
      wait_cycles <= wait_cycles + 3'd1;
  end

  assign write_force = write_request & (wait_cycles == 3'd4);

endmodule
