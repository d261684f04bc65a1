// Lane-mask table
module wbd_mask_table (
  input          clk,
  input          read,
  input          write,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);

  fakeram7_64x256 u_table (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (read || write)
  );

endmodule
