// Como-WBD testbench definitions
package wbd_tb_pkg;

  localparam int SLICES = 4;
  localparam int LEAF_PORTS = 16;
  localparam int STORE_WORDS = 1024;
  localparam int HALF_WORDS = 512;
  localparam int MASK_LAYERS = 64;
  localparam int STATUS_DEPTH = 8;

  localparam logic [31:0] ID_VALUE = 32'h5742_4401;
  localparam logic [31:0] CREDITS_IDLE = 32'h4040_4040;

  localparam int REG_ID = 8'h00;
  localparam int REG_CAPABILITY = 8'h01;
  localparam int REG_SCRATCH = 8'h02;
  localparam int REG_HALF_STATE = 8'h03;
  localparam int REG_DONE_COUNT = 8'h04;
  localparam int REG_ERROR_COUNT = 8'h05;
  localparam int REG_CREDITS = 8'h06;

  // Readback checks: the whole record, its register address only, or CAPABILITY's fixed fields
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_ADDRESS = 1;
  localparam int CHECK_CAPABILITY = 2;

  // Record types
  localparam int SHORTEST = -1;
  localparam int BITMASK = 0;
  localparam int RUN_LENGTH = 1;
  localparam int RAW = 2;

  // Descriptor fields
  function automatic logic [63:0] pack_descriptor(int start, int length, int vectors, int layer, int data_format,
                                                  bit epoch, bit release_flag, int slices, bit release_only,
                                                  int tag);
    logic [63:0] value;
    value = '0;
    value[9:0] = start[9:0];
    value[19:10] = length[9:0];
    value[35:20] = vectors[15:0];
    value[41:36] = layer[5:0];
    value[43:42] = data_format[1:0];
    value[44] = epoch;
    value[45] = release_flag;
    value[49:46] = slices[3:0];
    value[50] = release_only;
    value[63:56] = tag[7:0];
    return value;
  endfunction

  function automatic bit field_error(logic [63:0] value);
    int start_in_half;
    int length;
    if (value[50])
      return 1'b0;
    start_in_half = int'(value[8:0]);
    length = int'(value[19:10]);
    return value[49:46] == 4'd0 || length == 0 || length > HALF_WORDS || start_in_half + length > HALF_WORDS
           || value[35:20] == 16'd0 || value[43:42] >= 2'd2;
  endfunction

  // Fill headers
  function automatic logic [15:0] weight_header(int address, bit publish);
    return {2'd0, publish, 3'd0, address[9:0]};
  endfunction

  function automatic logic [15:0] register_write_header(int address);
    return {2'd1, 6'd0, address[7:0]};
  endfunction

  function automatic logic [15:0] readback_header(int address);
    return {2'd2, 6'd0, address[7:0]};
  endfunction

  function automatic logic [15:0] table_header(int layer, int slices);
    return {2'd3, 2'd0, slices[3:0], 2'd0, layer[5:0]};
  endfunction

  // Status records
  function automatic logic [63:0] completion_record(int tag, int code, int error_slices, bit half, bit epoch,
                                                    bit released);
    logic [63:0] value;
    value = '0;
    value[63:60] = 4'd1;
    value[18] = released;
    value[17] = epoch;
    value[16] = half;
    value[15:12] = error_slices[3:0];
    value[11:8] = code[3:0];
    value[7:0] = tag[7:0];
    return value;
  endfunction

  function automatic logic [63:0] readback_record(int address, logic [31:0] register_value);
    return {4'd2, 20'd0, address[7:0], register_value};
  endfunction

  function automatic logic [63:0] config_error_record(int code, int address, int fill_kind);
    logic [63:0] value;
    value = '0;
    value[63:60] = 4'd3;
    value[41:40] = fill_kind[1:0];
    value[39:32] = address[7:0];
    value[11:8] = code[3:0];
    return value;
  endfunction

  // Lanes and masks
  function automatic int popcount32(logic [31:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      count += int'(value[bit_index]);
    return count;
  endfunction

  function automatic logic [255:0] lane_bytes(logic [31:0] lane_valid);
    logic [255:0] bytes;
    for (int lane = 0; lane < 32; lane++)
      bytes[8*lane +: 8] = {8{lane_valid[lane]}};
    return bytes;
  endfunction

  function automatic logic [31:0] nonzero_mask(logic [255:0] lanes);
    logic [31:0] mask;
    for (int lane = 0; lane < 32; lane++)
      mask[lane] = lanes[8*lane +: 8] != 8'd0;
    return mask;
  endfunction

  function automatic logic [255:0] mask_entry(logic [127:0] body, logic [127:0] tail);
    return {tail, body};
  endfunction

endpackage
