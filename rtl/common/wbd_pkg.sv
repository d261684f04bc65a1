// Design constants of both levels
package wbd_pkg;

  // Nonzero lanes that a slice places in one cycle
  localparam EXTRACT_WIDTH = 27;

endpackage
