// Fetch engines and bank arbiter
module wbd_fetch (
  input          clk,
  input          reset_n,
  input          scan_en,

  input  [3:0]   queue_valid,
  input  [3:0]   queue_table,
  input  [39:0]  queue_start,
  input  [39:0]  queue_length,
  input  [63:0]  queue_vectors,
  input  [23:0]  queue_layer,
  output [3:0]   queue_pop,

  input  [255:0] table_data,
  input  [5:0]   table_layer,
  output [3:0]   table_finished,

  input          write_request,
  input          write_force,
  input  [1:0]   write_bank,
  output         write_grant,

  output reg [3:0]  read_enable,
  output reg [31:0] read_row,
  output [3:0]   select_valid,
  output [7:0]   select_bank,
  output [3:0]   reader_done,
  output [3:0]   reader_done_half,

  output [3:0]   cmd_valid,
  output [191:0] cmd_data,
  input  [3:0]   credit_return,
  input  [3:0]   cmd_credit_return,
  output [31:0]  credits
);

  wire [3:0]  request;
  wire [39:0] request_address;
  reg  [3:0]  grant;
  reg  [3:0]  want;
  reg  [3:0]  winner;
  reg  [3:0]  candidate [0:3];
  reg  [1:0]  winner_index [0:3];
  reg  [1:0]  turn [0:3];
  reg  [1:0]  slot;
  reg         found;
  reg         blocked;

  integer b;
  integer k;
  integer s;
  integer t;

  // Bank arbiter: round robin per bank, and every slice asking for the winner's address gets the same read
  always @(*) begin
    winner = 4'd0;
    for (b = 0; b < 4; b = b + 1) begin
      blocked = write_force & (write_bank == b[1:0]);
      want[b] = 1'b0;
      for (s = 0; s < 4; s = s + 1) begin
        want[b] = want[b] | (request[s] & (request_address[10*s +: 2] == b[1:0]));
        candidate[b][s] = request[s] & (request_address[10*s +: 2] == b[1:0]) & ~blocked;
      end
      found = 1'b0;
      winner_index[b] = turn[b];
      for (k = 0; k < 4; k = k + 1) begin
        slot = turn[b] + k[1:0];
        if (!found && candidate[b][slot]) begin
          found = 1'b1;
          winner_index[b] = slot;
        end
      end
      read_enable[b] = found;
      if (found)
        winner[winner_index[b]] = 1'b1;
      read_row[8*b +: 8] = request_address[10*winner_index[b] + 2 +: 8];
    end
    for (s = 0; s < 4; s = s + 1) begin
      grant[s] = 1'b0;
      for (t = 0; t < 4; t = t + 1) begin
        if (winner[t] && (request_address[10*s +: 10] == request_address[10*t +: 10]))
          grant[s] = request[s];
      end
    end
  end

  always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (!reset_n)
        turn[b] <= 2'd0;
      else if (read_enable[b])
        turn[b] <= winner_index[b] + 2'd1;
    end
  end

  // Fill writes take a bank that no slice asks for, or any bank once forced
  assign write_grant = write_request & (write_force | ~want[write_bank]);

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_engine
      reg        active;
      reg [9:0]  address;
      reg [9:0]  remaining;
      reg [6:0]  word_credit;
      reg [2:0]  cmd_credit;
      reg [2:0]  table_index;
      reg        credit_back;
      reg        cmd_credit_back;
      reg        beat_valid;
      reg [47:0] beat_data;
      reg        select;
      reg [1:0]  select_from;
      reg        last_read;
      reg        last_half;

      wire [9:0] start = queue_start[10*g +: 10];
      wire [9:0] length = queue_length[10*g +: 10];
      wire       head_tile = queue_valid[g] & ~queue_table[g];
      wire       head_table = queue_valid[g] & queue_table[g];
      wire       cmd_ready = cmd_credit != 3'd0;
      wire       word_ready = word_credit != 7'd0;
      wire       opening = ~active & head_tile & cmd_ready;
      wire       last = grant[g] & (active ? (remaining == 10'd1) : (length == 10'd1));
      wire       chaining = last & active & head_tile & cmd_ready;
      wire       tile_begin = opening | chaining;
      wire       table_beat = head_table & cmd_ready;
      wire       table_end = table_beat & (table_index == 3'd7);
      wire       beat = tile_begin | table_beat;
      wire       beat_clk;

      // Word request
      assign request[g] = word_ready & (active | opening);
      assign request_address[10*g +: 10] = active ? address : start;

      // Compute every next count before the grant, so that the grant only selects
      wire [9:0] address_next = address + 10'd1;
      wire [9:0] remaining_next = remaining - 10'd1;
      wire [9:0] start_next = start + 10'd1;
      wire [9:0] length_next = length - 10'd1;
      wire [6:0] word_credit_kept = word_credit + {6'd0, credit_back};
      wire [6:0] word_credit_spent = word_credit_kept - 7'd1;
      wire [2:0] cmd_credit_kept = cmd_credit + {2'd0, cmd_credit_back};
      wire [2:0] cmd_credit_spent = cmd_credit_kept - 3'd1;

      // Walk the tile, and take the next tile's command as the last word is granted
      always @(posedge clk) begin
        if (chaining) begin
          address <= start;
          remaining <= length;
        end else if (grant[g]) begin
          address <= active ? address_next : start_next;
          remaining <= active ? remaining_next : length_next;
        end else if (opening) begin
          address <= start;
          remaining <= length;
        end
      end

      always @(posedge clk) begin
        if (!reset_n)
          active <= 1'b0;
        else if (chaining)
          active <= 1'b1;
        else if (grant[g])
          active <= ~last;
        else if (opening)
          active <= 1'b1;
      end

      // Credits, with the slice's returns registered once
      always @(posedge clk) begin
        if (!reset_n) begin
          credit_back <= 1'b0;
          cmd_credit_back <= 1'b0;
          word_credit <= 7'd64;
          cmd_credit <= 3'd4;
        end else begin
          credit_back <= credit_return[g];
          cmd_credit_back <= cmd_credit_return[g];
          word_credit <= grant[g] ? word_credit_spent : word_credit_kept;
          cmd_credit <= beat ? cmd_credit_spent : cmd_credit_kept;
        end
      end

      // Command beat
      always @(posedge clk) begin
        if (!reset_n) begin
          table_index <= 3'd0;
          beat_valid <= 1'b0;
        end else begin
          if (table_beat)
            table_index <= table_index + 3'd1;
          beat_valid <= beat;
        end
      end

      wbd_clock_gate u_gate_beat (
        .clk        (clk),
        .enable     (beat),
        .test_enable(scan_en),
        .gated_clk  (beat_clk)
      );

      always @(posedge beat_clk) begin
        if (tile_begin)
          beat_data <= {2'd0, 14'd0, queue_layer[6*g +: 6], queue_vectors[16*g +: 16], length};
        else
          beat_data <= {2'd1, 5'd0, table_index, table_layer, table_data[32*table_index +: 32]};
      end

      // Read in flight: bank select for the crossbar, and the tile's last word for the interlock
      always @(posedge clk) begin
        if (!reset_n) begin
          select <= 1'b0;
          last_read <= 1'b0;
        end else begin
          select <= grant[g];
          last_read <= last;
        end
      end

      always @(posedge clk) begin
        select_from <= request_address[10*g +: 2];
        last_half <= request_address[10*g + 9];
      end

      assign queue_pop[g] = tile_begin | table_end;
      assign table_finished[g] = table_end;
      assign cmd_valid[g] = beat_valid;
      assign cmd_data[48*g +: 48] = beat_data;
      assign select_valid[g] = select;
      assign select_bank[2*g +: 2] = select_from;
      assign reader_done[g] = last_read;
      assign reader_done_half[g] = last_half;
      assign credits[8*g +: 8] = {1'b0, word_credit};
    end
  endgenerate

endmodule
