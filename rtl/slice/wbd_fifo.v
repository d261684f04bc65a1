// Compressed-word FIFO
module wbd_fifo (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          fetch_valid,
  input  [255:0] fetch_data,

  input          word_take,
  input          word_skip,
  input  [9:0]   skip_words,
  output         word_waiting,
  output         word_issue,
  output         word_read,
  output         word_valid,
  output [255:0] word_data,

  output reg     credit_return
);

  // Capture the fetched word at the boundary
  reg         in_valid;
  reg [255:0] in_data;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= fetch_valid;
  end

  always @(posedge clk) begin
    in_data <= fetch_data;
  end

  // Pass a word by the macros when nothing is stored or in flight
  reg  [5:0]   write_address;
  reg  [5:0]   read_address;
  reg  [6:0]   stored;
  reg          read_valid;
  wire [255:0] read_data;

  // Skip a tile's unused words at its end
  // The skipped words follow the last word issued. Those that are stored are skipped by the read address, so the
  // pop below reads the word after them; the rest are dropped as they arrive, the word captured now first.
  reg  [9:0] discard_left;
  wire       skip_past    = word_skip && (skip_words > {3'b000, stored});
  wire [6:0] skipped      = !word_skip ? 7'd0 : skip_past ? stored : skip_words[6:0];
  wire [9:0] discard_from = skip_past ? (skip_words - {3'b000, stored}) : discard_left;
  wire       discard      = in_valid && (skip_past || (discard_left != 10'd0));
  wire [6:0] stored_left  = stored - skipped;
  wire [5:0] pop_address  = read_address + skipped[5:0];

  wire empty  = (stored == 7'd0);
  wire bypass = word_waiting && word_take && !skip_past;
  wire pop    = (stored_left != 7'd0) && word_take;
  wire push   = in_valid && !bypass && !discard;

  assign word_issue   = bypass || pop;
  assign word_read    = read_valid;
  assign word_valid   = read_valid || bypass;
  assign word_data    = read_valid ? read_data : in_data;
  assign word_waiting = in_valid && empty && !read_valid && (discard_left == 10'd0);

  // Return one credit a cycle, those of skipped words as soon as the issued ones allow
  reg  [6:0] credits_owed;
  wire [7:0] credits_due = {1'b0, credits_owed} + {1'b0, skipped} + {7'd0, word_issue} + {7'd0, discard};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      read_address  <= 6'd0;
      stored        <= 7'd0;
      read_valid    <= 1'b0;
      credit_return <= 1'b0;
      credits_owed  <= 7'd0;
      discard_left  <= 10'd0;
    end else begin
      if (push)
        write_address <= write_address + 6'd1;
      read_address  <= pop_address + {5'd0, pop};
      stored        <= stored_left + {6'd0, push} - {6'd0, pop};
      read_valid    <= pop;
      credit_return <= (credits_due != 8'd0);
      credits_owed  <= (credits_due != 8'd0) ? credits_due[6:0] - 7'd1 : 7'd0;
      discard_left  <= discard_from - {9'd0, discard};
    end
  end

  // Clock each macro port only in the cycles that access it
  // The register files draw their clock pins' energy on every edge, enabled or not.
  wire write_clk_0;
  wire read_clk_0;

  wbd_clock_gate u_write_gate_0 (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (write_clk_0)
  );

  wbd_clock_gate u_read_gate_0 (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (read_clk_0)
  );

  wire write_clk_1;
  wire read_clk_1;

  wbd_clock_gate u_write_gate_1 (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (write_clk_1)
  );

  wbd_clock_gate u_read_gate_1 (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (read_clk_1)
  );

  wire write_clk_2;
  wire read_clk_2;

  wbd_clock_gate u_write_gate_2 (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (write_clk_2)
  );

  wbd_clock_gate u_read_gate_2 (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (read_clk_2)
  );

  wire write_clk_3;
  wire read_clk_3;

  wbd_clock_gate u_write_gate_3 (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (write_clk_3)
  );

  wbd_clock_gate u_read_gate_3 (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (read_clk_3)
  );

  // Store 64 words of 256 bits in four macros side by side
  fakeregfile_64x64 u_ram_0 (
    .wclk     (write_clk_0),
    .wen_in   (push),
    .waddr_in (write_address),
    .wdata_in (in_data[63:0]),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk_0),
    .ren_in   (pop),
    .raddr_in (pop_address),
    .rdata_out(read_data[63:0])
  );

  fakeregfile_64x64 u_ram_1 (
    .wclk     (write_clk_1),
    .wen_in   (push),
    .waddr_in (write_address),
    .wdata_in (in_data[127:64]),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk_1),
    .ren_in   (pop),
    .raddr_in (pop_address),
    .rdata_out(read_data[127:64])
  );

  fakeregfile_64x64 u_ram_2 (
    .wclk     (write_clk_2),
    .wen_in   (push),
    .waddr_in (write_address),
    .wdata_in (in_data[191:128]),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk_2),
    .ren_in   (pop),
    .raddr_in (pop_address),
    .rdata_out(read_data[191:128])
  );

  fakeregfile_64x64 u_ram_3 (
    .wclk     (write_clk_3),
    .wen_in   (push),
    .waddr_in (write_address),
    .wdata_in (in_data[255:192]),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk_3),
    .ren_in   (pop),
    .raddr_in (pop_address),
    .rdata_out(read_data[255:192])
  );

endmodule
