// Shared design constants
package wbd_pkg;

  // Nonzero lanes that a slice places in one cycle
  localparam EXTRACT_WIDTH = 24;

endpackage
