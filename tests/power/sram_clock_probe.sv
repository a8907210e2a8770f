`timescale 1ns/1ps

// Counts, for one SRAM macro, the selects of each port at every rising edge of
// the acquisition clock, the edges that the SRAM clock gating rule lets
// through (Acquisition decimator: specification, SRAM clock gating) and the
// edges that reach the macro's clock pins. It is bound to the kit's SRAM
// model, so it runs unchanged on the RTL and on a netlist. A port's gate
// passes the edge at which the port is selected, the edge after it, and
// every edge while the acquisition reset is asserted or scan_en is high;
// with +probe_all_edges every edge is expected (the override tie moved).
// With PROBE_PHASES (RTL only) every count is also split by the capture
// ring's state at that edge.
module sram_clock_probe (
  input logic clk0,
  input logic clk1,
  input logic csb0,
  input logic csb1
);

  localparam int PHASES = 4;  // reset, idle, armed, stopped (ring read-out)

  logic reset_active;
  logic root_clock;
  logic scan_enable;
  int   phase;
  bit   all_edges;
  logic selected_before [2];
  longint cycles [PHASES];
  longint selects [2][PHASES];
  longint expected [2][PHASES];
  longint rises [2];
  longint falls [2];

  assign root_clock = acq_decimator_tb.acq_clk;
  assign scan_enable = acq_decimator_tb.scan_en;
`ifdef PROBE_NETLIST
  // Functional mode: the synchronizer's second stage is the acquisition reset.
  assign reset_active = !acq_decimator_tb.dut.\u_acq_reset_sync.second_stage ;
`else
  assign reset_active = !acq_decimator_tb.dut.acq_reset_n;
`endif

  initial begin
    all_edges = $test$plusargs("probe_all_edges");
    selected_before[0] = 1'b0;
    selected_before[1] = 1'b0;
    for (int p = 0; p < PHASES; p++) begin
      cycles[p] = 0;
      for (int port = 0; port < 2; port++) begin
        selects[port][p] = 0;
        expected[port][p] = 0;
      end
    end
    rises = '{0, 0};
    falls = '{0, 0};
  end

  always @(posedge root_clock) begin
    logic selected [2];
    logic pass;
    selected[0] = (csb0 === 1'b0);
    selected[1] = (csb1 === 1'b0);
    if (reset_active !== 1'b0) begin
      phase = 0;
    end else begin
`ifdef PROBE_PHASES
      case (acq_decimator_tb.dut.u_capture_ring.state)
        2'd1:    phase = 2;
        2'd2:    phase = 3;
        default: phase = 1;
      endcase
`else
      phase = 1;
`endif
    end
    cycles[phase]++;
    for (int port = 0; port < 2; port++) begin
      pass = all_edges || selected[port] || selected_before[port] || (reset_active !== 1'b0) || (scan_enable === 1'b1);
      if (selected[port]) selects[port][phase]++;
      if (pass) expected[port][phase]++;
      selected_before[port] = selected[port];
    end
  end

  always @(posedge clk0) rises[0]++;
  always @(negedge clk0) falls[0]++;
  always @(posedge clk1) rises[1]++;
  always @(negedge clk1) falls[1]++;

  final begin
    for (int port = 0; port < 2; port++) begin
      $display("SRAM_PROBE %m port %0d cycles %0d %0d %0d %0d selects %0d %0d %0d %0d passes %0d %0d %0d %0d rises %0d falls %0d end %0.1f",
               port, cycles[0], cycles[1], cycles[2], cycles[3],
               selects[port][0], selects[port][1], selects[port][2], selects[port][3],
               expected[port][0], expected[port][1], expected[port][2], expected[port][3],
               rises[port], falls[port], $realtime);
    end
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_clock_probe u_clock_probe (
  .clk0 (clk0),
  .clk1 (clk1),
  .csb0 (csb0),
  .csb1 (csb1)
);
