// Lane-mask table
module wbd_mask_table (
  input          clk,
  input          scan_en,
  input          read,
  input          write,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);

  wire access = read || write;

  // Clock the table only in the cycles that access it
  // The macro draws its clock pin's energy on every edge, enabled or not.
  wire table_clk;
  wbd_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  fakeram7_64x256 u_table (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (table_clk),
    .ce_in  (access)
  );

endmodule
