// Bank-to-slice crossbar and stations
module wbd_crossbar (
  input           clk,
  input           reset_n,
  input           scan_en,

  input  [3:0]    select_valid,
  input  [7:0]    select_bank,
  input  [1023:0] read_data,

  output [3:0]    fetch_valid,
  output [1023:0] fetch_data
);

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_slice
      reg         reading;
      reg [1:0]   reading_from;
      reg         crossed;
      reg [255:0] crossed_data;
      reg         stationed;
      reg [255:0] stationed_data;
      wire        cross_clk;
      wire        station_clk;

      // Follow the read through the bank
      always @(posedge clk) begin
        if (!reset_n) begin
          reading <= 1'b0;
          crossed <= 1'b0;
          stationed <= 1'b0;
        end else begin
          reading <= select_valid[g];
          crossed <= reading;
          stationed <= crossed;
        end
      end

      always @(posedge clk) begin
        reading_from <= select_bank[2*g +: 2];
      end

      // Crossbar register behind the 4:1 bank multiplexer
      wbd_clock_gate u_gate_cross (
        .clk        (clk),
        .enable     (reading),
        .test_enable(scan_en),
        .gated_clk  (cross_clk)
      );

      always @(posedge cross_clk) begin
        crossed_data <= read_data[256*reading_from +: 256];
      end

      // Station register, which halves the bus run to the slice
      wbd_clock_gate u_gate_station (
        .clk        (clk),
        .enable     (crossed),
        .test_enable(scan_en),
        .gated_clk  (station_clk)
      );

      always @(posedge station_clk) begin
        stationed_data <= crossed_data;
      end

      assign fetch_valid[g] = stationed;
      assign fetch_data[256*g +: 256] = stationed_data;
    end
  endgenerate

endmodule
