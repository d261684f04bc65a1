// Weight store
module wbd_store (
  input           clk,
  input           reset_n,
  input           scan_en,

  input  [3:0]    read_enable,
  input  [31:0]   read_row,
  input           write_grant,
  input  [1:0]    write_bank,
  input  [7:0]    write_row,
  input  [255:0]  write_data,

  output [1023:0] read_data
);

  reg  [3:0]   bank_enable;
  reg  [3:0]   bank_write;
  reg  [31:0]  bank_row;
  reg  [255:0] write_word;
  wire         write_clk;

  integer b;

  // Bank address registers
  always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (!reset_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= read_enable[b] | (write_grant & (write_bank == b[1:0]));
        bank_write[b] <= write_grant & (write_bank == b[1:0]);
      end
    end
  end

  always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (write_grant && (write_bank == b[1:0]))
        bank_row[8*b +: 8] <= write_row;
      else
        bank_row[8*b +: 8] <= read_row[8*b +: 8];
    end
  end

  // Write data register, common to the four banks
  wbd_clock_gate u_gate_write (
    .clk        (clk),
    .enable     (write_grant),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always @(posedge write_clk) begin
    write_word <= write_data;
  end

  // Banks
  fakeram7_256x256 u_bank_0 (
    .rd_out (read_data[255:0]),
    .addr_in(bank_row[7:0]),
    .we_in  (bank_write[0]),
    .wd_in  (write_word),
    .clk    (clk),
    .ce_in  (bank_enable[0])
  );

  fakeram7_256x256 u_bank_1 (
    .rd_out (read_data[511:256]),
    .addr_in(bank_row[15:8]),
    .we_in  (bank_write[1]),
    .wd_in  (write_word),
    .clk    (clk),
    .ce_in  (bank_enable[1])
  );

  fakeram7_256x256 u_bank_2 (
    .rd_out (read_data[767:512]),
    .addr_in(bank_row[23:16]),
    .we_in  (bank_write[2]),
    .wd_in  (write_word),
    .clk    (clk),
    .ce_in  (bank_enable[2])
  );

  fakeram7_256x256 u_bank_3 (
    .rd_out (read_data[1023:768]),
    .addr_in(bank_row[31:24]),
    .we_in  (bank_write[3]),
    .wd_in  (write_word),
    .clk    (clk),
    .ce_in  (bank_enable[3])
  );

endmodule
