// Reset register
module wbd_reset (
  input      clk,
  input      rst_n,
  output reg reset_n,
  output reg port_enable
);

  // Open the ports one cycle after the reset register, because each slice registers the reset once more. The
  // port register is kept apart from the reset register, which fans out to the whole top.
  always @(posedge clk) begin
    reset_n <= rst_n;
    port_enable <= rst_n & reset_n;
  end

endmodule
