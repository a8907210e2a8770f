// Kept tie cell whose output can force every SRAM clock gate on by a metal-only change.
module sram_clock_tie (
  output logic clock_on
);

  logic high;
  logic low;

  // The gates follow their rule while the low output is used. A metal-only
  // release moves this one connection to the high output, so the cell must
  // not be shared, folded or repeated.
  sky130_fd_sc_hd__conb_1 u_tie (
    .HI (high),
    .LO (low)
  );

  assign clock_on = low;

endmodule
