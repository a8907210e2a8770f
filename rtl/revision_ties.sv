// Revision field built from one kit tie cell per bit, so that metal alone can step it.
module revision_ties (
  output logic [15:0] value
);

  localparam logic [7:0] BASE_REVISION  = 8'd4;
  localparam logic [7:0] METAL_REVISION = 8'd0;
  localparam logic [15:0] REVISION = {BASE_REVISION, METAL_REVISION};

  // Each bit takes the high or the low output of its own cell. A metal-only
  // release moves that one connection to the other output, so neither the
  // cells nor the read logic may be shared or folded.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign value[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
