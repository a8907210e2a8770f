// Reset synchronizer with asynchronous assert and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // SCAN BYPASS
  // In scan mode the raw reset drives the flops so that it is controllable.
  // The select is a kit cell of its own, because synthesis mapped it with a
  // consensus term (rst_n and second_stage) that lets the raw reset reach the
  // reset pins past the synchronizer in functional mode.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
