`timescale 1ns/1ps

module xcheck_tb;

  // PORTS OF THE BLOCK
  logic         acq_clk = 1'b0;
  logic         acq_rst_n;
  logic [63:0]  adc_data = '0;
  logic [1:0]   adc_trig = '0;
  logic [127:0] drain_data;
  logic [1:0]   drain_tag;
  logic         drain_valid;
  logic         drain_ready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [3:0]   scan_out;

  acq_decimator dut (
    .acq_clk     (acq_clk),
    .acq_rst_n   (acq_rst_n),
    .adc_data    (adc_data),
    .adc_trig    (adc_trig),
    .drain_data  (drain_data),
    .drain_tag   (drain_tag),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out)
  );

  always #6.667 acq_clk = ~acq_clk;

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #12.5;
      pclk = 1'b0;
      #12.5;
    end
  end

  int  errors = 0;
  bit  checking = 0;

  // CONTROL OUTPUTS
  always @(negedge acq_clk) begin
    if (checking) begin
      if ($isunknown({drain_valid, drain_tag, scan_out}))
        errors++;
      if ($isunknown({drain_valid, drain_tag, scan_out}) && errors <= 10)
        $display("ERROR %0.3f ns: drain_valid %b drain_tag %b scan_out %b", $realtime, drain_valid, drain_tag, scan_out);
      if (drain_valid === 1'b1 && $isunknown(drain_data)) begin
        errors++;
        if (errors <= 10) $display("ERROR %0.3f ns: drain_data unknown while drain_valid is 1", $realtime);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown({pready, pslverr})) begin
        errors++;
        if (errors <= 10) $display("ERROR %0.3f ns: pready %b pslverr %b", $realtime, pready, pslverr);
      end
      if (pready === 1'b1 && !pwrite && $isunknown(prdata)) begin
        errors++;
        if (errors <= 10) $display("ERROR %0.3f ns: prdata %h unknown with pready", $realtime, prdata);
      end
    end
  end

  task automatic apb_read(logic [11:0] address);
    int waits = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waits < 20) begin
      @(negedge pclk);
      waits++;
    end
    if (pready !== 1'b1) begin
      errors++;
      $display("ERROR %0.3f ns: no pready in a read of 0x%03h", $realtime, address);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Both resets at the power-on length, then idle inputs and a few register reads.
  // With +no_reset the resets stay high, so every register starts unknown and the check must fail.
  initial begin
    acq_rst_n = 1'b1;
    presetn = 1'b1;
    if (!$test$plusargs("no_reset")) begin
      #1;
      acq_rst_n = 1'b0;
      presetn = 1'b0;
      #200.1;
      acq_rst_n = 1'b1;
      presetn = 1'b1;
    end
    repeat (4) @(posedge pclk);
    checking = 1;
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h01C);
    apb_read(12'h00C);
    apb_read(12'h020);
    repeat (200) @(posedge acq_clk);
    if (errors > 0) begin
      $error("XCHECK FAIL: %0d unknown outputs after reset", errors);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
