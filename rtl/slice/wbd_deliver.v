// Lane-mask gating and leaf delivery
module wbd_deliver (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              mirror,
  input              expand_valid,
  input      [255:0] expand_vector,
  input              expand_last,
  input              expand_error,
  input              expand_set,
  input      [511:0] mask_sets,
  output reg         done_valid,
  output reg         done_error,
  output     [255:0] leaf0_data,
  output     [31:0]  leaf0_lane_valid,
  output             leaf0_strobe,
  output     [255:0] leaf1_data,
  output     [31:0]  leaf1_lane_valid,
  output             leaf1_strobe,
  output     [255:0] leaf2_data,
  output     [31:0]  leaf2_lane_valid,
  output             leaf2_strobe,
  output     [255:0] leaf3_data,
  output     [31:0]  leaf3_lane_valid,
  output             leaf3_strobe
);

  reg         squash;
  reg         gating_valid;
  reg         gating_done_error;
  reg         gating_last;
  reg [255:0] gating_vector;
  reg [127:0] gating_lane;
  reg         tree_done;
  reg         tree_done_error;

  // Deliver a record unless it or an earlier record of its tile failed
  wire deliver = expand_valid & ~expand_error & ~squash;
  wire tile_error = squash | expand_error;

  always @(posedge clk) begin
    if (!rst_n)
      squash <= 1'b0;
    else if (expand_valid)
      squash <= tile_error & ~expand_last;
  end

  // Pick the tile's masks, tail masks for its last vector
  // A mirrored slice drives logical port 3-k on port k, so port k takes that port's mask.
  wire [255:0] set_masks = expand_set ? mask_sets[511:256] : mask_sets[255:0];
  wire [127:0] kind_masks = expand_last ? set_masks[255:128] : set_masks[127:0];
  wire [127:0] port_masks = mirror ? {kind_masks[31:0], kind_masks[63:32], kind_masks[95:64], kind_masks[127:96]}
                                   : kind_masks;

  // Gating registers
  wire gating_clk;
  wbd_clock_gate u_gating_clock_gate (
    .clk        (clk),
    .enable     (deliver),
    .test_enable(scan_en),
    .gated_clk  (gating_clk)
  );

  always @(posedge gating_clk) begin
    gating_vector <= expand_vector;
    gating_lane <= port_masks;
  end

  // Mark the tile's last record in the gating stage
  always @(posedge clk) begin
    if (!rst_n) begin
      gating_valid <= 1'b0;
      gating_done_error <= 1'b0;
      gating_last <= 1'b0;
    end else begin
      gating_valid <= deliver;
      gating_done_error <= tile_error;
      gating_last <= expand_valid & expand_last;
    end
  end

  // Carry the tile end beside the vectors
  always @(posedge clk) begin
    if (!rst_n) begin
      tree_done <= 1'b0;
      tree_done_error <= 1'b0;
      done_valid <= 1'b0;
      done_error <= 1'b0;
    end else begin
      tree_done <= gating_last;
      tree_done_error <= gating_done_error;
      done_valid <= tree_done;
      done_error <= tree_done & tree_done_error;
    end
  end

  // Delivery tree and leaf output registers, one set per leaf port
  // The leaf register's input multiplexer applies the lane mask and the mirror,
  // and loads zeros in the cycle after the last vector and in reset, so a port
  // without a vector shows all zeros.
  wire [1023:0] leaf_data;
  wire [127:0]  leaf_lane_valid;
  wire [3:0]    leaf_strobe;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      reg         tree_valid;
      reg [255:0] tree_data;
      reg [31:0]  tree_lane;
      reg         strobe;
      reg [255:0] data;
      reg [31:0]  lane_valid;

      wire tree_clk;
      wbd_clock_gate u_tree_clock_gate (
        .clk        (clk),
        .enable     (gating_valid),
        .test_enable(scan_en),
        .gated_clk  (tree_clk)
      );

      always @(posedge tree_clk) begin
        tree_data <= gating_vector;
        tree_lane <= gating_lane[32 * port +: 32];
      end

      always @(posedge clk) begin
        if (!rst_n)
          tree_valid <= 1'b0;
        else
          tree_valid <= gating_valid;
      end

      // Gate, mirror and clear in one multiplexer
      // Reset clears the selects too, so the data falls with the strobe.
      wire         direct = tree_valid & rst_n & ~mirror;
      wire         reverse = tree_valid & rst_n & mirror;
      reg  [255:0] next_data;
      reg  [31:0]  next_lane_valid;
      integer position;
      always @* begin
        for (position = 0; position < 32; position = position + 1)
          next_lane_valid[position] = (direct & tree_lane[position]) | (reverse & tree_lane[31 - position]);
        for (position = 0; position < 256; position = position + 1)
          next_data[position] = (direct & tree_data[position] & tree_lane[position / 8])
                              | (reverse & tree_data[255 - position] & tree_lane[31 - position / 8]);
      end

      wire leaf_clk;
      wbd_clock_gate u_leaf_clock_gate (
        .clk        (clk),
        .enable     (tree_valid | strobe | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (leaf_clk)
      );

      always @(posedge leaf_clk) begin
        data <= next_data;
        lane_valid <= next_lane_valid;
      end

      always @(posedge clk) begin
        if (!rst_n)
          strobe <= 1'b0;
        else
          strobe <= tree_valid;
      end

      assign leaf_data[256 * port +: 256] = data;
      assign leaf_lane_valid[32 * port +: 32] = lane_valid;
      assign leaf_strobe[port] = strobe;
    end
  endgenerate

  assign leaf0_data = leaf_data[255:0];
  assign leaf0_lane_valid = leaf_lane_valid[31:0];
  assign leaf0_strobe = leaf_strobe[0];
  assign leaf1_data = leaf_data[511:256];
  assign leaf1_lane_valid = leaf_lane_valid[63:32];
  assign leaf1_strobe = leaf_strobe[1];
  assign leaf2_data = leaf_data[767:512];
  assign leaf2_lane_valid = leaf_lane_valid[95:64];
  assign leaf2_strobe = leaf_strobe[2];
  assign leaf3_data = leaf_data[1023:768];
  assign leaf3_lane_valid = leaf_lane_valid[127:96];
  assign leaf3_strobe = leaf_strobe[3];

endmodule
