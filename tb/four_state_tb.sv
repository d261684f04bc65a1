`timescale 1ns/1ps
// Four-state reset testbench
module four_state_tb;
  localparam int LEAF_PORTS = 16;
  localparam int SLICES = 4;
  localparam int IDLE_CYCLES = 40;
  localparam int WAIT_CYCLES = 200;

  // Clock at 1.0 GHz
  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Design ports
  logic         rst_n;
  logic         fill_valid;
  logic [15:0]  fill_header;
  logic [255:0] fill_data;
  wire          fill_ready;
  logic         desc_valid;
  logic [63:0]  desc_data;
  wire          desc_ready;
  wire          stat_valid;
  wire  [63:0]  stat_data;
  logic         stat_ready;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire  [255:0] leaf_data [LEAF_PORTS];
  wire  [31:0]  leaf_lane_valid [LEAF_PORTS];
  wire          leaf_strobe [LEAF_PORTS];

  wbd dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_valid      (fill_valid),
    .fill_header     (fill_header),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .stat_valid      (stat_valid),
    .stat_data       (stat_data),
    .stat_ready      (stat_ready),
    .leaf0_data      (leaf_data[0]),
    .leaf0_lane_valid(leaf_lane_valid[0]),
    .leaf0_strobe    (leaf_strobe[0]),
    .leaf1_data      (leaf_data[1]),
    .leaf1_lane_valid(leaf_lane_valid[1]),
    .leaf1_strobe    (leaf_strobe[1]),
    .leaf2_data      (leaf_data[2]),
    .leaf2_lane_valid(leaf_lane_valid[2]),
    .leaf2_strobe    (leaf_strobe[2]),
    .leaf3_data      (leaf_data[3]),
    .leaf3_lane_valid(leaf_lane_valid[3]),
    .leaf3_strobe    (leaf_strobe[3]),
    .leaf4_data      (leaf_data[4]),
    .leaf4_lane_valid(leaf_lane_valid[4]),
    .leaf4_strobe    (leaf_strobe[4]),
    .leaf5_data      (leaf_data[5]),
    .leaf5_lane_valid(leaf_lane_valid[5]),
    .leaf5_strobe    (leaf_strobe[5]),
    .leaf6_data      (leaf_data[6]),
    .leaf6_lane_valid(leaf_lane_valid[6]),
    .leaf6_strobe    (leaf_strobe[6]),
    .leaf7_data      (leaf_data[7]),
    .leaf7_lane_valid(leaf_lane_valid[7]),
    .leaf7_strobe    (leaf_strobe[7]),
    .leaf8_data      (leaf_data[8]),
    .leaf8_lane_valid(leaf_lane_valid[8]),
    .leaf8_strobe    (leaf_strobe[8]),
    .leaf9_data      (leaf_data[9]),
    .leaf9_lane_valid(leaf_lane_valid[9]),
    .leaf9_strobe    (leaf_strobe[9]),
    .leaf10_data     (leaf_data[10]),
    .leaf10_lane_valid(leaf_lane_valid[10]),
    .leaf10_strobe   (leaf_strobe[10]),
    .leaf11_data     (leaf_data[11]),
    .leaf11_lane_valid(leaf_lane_valid[11]),
    .leaf11_strobe   (leaf_strobe[11]),
    .leaf12_data     (leaf_data[12]),
    .leaf12_lane_valid(leaf_lane_valid[12]),
    .leaf12_strobe   (leaf_strobe[12]),
    .leaf13_data     (leaf_data[13]),
    .leaf13_lane_valid(leaf_lane_valid[13]),
    .leaf13_strobe   (leaf_strobe[13]),
    .leaf14_data     (leaf_data[14]),
    .leaf14_lane_valid(leaf_lane_valid[14]),
    .leaf14_strobe   (leaf_strobe[14]),
    .leaf15_data     (leaf_data[15]),
    .leaf15_lane_valid(leaf_lane_valid[15]),
    .leaf15_strobe   (leaf_strobe[15]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Slice control outputs
  // Each row holds credit_return, cmd_credit_return, done_valid, done_error and the four leaf strobes,
  // then the four lane-valid words.
  wire [7:0]   slice_flags [SLICES];
  wire [127:0] slice_lanes [SLICES];

  assign slice_flags[0] = {dut.u_slice_0.leaf3_strobe, dut.u_slice_0.leaf2_strobe, dut.u_slice_0.leaf1_strobe,
                           dut.u_slice_0.leaf0_strobe, dut.u_slice_0.done_error, dut.u_slice_0.done_valid,
                           dut.u_slice_0.cmd_credit_return, dut.u_slice_0.credit_return};
  assign slice_flags[1] = {dut.u_slice_1.leaf3_strobe, dut.u_slice_1.leaf2_strobe, dut.u_slice_1.leaf1_strobe,
                           dut.u_slice_1.leaf0_strobe, dut.u_slice_1.done_error, dut.u_slice_1.done_valid,
                           dut.u_slice_1.cmd_credit_return, dut.u_slice_1.credit_return};
  assign slice_flags[2] = {dut.u_slice_2.leaf3_strobe, dut.u_slice_2.leaf2_strobe, dut.u_slice_2.leaf1_strobe,
                           dut.u_slice_2.leaf0_strobe, dut.u_slice_2.done_error, dut.u_slice_2.done_valid,
                           dut.u_slice_2.cmd_credit_return, dut.u_slice_2.credit_return};
  assign slice_flags[3] = {dut.u_slice_3.leaf3_strobe, dut.u_slice_3.leaf2_strobe, dut.u_slice_3.leaf1_strobe,
                           dut.u_slice_3.leaf0_strobe, dut.u_slice_3.done_error, dut.u_slice_3.done_valid,
                           dut.u_slice_3.cmd_credit_return, dut.u_slice_3.credit_return};
  assign slice_lanes[0] = {dut.u_slice_0.leaf3_lane_valid, dut.u_slice_0.leaf2_lane_valid,
                           dut.u_slice_0.leaf1_lane_valid, dut.u_slice_0.leaf0_lane_valid};
  assign slice_lanes[1] = {dut.u_slice_1.leaf3_lane_valid, dut.u_slice_1.leaf2_lane_valid,
                           dut.u_slice_1.leaf1_lane_valid, dut.u_slice_1.leaf0_lane_valid};
  assign slice_lanes[2] = {dut.u_slice_2.leaf3_lane_valid, dut.u_slice_2.leaf2_lane_valid,
                           dut.u_slice_2.leaf1_lane_valid, dut.u_slice_2.leaf0_lane_valid};
  assign slice_lanes[3] = {dut.u_slice_3.leaf3_lane_valid, dut.u_slice_3.leaf2_lane_valid,
                           dut.u_slice_3.leaf1_lane_valid, dut.u_slice_3.leaf0_lane_valid};

  string slice_flag_names [8] = '{"credit_return", "cmd_credit_return", "done_valid", "done_error",
                                  "leaf0_strobe", "leaf1_strobe", "leaf2_strobe", "leaf3_strobe"};

  // Check state
  bit          checking;
  int          cycle;
  int          unknowns;
  int          errors;
  bit          strobe_seen [LEAF_PORTS];
  bit          completion_seen;
  logic [63:0] completion;

  function automatic void report_unknown(string name);
    unknowns++;
    if (unknowns <= 20)
      $display("Cycle %0d after reset: %s is unknown", cycle, name);
  endfunction

  // Check every control output at each falling edge from the end of reset on
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(fill_ready))
        report_unknown("fill_ready");
      if ($isunknown(desc_ready))
        report_unknown("desc_ready");
      if ($isunknown(stat_valid))
        report_unknown("stat_valid");
      for (int port = 0; port < LEAF_PORTS; port++) begin
        if ($isunknown(leaf_strobe[port]))
          report_unknown($sformatf("leaf%0d_strobe", port));
        if ($isunknown(leaf_lane_valid[port]))
          report_unknown($sformatf("leaf%0d_lane_valid", port));
        if (leaf_strobe[port] === 1'b1)
          strobe_seen[port] = 1'b1;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int flag = 0; flag < 8; flag++)
          if ($isunknown(slice_flags[slice][flag]))
            report_unknown($sformatf("u_slice_%0d.%s", slice, slice_flag_names[flag]));
        for (int port = 0; port < 4; port++)
          if ($isunknown(slice_lanes[slice][32 * port +: 32]))
            report_unknown($sformatf("u_slice_%0d.leaf%0d_lane_valid", slice, port));
      end
      if (stat_valid === 1'b1 && stat_ready && stat_data[63:60] == 4'd1) begin
        completion_seen = 1'b1;
        completion = stat_data;
      end
      cycle++;
    end
  end

  // Offer one fill beat and hold it until it is taken
  // Readies depend on registered state only, so the value at the falling edge holds at the next rising edge.
  task automatic send_fill(logic [15:0] header, logic [255:0] data);
    int waited;
    fill_valid = 1'b1;
    fill_header = header;
    fill_data = data;
    waited = 0;
    while (fill_ready !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (fill_ready === 1'b1) begin
      @(negedge clk);
    end else begin
      $error("fill beat %h not taken in %0d cycles", header, WAIT_CYCLES);
      errors++;
    end
    fill_valid = 1'b0;
    fill_header = 16'd0;
    fill_data = 256'd0;
  endtask

  task automatic send_desc(logic [63:0] value);
    int waited;
    desc_valid = 1'b1;
    desc_data = value;
    waited = 0;
    while (desc_ready !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (desc_ready === 1'b1) begin
      @(negedge clk);
    end else begin
      $error("descriptor %h not taken in %0d cycles", value, WAIT_CYCLES);
      errors++;
    end
    desc_valid = 1'b0;
    desc_data = 64'd0;
  endtask

  function automatic int strobe_count();
    int count;
    count = 0;
    foreach (strobe_seen[port])
      count += strobe_seen[port];
    return count;
  endfunction

  int          reset_cycles;
  logic [15:0] header;
  logic [255:0] word;
  logic [63:0] descriptor;

  initial begin
    reset_cycles = 4;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    checking = 1'b0;
    cycle = 0;
    unknowns = 0;
    errors = 0;
    completion_seen = 1'b0;
    foreach (strobe_seen[port])
      strobe_seen[port] = 1'b0;

    // Hold idle inputs, and the reset for its minimum length
    fill_valid = 1'b0;
    fill_header = 16'd0;
    fill_data = 256'd0;
    desc_valid = 1'b0;
    desc_data = 64'd0;
    stat_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'b0;

    // See that the run starts from an unknown state, before the first clock edge
    #0.25;
    if (!$isunknown({fill_ready, desc_ready, stat_valid})) begin
      $error("the readies and stat_valid are known before the first clock edge");
      errors++;
    end

    $display("Reset for %0d cycles", reset_cycles);
    repeat (reset_cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // Stay idle
    $display("Idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES)
      @(negedge clk);

    // Write the masks of layer 0 in every slice, with every lane on
    $display("Cycle %0d: mask-table write, one weight word, one descriptor for all four slices", cycle);
    header = {2'd3, 2'd0, 4'hF, 2'd0, 6'd0};
    send_fill(header, {256{1'b1}});

    // Write and publish word 0 with one bitmask record of lanes 0 and 5
    header = {2'd0, 1'b1, 3'd0, 10'd0};
    word = 256'd0;
    word[7:0] = 8'h02;
    word[15:8] = 8'h21;
    word[47:40] = 8'h11;
    word[55:48] = 8'h22;
    send_fill(header, word);

    // Decode it in every slice: one word, one vector, layer 0, the new epoch, released after
    descriptor = 64'd0;
    descriptor[19:10] = 10'd1;
    descriptor[35:20] = 16'd1;
    descriptor[44] = 1'b1;
    descriptor[45] = 1'b1;
    descriptor[49:46] = 4'hF;
    descriptor[63:56] = 8'h5A;
    send_desc(descriptor);

    // Wait for the completion, then stay idle again
    for (int wait_cycle = 0; wait_cycle < WAIT_CYCLES && !completion_seen; wait_cycle++)
      @(negedge clk);
    repeat (IDLE_CYCLES)
      @(negedge clk);
    checking = 1'b0;

    // Judge the run
    $display("Completion %h, strobes at %0d of %0d leaf ports", completion, strobe_count(), LEAF_PORTS);
    if (!completion_seen) begin
      $error("no completion within %0d cycles of the descriptor", WAIT_CYCLES);
      errors++;
    end else if (completion[7:0] != 8'h5A || completion[11:8] != 4'd0) begin
      $error("completion %h: tag or code differs from 5a and 0", completion);
      errors++;
    end
    foreach (strobe_seen[port])
      if (!strobe_seen[port]) begin
        $error("leaf%0d_strobe never rose", port);
        errors++;
      end
    if (unknowns != 0) begin
      $error("%0d unknown control outputs in %0d cycles after reset", unknowns, cycle);
      errors++;
    end
    $display("Checked %0d cycles after a reset of %0d cycles: %0d unknown control outputs", cycle, reset_cycles,
             unknowns);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #10000;
    $error("watchdog: the run did not finish");
    $finish;
  end

endmodule
