// Scan shift of every chain of the final netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA = 256;          // bits checked beyond each chain's length
  localparam time HALF = 20ns;         // 25 MHz shift clock

  logic         acq_clk = 1'b0;
  logic         acq_rst_n = 1'b1;
  logic [63:0]  adc_data = '0;
  logic [1:0]   adc_trig = '0;
  wire  [127:0] drain_data;
  wire  [1:0]   drain_tag;
  wire          drain_valid;
  logic         drain_ready = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  acq_decimator dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles;
  bit failed;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d", chain);
        $finish;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) invert[chain] = value[0];
    end
    cycles = 0;
    foreach (length[chain]) cycles = (length[chain] > cycles) ? length[chain] : cycles;
    cycles += EXTRA;

    // Both clocks shift together; each chain keeps to its own clock.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom_range(0, 1));
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(HALF);
      acq_clk = 1'b1;
      pclk = 1'b1;
      #(HALF);
      acq_clk = 1'b0;
      pclk = 1'b0;

      // After shift edge k the last flop holds the bit applied before edge
      // k - length + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source < 0) continue;
        if (scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
          if (errors[chain] < 5)
            $display("SCAN chain %0d edge %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[chain][source] ^ invert[chain]);
          errors[chain]++;
        end
        checked[chain]++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d errors", chain, length[chain], checked[chain],
               errors[chain]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (errors[chain] > 0 || checked[chain] == 0) failed = 1;
    if (!failed) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
