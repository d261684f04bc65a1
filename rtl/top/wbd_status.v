// Completion tracker and status queue
module wbd_status (
  input             clk,
  input             reset_n,
  input             port_enable,
  input             scan_en,

  input             capture,
  input             desc_ready,
  output            status_room,

  input             decide,
  input      [1:0]  decide_code,
  input      [3:0]  decide_slices,
  input             decide_release,
  input             decide_half,
  input             decide_epoch,
  input      [7:0]  decide_tag,

  input      [3:0]  done_valid,
  input      [3:0]  done_error,

  input             record_valid,
  // verilator lint_off UNUSEDSIGNAL
  input      [63:0] record_data,
  // verilator lint_on UNUSEDSIGNAL
  output            record_taken,

  output            stat_valid,
  output     [63:0] stat_data,
  input             stat_ready,

  output reg [31:0] done_count,
  output reg [31:0] error_count
);

  reg  [3:0]   occupancy;
  reg  [3:0]   done_back;
  reg  [3:0]   error_back;
  reg          counted_done;
  reg          counted_error;

  reg  [7:0]   entry_valid;
  reg  [1:0]   entry_code [0:7];
  reg  [3:0]   entry_pending [0:7];
  reg  [3:0]   entry_errors [0:7];
  reg  [7:0]   entry_release;
  reg  [7:0]   entry_half;
  reg  [7:0]   entry_epoch;
  reg  [7:0]   entry_tag [0:7];
  reg  [7:0]   oldest;
  reg  [2:0]   newest;

  reg  [1:0]   head_code;
  reg  [3:0]   head_errors;
  reg  [7:0]   head_tag;
  reg          complete;

  wire [11:0]  finished;
  reg  [7:0]   slot_full;
  wire [351:0] slot;

  wire [3:0]   complete_code;
  wire [43:0]  completion;
  wire         push;
  wire [43:0]  push_record;
  wire         pop;

  integer i;
  integer s;

  // Room for every record that a captured descriptor or a fill beat will place
  assign status_room = ~occupancy[3];
  assign record_taken = record_valid & ~complete & ((occupancy + {3'd0, desc_ready}) < 4'd8);

  always @(posedge clk) begin
    if (!reset_n)
      occupancy <= 4'd0;
    else
      occupancy <= occupancy + {3'd0, capture} + {3'd0, record_taken} - {3'd0, pop};
  end

  // Tracker, in capture order
  always @(posedge clk) begin
    if (!reset_n) begin
      done_back <= 4'd0;
      error_back <= 4'd0;
      entry_valid <= 8'd0;
      oldest <= 8'd1;
      newest <= 3'd0;
    end else begin
      done_back <= done_valid;
      error_back <= done_error;
      if (decide)
        newest <= newest + 3'd1;
      if (complete)
        oldest <= {oldest[6:0], oldest[7]};
      for (i = 0; i < 8; i = i + 1) begin
        if (decide && (newest == i[2:0]))
          entry_valid[i] <= 1'b1;
        else if (complete && oldest[i])
          entry_valid[i] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (decide) begin
      entry_code[newest] <= decide_code;
      entry_release[newest] <= decide_release;
      entry_half[newest] <= decide_half;
      entry_epoch[newest] <= decide_epoch;
      entry_tag[newest] <= decide_tag;
    end
  end

  // Keep each slice's tiles in flight as tracker positions, so that a done applies to its oldest
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_flight
      reg [2:0] position [0:7];
      reg [2:0] first;
      reg [2:0] next;

      always @(posedge clk) begin
        if (!reset_n) begin
          first <= 3'd0;
          next <= 3'd0;
        end else begin
          if (decide && decide_slices[g])
            next <= next + 3'd1;
          if (done_back[g])
            first <= first + 3'd1;
        end
      end

      always @(posedge clk) begin
        if (decide && decide_slices[g])
          position[next] <= newest;
      end

      assign finished[3*g +: 3] = position[first];
    end
  endgenerate

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (decide && (newest == i[2:0])) begin
        entry_pending[i] <= decide_slices;
        entry_errors[i] <= 4'd0;
      end else begin
        for (s = 0; s < 4; s = s + 1) begin
          if (done_back[s] && (finished[3*s +: 3] == i[2:0])) begin
            entry_pending[i][s] <= 1'b0;
            entry_errors[i][s] <= error_back[s];
          end
        end
      end
    end
  end

  // Completion record of the oldest entry
  always @(*) begin
    complete = 1'b0;
    head_code = 2'd0;
    head_errors = 4'd0;
    head_tag = 8'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (oldest[i]) begin
        complete = entry_valid[i] & (entry_pending[i] == 4'd0);
        head_code = entry_code[i];
        head_errors = entry_errors[i];
        head_tag = entry_tag[i];
      end
    end
  end

  assign complete_code = (head_code != 2'd0) ? {2'd0, head_code} : ((head_errors != 4'd0) ? 4'd3 : 4'd0);
  assign completion = {2'd1, 23'd0, |(oldest & entry_release), |(oldest & entry_epoch), |(oldest & entry_half),
                       head_errors, complete_code, head_tag};

  // Count a completion from the second cycle after its record. A DONE_COUNT or ERROR_COUNT readback placed in
  // the cycle right after the record leaves the status port behind it without counting it.
  always @(posedge clk) begin
    if (!reset_n) begin
      counted_done <= 1'b0;
      counted_error <= 1'b0;
      done_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      counted_done <= complete & (complete_code == 4'd0);
      counted_error <= complete & (complete_code != 4'd0);
      if (counted_done)
        done_count <= done_count + 32'd1;
      if (counted_error)
        error_count <= error_count + 32'd1;
    end
  end

  // Status queue: slot 0 drives the port, and a pop shifts every slot down. A slot keeps bits 61:60 and
  // 41:0 of a record, the only ones that a record kind can set.
  assign push = complete | record_taken;
  assign push_record = complete ? completion : {record_data[61:60], record_data[41:0]};
  assign pop = stat_valid & stat_ready;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_slot
      wire       above = (g == 7) ? 1'b0 : slot_full[(g + 1) % 8];
      wire       below = (g == 0) ? 1'b1 : slot_full[(g + 7) % 8];
      wire       at_end = slot_full[g] & ~above;
      wire       at_free = ~slot_full[g] & below;
      wire       load = pop ? (above | (push & at_end)) : (push & at_free);
      wire       slot_clk;
      reg [43:0] value;

      always @(posedge clk) begin
        if (!reset_n)
          slot_full[g] <= 1'b0;
        else if (pop)
          slot_full[g] <= above | (push & at_end);
        else
          slot_full[g] <= slot_full[g] | (push & at_free);
      end

      wbd_clock_gate u_gate_slot (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      // A loading slot shifts whenever the slot above is full, since a push then lands higher up
      always @(posedge slot_clk) begin
        value <= above ? slot[44*((g + 1) % 8) +: 44] : push_record;
      end

      assign slot[44*g +: 44] = value;
    end
  endgenerate

  // Offer nothing from the first cycle of the reset register, before the slots clear
  assign stat_valid = slot_full[0] & port_enable;
  assign stat_data = {2'd0, slot[43:42], 18'd0, slot[41:0]};

endmodule
