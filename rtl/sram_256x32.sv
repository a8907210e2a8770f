// One 256x32 dual-port SRAM macro with a clock gate on each port and strong inverters on its slew-limited pins.
module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable0,
  input  logic        clock_enable1,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0_n,
  input  logic [7:0]  addr0_n,
  input  logic [31:0] din0,
  input  logic        csb1,
  input  logic [7:0]  addr1_n,
  output logic [31:0] dout1
);

  logic [3:0] wmask0;
  logic [7:0] addr0;
  logic [7:0] addr1;
  logic       clk0;
  logic       clk1;

  // CLOCK GATES
  // Each stands beside its clock pin and drives only that pin.
  clock_gate u_clk0_gate (
    .clk       (clk),
    .enable    (clock_enable0),
    .scan_en   (scan_en),
    .gated_clk (clk0)
  );

  clock_gate u_clk1_gate (
    .clk       (clk),
    .enable    (clock_enable1),
    .scan_en   (scan_en),
    .gated_clk (clk1)
  );

  // PIN DRIVERS
  // The macro limits the slew on these pins to 40 ps, which only an x16
  // inverter placed beside the pin meets at the slow corner.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_wmask0
    sky130_fd_sc_hd__inv_16 u_inv (.A(wmask0_n[bit_index]), .Y(wmask0[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_addr0
    sky130_fd_sc_hd__inv_16 u_inv (.A(addr0_n[bit_index]), .Y(addr0[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_addr1
    sky130_fd_sc_hd__inv_16 u_inv (.A(addr1_n[bit_index]), .Y(addr1[bit_index]));
  end

  // MACRO
  // Port 0 only writes, so its read data is left open.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    // verilator lint_off PINCONNECTEMPTY
    .dout0  (),
    // verilator lint_on PINCONNECTEMPTY
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
