// Como-WBD top level
module wbd (
  input          clk,
  input          rst_n,

  input          fill_valid,
  input  [15:0]  fill_header,
  input  [255:0] fill_data,
  output         fill_ready,

  input          desc_valid,
  input  [63:0]  desc_data,
  output         desc_ready,

  output         stat_valid,
  output [63:0]  stat_data,
  input          stat_ready,

  output [255:0] leaf0_data,
  output [31:0]  leaf0_lane_valid,
  output         leaf0_strobe,

  output [255:0] leaf1_data,
  output [31:0]  leaf1_lane_valid,
  output         leaf1_strobe,

  output [255:0] leaf2_data,
  output [31:0]  leaf2_lane_valid,
  output         leaf2_strobe,

  output [255:0] leaf3_data,
  output [31:0]  leaf3_lane_valid,
  output         leaf3_strobe,

  output [255:0] leaf4_data,
  output [31:0]  leaf4_lane_valid,
  output         leaf4_strobe,

  output [255:0] leaf5_data,
  output [31:0]  leaf5_lane_valid,
  output         leaf5_strobe,

  output [255:0] leaf6_data,
  output [31:0]  leaf6_lane_valid,
  output         leaf6_strobe,

  output [255:0] leaf7_data,
  output [31:0]  leaf7_lane_valid,
  output         leaf7_strobe,

  output [255:0] leaf8_data,
  output [31:0]  leaf8_lane_valid,
  output         leaf8_strobe,

  output [255:0] leaf9_data,
  output [31:0]  leaf9_lane_valid,
  output         leaf9_strobe,

  output [255:0] leaf10_data,
  output [31:0]  leaf10_lane_valid,
  output         leaf10_strobe,

  output [255:0] leaf11_data,
  output [31:0]  leaf11_lane_valid,
  output         leaf11_strobe,

  output [255:0] leaf12_data,
  output [31:0]  leaf12_lane_valid,
  output         leaf12_strobe,

  output [255:0] leaf13_data,
  output [31:0]  leaf13_lane_valid,
  output         leaf13_strobe,

  output [255:0] leaf14_data,
  output [31:0]  leaf14_lane_valid,
  output         leaf14_strobe,

  output [255:0] leaf15_data,
  output [31:0]  leaf15_lane_valid,
  output         leaf15_strobe,

  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  wire          reset_n;
  wire          port_enable;

  wire          head_valid;
  wire [1:0]    head_kind;
  wire [11:0]   head_field;
  wire [255:0]  head_data;
  wire          config_done;
  wire          write_request;
  wire          write_force;
  wire          write_publish;
  wire          write_half;
  wire [1:0]    write_bank;
  wire [7:0]    write_row;
  wire          write_grant;

  wire          capture;
  wire          status_room;
  wire          accept;
  wire          reject;
  wire [1:0]    reject_code;
  wire [3:0]    queue_push;
  wire [3:0]    readers;
  wire          release_half;
  wire          half;
  wire          epoch;
  wire [7:0]    tag;
  wire [9:0]    tile_start;
  wire [9:0]    tile_length;
  wire [15:0]   tile_vectors;
  wire [5:0]    tile_layer;

  wire [1:0]    half_epoch;
  wire [1:0]    half_published;
  wire [1:0]    half_open;
  wire [31:0]   half_state;

  wire          record_valid;
  wire [63:0]   record_data;
  wire          record_taken;
  wire [31:0]   done_count;
  wire [31:0]   error_count;
  wire [31:0]   credits;

  wire [3:0]    tile_ahead;
  wire [3:0]    table_waiting;
  wire          table_entering;
  wire [3:0]    table_push;
  wire [3:0]    table_finished;
  wire [255:0]  table_data;
  wire [5:0]    table_layer;

  wire [3:0]    queue_room;
  wire [3:0]    queue_valid;
  wire [3:0]    queue_table;
  wire [39:0]   queue_start;
  wire [39:0]   queue_length;
  wire [63:0]   queue_vectors;
  wire [23:0]   queue_layer;
  wire [3:0]    queue_pop;

  wire [3:0]    read_enable;
  wire [31:0]   read_row;
  wire [1023:0] read_data;
  wire [3:0]    select_valid;
  wire [7:0]    select_bank;
  wire [3:0]    reader_done;
  wire [3:0]    reader_done_half;

  wire [3:0]    fetch_valid;
  wire [1023:0] fetch_data;
  wire [3:0]    cmd_valid;
  wire [191:0]  cmd_data;
  wire [3:0]    credit_return;
  wire [3:0]    cmd_credit_return;
  wire [3:0]    done_valid;
  wire [3:0]    done_error;
  wire [7:0]    scan_link_0;
  wire [7:0]    scan_link_1;
  wire [7:0]    scan_link_2;
  wire [255:0]  slice2_leaf0_data;
  wire [31:0]   slice2_leaf0_lane_valid;
  wire [255:0]  slice2_leaf1_data;
  wire [31:0]   slice2_leaf1_lane_valid;
  wire [255:0]  slice2_leaf2_data;
  wire [31:0]   slice2_leaf2_lane_valid;
  wire [255:0]  slice2_leaf3_data;
  wire [31:0]   slice2_leaf3_lane_valid;
  wire [255:0]  slice3_leaf0_data;
  wire [31:0]   slice3_leaf0_lane_valid;
  wire [255:0]  slice3_leaf1_data;
  wire [31:0]   slice3_leaf1_lane_valid;
  wire [255:0]  slice3_leaf2_data;
  wire [31:0]   slice3_leaf2_lane_valid;
  wire [255:0]  slice3_leaf3_data;
  wire [31:0]   slice3_leaf3_lane_valid;

  // Reset
  wbd_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .port_enable(port_enable)
  );

  // Fill port and configuration
  wbd_fill_port u_fill (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_header  (fill_header),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_field   (head_field),
    .head_data    (head_data),
    .config_done  (config_done),
    .half_open    (half_open),
    .write_request(write_request),
    .write_force  (write_force),
    .write_publish(write_publish),
    .write_half   (write_half),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .write_grant  (write_grant)
  );

  wbd_config u_config (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_field    (head_field),
    .head_data     (head_data),
    .config_done   (config_done),
    .half_state    (half_state),
    .done_count    (done_count),
    .error_count   (error_count),
    .credits       (credits),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_taken  (record_taken),
    .queue_room    (queue_room),
    .tile_ahead    (tile_ahead),
    .table_finished(table_finished),
    .table_waiting (table_waiting),
    .table_entering(table_entering),
    .table_push    (table_push),
    .table_data    (table_data),
    .table_layer   (table_layer)
  );

  // Descriptor port and half interlock
  wbd_desc_port u_desc (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_enable   (port_enable),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .capture       (capture),
    .status_room   (status_room),
    .half_epoch    (half_epoch),
    .half_published(half_published),
    .queue_room    (queue_room),
    .table_waiting (table_waiting),
    .table_entering(table_entering),
    .tile_ahead    (tile_ahead),
    .accept        (accept),
    .reject        (reject),
    .reject_code   (reject_code),
    .queue_push    (queue_push),
    .readers       (readers),
    .release_half  (release_half),
    .half          (half),
    .epoch         (epoch),
    .tag           (tag),
    .tile_start    (tile_start),
    .tile_length   (tile_length),
    .tile_vectors  (tile_vectors),
    .tile_layer    (tile_layer)
  );

  wbd_interlock u_interlock (
    .clk             (clk),
    .reset_n         (reset_n),
    .accept          (accept),
    .accept_half     (half),
    .accept_readers  (readers),
    .accept_release  (release_half),
    .publish         (write_grant & write_publish),
    .publish_half    (write_half),
    .reader_done     (reader_done),
    .reader_done_half(reader_done_half),
    .half_epoch      (half_epoch),
    .half_published  (half_published),
    .half_open       (half_open),
    .half_state      (half_state)
  );

  // Command queues
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_queue
      wbd_cmd_queue u_queue (
        .clk         (clk),
        .reset_n     (reset_n),
        .push_tile   (queue_push[g]),
        .push_table  (table_push[g]),
        .tile_start  (tile_start),
        .tile_length (tile_length),
        .tile_vectors(tile_vectors),
        .tile_layer  (tile_layer),
        .pop         (queue_pop[g]),
        .room        (queue_room[g]),
        .head_valid  (queue_valid[g]),
        .head_table  (queue_table[g]),
        .head_start  (queue_start[10*g +: 10]),
        .head_length (queue_length[10*g +: 10]),
        .head_vectors(queue_vectors[16*g +: 16]),
        .head_layer  (queue_layer[6*g +: 6])
      );
    end
  endgenerate

  // Fetch engines, store and crossbar
  wbd_fetch u_fetch (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .queue_valid      (queue_valid),
    .queue_table      (queue_table),
    .queue_start      (queue_start),
    .queue_length     (queue_length),
    .queue_vectors    (queue_vectors),
    .queue_layer      (queue_layer),
    .queue_pop        (queue_pop),
    .table_data       (table_data),
    .table_layer      (table_layer),
    .table_finished   (table_finished),
    .write_request    (write_request),
    .write_force      (write_force),
    .write_bank       (write_bank),
    .write_grant      (write_grant),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .select_valid     (select_valid),
    .select_bank      (select_bank),
    .reader_done      (reader_done),
    .reader_done_half (reader_done_half),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .credit_return    (credit_return),
    .cmd_credit_return(cmd_credit_return),
    .credits          (credits)
  );

  wbd_store u_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .read_enable(read_enable),
    .read_row   (read_row),
    .write_grant(write_grant),
    .write_bank (write_bank),
    .write_row  (write_row),
    .write_data (head_data),
    .read_data  (read_data)
  );

  wbd_crossbar u_crossbar (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .select_valid(select_valid),
    .select_bank (select_bank),
    .read_data   (read_data),
    .fetch_valid (fetch_valid),
    .fetch_data  (fetch_data)
  );

  // Completions and status
  wbd_status u_status (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_enable   (port_enable),
    .scan_en       (scan_en),
    .capture       (capture),
    .desc_ready    (desc_ready),
    .status_room   (status_room),
    .decide        (accept | reject),
    .decide_code   (reject ? reject_code : 2'd0),
    .decide_slices (accept ? readers : 4'd0),
    .decide_release(accept & release_half),
    .decide_half   (half),
    .decide_epoch  (epoch),
    .decide_tag    (tag),
    .done_valid    (done_valid),
    .done_error    (done_error),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_taken  (record_taken),
    .stat_valid    (stat_valid),
    .stat_data     (stat_data),
    .stat_ready    (stat_ready),
    .done_count    (done_count),
    .error_count   (error_count)
  );

  // Slices, west to east; the mirrored pair reverses its leaf ports and their bits
  wbd_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (reset_n),
    .mirror           (1'b0),
    .fetch_valid      (fetch_valid[0]),
    .fetch_data       (fetch_data[255:0]),
    .cmd_valid        (cmd_valid[0]),
    .cmd_data         (cmd_data[47:0]),
    .credit_return    (credit_return[0]),
    .cmd_credit_return(cmd_credit_return[0]),
    .done_valid       (done_valid[0]),
    .done_error       (done_error[0]),
    .leaf0_data       (leaf0_data),
    .leaf0_lane_valid (leaf0_lane_valid),
    .leaf0_strobe     (leaf0_strobe),
    .leaf1_data       (leaf1_data),
    .leaf1_lane_valid (leaf1_lane_valid),
    .leaf1_strobe     (leaf1_strobe),
    .leaf2_data       (leaf2_data),
    .leaf2_lane_valid (leaf2_lane_valid),
    .leaf2_strobe     (leaf2_strobe),
    .leaf3_data       (leaf3_data),
    .leaf3_lane_valid (leaf3_lane_valid),
    .leaf3_strobe     (leaf3_strobe),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_link_0)
  );

  wbd_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (reset_n),
    .mirror           (1'b0),
    .fetch_valid      (fetch_valid[1]),
    .fetch_data       (fetch_data[511:256]),
    .cmd_valid        (cmd_valid[1]),
    .cmd_data         (cmd_data[95:48]),
    .credit_return    (credit_return[1]),
    .cmd_credit_return(cmd_credit_return[1]),
    .done_valid       (done_valid[1]),
    .done_error       (done_error[1]),
    .leaf0_data       (leaf4_data),
    .leaf0_lane_valid (leaf4_lane_valid),
    .leaf0_strobe     (leaf4_strobe),
    .leaf1_data       (leaf5_data),
    .leaf1_lane_valid (leaf5_lane_valid),
    .leaf1_strobe     (leaf5_strobe),
    .leaf2_data       (leaf6_data),
    .leaf2_lane_valid (leaf6_lane_valid),
    .leaf2_strobe     (leaf6_strobe),
    .leaf3_data       (leaf7_data),
    .leaf3_lane_valid (leaf7_lane_valid),
    .leaf3_strobe     (leaf7_strobe),
    .scan_en          (scan_en),
    .scan_in          (scan_link_0),
    .scan_out         (scan_link_1)
  );

  wbd_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (reset_n),
    .mirror           (1'b1),
    .fetch_valid      (fetch_valid[2]),
    .fetch_data       (fetch_data[767:512]),
    .cmd_valid        (cmd_valid[2]),
    .cmd_data         (cmd_data[143:96]),
    .credit_return    (credit_return[2]),
    .cmd_credit_return(cmd_credit_return[2]),
    .done_valid       (done_valid[2]),
    .done_error       (done_error[2]),
    .leaf0_data       (slice2_leaf0_data),
    .leaf0_lane_valid (slice2_leaf0_lane_valid),
    .leaf0_strobe     (leaf11_strobe),
    .leaf1_data       (slice2_leaf1_data),
    .leaf1_lane_valid (slice2_leaf1_lane_valid),
    .leaf1_strobe     (leaf10_strobe),
    .leaf2_data       (slice2_leaf2_data),
    .leaf2_lane_valid (slice2_leaf2_lane_valid),
    .leaf2_strobe     (leaf9_strobe),
    .leaf3_data       (slice2_leaf3_data),
    .leaf3_lane_valid (slice2_leaf3_lane_valid),
    .leaf3_strobe     (leaf8_strobe),
    .scan_en          (scan_en),
    .scan_in          (scan_link_1),
    .scan_out         (scan_link_2)
  );

  wbd_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (reset_n),
    .mirror           (1'b1),
    .fetch_valid      (fetch_valid[3]),
    .fetch_data       (fetch_data[1023:768]),
    .cmd_valid        (cmd_valid[3]),
    .cmd_data         (cmd_data[191:144]),
    .credit_return    (credit_return[3]),
    .cmd_credit_return(cmd_credit_return[3]),
    .done_valid       (done_valid[3]),
    .done_error       (done_error[3]),
    .leaf0_data       (slice3_leaf0_data),
    .leaf0_lane_valid (slice3_leaf0_lane_valid),
    .leaf0_strobe     (leaf15_strobe),
    .leaf1_data       (slice3_leaf1_data),
    .leaf1_lane_valid (slice3_leaf1_lane_valid),
    .leaf1_strobe     (leaf14_strobe),
    .leaf2_data       (slice3_leaf2_data),
    .leaf2_lane_valid (slice3_leaf2_lane_valid),
    .leaf2_strobe     (leaf13_strobe),
    .leaf3_data       (slice3_leaf3_data),
    .leaf3_lane_valid (slice3_leaf3_lane_valid),
    .leaf3_strobe     (leaf12_strobe),
    .scan_en          (scan_en),
    .scan_in          (scan_link_2),
    .scan_out         (scan_out)
  );

  // Undo the mirror's bit reversal on the way down to the die leaf ports
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : g_data
      assign leaf11_data[bit_index] = slice2_leaf0_data[255 - bit_index];
      assign leaf10_data[bit_index] = slice2_leaf1_data[255 - bit_index];
      assign leaf9_data[bit_index] = slice2_leaf2_data[255 - bit_index];
      assign leaf8_data[bit_index] = slice2_leaf3_data[255 - bit_index];
      assign leaf15_data[bit_index] = slice3_leaf0_data[255 - bit_index];
      assign leaf14_data[bit_index] = slice3_leaf1_data[255 - bit_index];
      assign leaf13_data[bit_index] = slice3_leaf2_data[255 - bit_index];
      assign leaf12_data[bit_index] = slice3_leaf3_data[255 - bit_index];
    end
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_lane
      assign leaf11_lane_valid[bit_index] = slice2_leaf0_lane_valid[31 - bit_index];
      assign leaf10_lane_valid[bit_index] = slice2_leaf1_lane_valid[31 - bit_index];
      assign leaf9_lane_valid[bit_index] = slice2_leaf2_lane_valid[31 - bit_index];
      assign leaf8_lane_valid[bit_index] = slice2_leaf3_lane_valid[31 - bit_index];
      assign leaf15_lane_valid[bit_index] = slice3_leaf0_lane_valid[31 - bit_index];
      assign leaf14_lane_valid[bit_index] = slice3_leaf1_lane_valid[31 - bit_index];
      assign leaf13_lane_valid[bit_index] = slice3_leaf2_lane_valid[31 - bit_index];
      assign leaf12_lane_valid[bit_index] = slice3_leaf3_lane_valid[31 - bit_index];
    end
  endgenerate

endmodule
