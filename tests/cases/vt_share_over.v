// A netlist whose SLVT share is over the limit, to show that the share check fails
module vt_share_over (input a, output y);
  wire n1;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_second (.A(n1), .Y(y));
endmodule
