`timescale 1ns/1ps
module revision_tb;

  localparam logic [11:0] REVISION_ADDRESS = 12'h020;

  logic         acq_clk = 1'b0;
  logic         acq_rst_n = 1'b0;
  logic [63:0]  adc_data = '0;
  logic [1:0]   adc_trig = '0;
  wire  [127:0] drain_data;
  wire  [1:0]   drain_tag;
  wire          drain_valid;
  logic         drain_ready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  acq_decimator dut (.*);

  // CLOCKS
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

  // APB MASTER
  // Signals change 1 ns after a rising edge, so the cells' unit delays have a whole cycle to settle. Data and
  // pslverr are taken at the falling edge in the access phase, once pready is high.
  logic [31:0] expected;
  int          transfers;
  int          wrong;
  string       first_wrong;

  task automatic transfer(input bit write, input logic [31:0] data, input string when);
    int waits;
    logic [31:0] value;
    logic error;
    bit ready;
    bit released;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = REVISION_ADDRESS;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (pready !== 1'b1 && waits < 40) begin
      @(negedge pclk);
      waits++;
    end
    ready = pready === 1'b1;
    value = prdata;
    error = pslverr;
    released = presetn === 1'b1;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;

    transfers++;
    if (!ready) note_wrong($sformatf("%s: no pready", when));
    else if (!released) note_wrong($sformatf("%s: completed while presetn was low", when));
    else if (write && error !== 1'b1) note_wrong($sformatf("%s: write ended with pslverr %b", when, error));
    else if (!write && (error !== 1'b0 || value !== expected))
      note_wrong($sformatf("%s: read 0x%08h with pslverr %b", when, value, error));
  endtask

  function automatic void note_wrong(string text);
    wrong++;
    if (wrong == 1) first_wrong = text;
  endfunction

  task automatic read_revision(string when);
    transfer(1'b0, '0, when);
  endtask

  // SEQUENCE
  initial begin
    transfers = 0;
    wrong = 0;
    if (!$value$plusargs("expect=%h", expected)) begin
      $display("REVISION FAIL no +expect given");
      $fatal(1, "revision_tb needs +expect=HEX");
    end

    // The first read starts while both resets are asserted and completes after their release.
    fork
      begin
        #201.1;
        acq_rst_n = 1'b1;
        presetn = 1'b1;
      end
    join_none
    read_revision("read 1, started in reset");
    read_revision("read 2");
    transfer(1'b1, ~expected, "the write");
    read_revision("read 3, after the write");

    // acquisition reset alone
    @(posedge pclk);
    #1;
    acq_rst_n = 1'b0;
    read_revision("read 4, in the acquisition reset");
    #150;
    acq_rst_n = 1'b1;
    read_revision("read 5, after the acquisition reset");

    if (wrong == 0) begin
      $display("REVISION PASS 0x%08h", expected);
    end else begin
      $display("REVISION FAIL expected 0x%08h, %0d of %0d transfers wrong, first at %s", expected, wrong, transfers,
               first_wrong);
      $error("REVISION check failed, %0d of %0d transfers wrong", wrong, transfers);
      $fatal(1, "REVISION FAIL");
    end
    $finish;
  end

endmodule
