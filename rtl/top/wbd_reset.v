// Reset register
module wbd_reset (
  input      clk,
  input      rst_n,
  output reg reset_n,
  output reg port_enable
);

  reg port_delay;

  // Open the ports two cycles after the reset register, in the third cycle after reset, once both the top and
  // every slice are out of reset. The port registers are kept apart from the reset register, which fans out to
  // the whole top.
  always @(posedge clk) begin
    reset_n <= rst_n;
    port_delay <= rst_n & reset_n;
    port_enable <= rst_n & port_delay;
  end

endmodule
