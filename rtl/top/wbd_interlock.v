// Half interlock
module wbd_interlock (
  input         clk,
  input         reset_n,

  input         accept,
  input         accept_half,
  input  [3:0]  accept_readers,
  input         accept_release,

  input         publish,
  input         publish_half,

  input  [3:0]  reader_done,
  input  [3:0]  reader_done_half,

  output [1:0]  half_epoch,
  output [1:0]  half_published,
  output [1:0]  half_open,
  output [31:0] half_state
);

  reg [1:0] epoch;
  reg [1:0] published;
  reg [1:0] publishing;
  reg [5:0] readers [0:1];
  reg [2:0] added [0:1];
  reg [2:0] removed [0:1];

  integer h;
  integer s;

  // Count the readers that join and leave each half
  always @(*) begin
    for (h = 0; h < 2; h = h + 1) begin
      added[h] = 3'd0;
      removed[h] = 3'd0;
      for (s = 0; s < 4; s = s + 1) begin
        if (accept && (accept_half == h[0]) && accept_readers[s])
          added[h] = added[h] + 3'd1;
        if (reader_done[s] && (reader_done_half[s] == h[0]))
          removed[h] = removed[h] + 3'd1;
      end
    end
  end

  // Publish in the cycle after the publishing word is written, which is two edges after its grant
  always @(posedge clk) begin
    for (h = 0; h < 2; h = h + 1) begin
      if (!reset_n) begin
        epoch[h] <= 1'b0;
        published[h] <= 1'b0;
        publishing[h] <= 1'b0;
        readers[h] <= 6'd0;
      end else begin
        publishing[h] <= publish & (publish_half == h[0]);
        if (publishing[h])
          epoch[h] <= ~epoch[h];
        if (publishing[h])
          published[h] <= 1'b1;
        else if (accept && accept_release && (accept_half == h[0]))
          published[h] <= 1'b0;
        readers[h] <= readers[h] + {3'd0, added[h]} - {3'd0, removed[h]};
      end
    end
  end

  assign half_epoch = epoch;
  assign half_published = published;
  assign half_open = ~published & ~publishing & {readers[1] == 6'd0, readers[0] == 6'd0};
  assign half_state = {2'd0, readers[1], 5'd0, ~published[1], published[1], epoch[1],
                       2'd0, readers[0], 5'd0, ~published[0], published[0], epoch[0]};

endmodule
