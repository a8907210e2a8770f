`timescale 1ns/1ps

module review_tb;

  localparam logic [11:0] ADDR_COMMAND    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_SHADOW_L   = 12'h010;
  localparam logic [11:0] ADDR_SHADOW_RS  = 12'h014;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;

  localparam int ST_ACQ_RUN     = 0;
  localparam int ST_COMMIT_BUSY = 1;
  localparam int ST_RUNNING     = 7;

  localparam real PCLK_PERIOD_NS = 25.0;
  localparam real PCLK_PHASE_NS  = 3.7;
  localparam real WATCHDOG_NS    = 400_000.0;

  // PORTS OF THE BLOCK
  logic         acq_clk = 1'b0;
  logic         acq_rst_n = 1'b1;
  logic [63:0]  adc_data = '0;
  logic [1:0]   adc_trig = '0;
  logic [127:0] drain_data;
  logic [1:0]   drain_tag;
  logic         drain_valid;
  logic         drain_ready = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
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

  // RUN SETTINGS
  string test_name;
  real   acq_period_ns;
  real   acq_half_ns;
  int    error_count;
  string first_error;

  function automatic void fail(string text);
    if (error_count == 0) first_error = text;
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // CLOCKS
  // The half period is rounded to the 1 ps resolution, so that edge times can
  // be computed.
  initial begin
    acq_period_ns = 13.333;
    if (!$value$plusargs("period_ns=%f", acq_period_ns)) acq_period_ns = 13.333;
    acq_half_ns = real'($rtoi(acq_period_ns * 500.0 + 0.5)) / 1000.0;
    acq_period_ns = 2.0 * acq_half_ns;
    forever #(acq_half_ns) acq_clk = ~acq_clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  real last_pclk_rise;

  always @(posedge pclk) last_pclk_rise = $realtime;

  // Reset edges are moved off the edges of both clocks, so that the order of
  // events at the edge does not decide the outcome.
  function automatic bit near_edge(real period, real first_edge);
    real phase = $realtime - first_edge;
    real offset = phase - period * real'($floor(phase / period));
    return offset < 0.3 || offset > period - 0.3;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(acq_half_ns, 0.0) || near_edge(PCLK_PERIOD_NS / 2.0, PCLK_PHASE_NS)) #0.37;
  endtask

  // VECTORS
  always @(negedge acq_clk) begin
    adc_data <= {$urandom, $urandom};
  end

  // DRAIN DURING RESET
  always @(negedge acq_clk) begin
    if (acq_rst_n === 1'b0 && drain_valid !== 1'b0) fail($sformatf("drain_valid is %b while acq_rst_n is low", drain_valid));
  end

  // APB
  // A transfer starts at a falling edge of pclk and ends at the falling edge
  // after its access phase with psel still high, so the next call continues
  // back to back. apb_idle ends a burst.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output real sampled);
    int waits = 0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waits < 20) begin
      @(negedge pclk);
      waits++;
    end
    if (pready !== 1'b1) fail($sformatf("no pready in a transfer to 0x%03h", address));
    if (waits > 0) fail($sformatf("transfer to 0x%03h took %0d wait states", address, waits));
    read_data = prdata;
    error = pslverr;
    sampled = last_pclk_rise;
    @(negedge pclk);
  endtask

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    @(negedge pclk);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    real sampled;
    @(negedge pclk);
    apb_transfer(1'b0, address, 32'd0, value, error, sampled);
    apb_idle();
    if (error) fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    real sampled;
    @(negedge pclk);
    apb_transfer(1'b1, address, value, unused, error, sampled);
    apb_idle();
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", value, address));
  endtask

  task automatic wait_status(int bit_index, bit value, int reads, string what);
    logic [31:0] status;
    for (int read = 0; read < reads; read++) begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_index] === value) return;
    end
    fail($sformatf("STATUS bit %0d did not read %0d %s", bit_index, value, what));
  endtask

  // SETTINGS
  // Finest row of the timebase table with RUN set
  task automatic start_finest_rate();
    reg_write(ADDR_SHADOW_L, 32'd4);
    reg_write(ADDR_SHADOW_RS, {1'b1, 2'b00, 5'd12, 6'd0, 18'd131072});
    reg_write(ADDR_COMMAND, 32'h1);
    wait_status(ST_COMMIT_BUSY, 1'b0, 40, "after the commit");
    wait_status(ST_RUNNING, 1'b1, 4, "after the commit");
  endtask

  // DROP COUNT THROUGH AN ACQUISITION RESET
  function automatic int gray_bits(logic [15:0] count);
    logic [15:0] gray = count ^ (count >> 1);
    return $countones(gray);
  endfunction

  real reset_fall_time;
  real reset_rise_time;
  bit  reset_started;
  bit  reset_done;

  // The reset is asserted a fixed time after a read ends, which places it in
  // the setup or the access phase of the next read.
  task automatic pulse_acq_reset(real delay_ns);
    real length_ns = 8.0 * acq_period_ns;
    if (length_ns < 4.0 * PCLK_PERIOD_NS) length_ns = 4.0 * PCLK_PERIOD_NS;
    #(delay_ns);
    clear_of_edges();
    acq_rst_n = 1'b0;
    reset_fall_time = $realtime;
    #(length_ns + 5.0);
    clear_of_edges();
    acq_rst_n = 1'b1;
    reset_rise_time = $realtime;
    $display("NOTE acq_rst_n low from %0.3f to %0.3f ns (%0.3f ns)", reset_fall_time, reset_rise_time,
             reset_rise_time - reset_fall_time);
    reset_done = 1'b1;
  endtask

  // Back-to-back reads of DROP_COUNT. Once the count has at least two Gray
  // bits set, the reset is started, and the reads go on until ACQ_RUN must
  // have risen again plus a few cycles. Read data is taken in the setup
  // phase, so a read whose setup edge came before the reset may still show
  // the old count and is not held to 0.
  task automatic drop_reset_round(real delay_ns);
    logic [31:0] value;
    logic [15:0] last_count = '0;
    bit          error;
    real         sampled;
    real         settle_ns = 3.0 * acq_period_ns + 3.0 * PCLK_PERIOD_NS + 4.0 * PCLK_PERIOD_NS;
    int          zero_reads = 0;
    int          old_reads = 0;
    logic [15:0] old_count = '0;

    reset_started = 1'b0;
    reset_done = 1'b0;
    @(negedge pclk);
    forever begin
      apb_transfer(1'b0, ADDR_DROP_COUNT, 32'd0, value, error, sampled);
      if (error) fail("DROP_COUNT read ended with pslverr");
      if (value[31:16] !== 16'd0) fail($sformatf("DROP_COUNT reserved bits read 0x%08h", value));

      if (!reset_started) begin
        if (16'(value[15:0] - last_count) > 16'd32768)
          fail($sformatf("DROP_COUNT went down from %0d to %0d", last_count, value[15:0]));
        last_count = value[15:0];
        if (value[15:0] >= 16'd6 && gray_bits(value[15:0]) >= 2) begin
          $display("NOTE DROP_COUNT reads %0d (Gray 0x%04h) at %0.3f ns, acquisition reset follows",
                   value[15:0], value[15:0] ^ (value[15:0] >> 1), $realtime);
          reset_started = 1'b1;
          fork
            pulse_acq_reset(delay_ns);
          join_none
        end
      end else if (reset_fall_time > 0.0 && sampled > reset_fall_time) begin
        if (value[15:0] !== 16'd0)
          fail($sformatf("DROP_COUNT read %0d, taken at %0.3f ns, %0.3f ns after acq_rst_n fell%s", value[15:0],
                         sampled, sampled - reset_fall_time, reset_done ? " (reset released)" : " (reset asserted)"));
        else zero_reads++;
      end else if (reset_fall_time > 0.0) begin
        old_reads++;
        old_count = value[15:0];
      end

      if (reset_done && $realtime - reset_rise_time > settle_ns) break;
      if (reset_fall_time > 0.0 && !reset_done && $realtime - reset_fall_time > 1000.0) begin
        fail("acquisition reset did not end");
        break;
      end
    end
    apb_idle();
    reset_fall_time = 0.0;

    $display("NOTE %0d reads taken after the reset edge read 0, %0d ended after it with data taken before it (%0d)",
             zero_reads, old_reads, old_count);
    if (zero_reads < 4) fail($sformatf("only %0d reads were taken after the reset edge", zero_reads));

    wait_status(ST_ACQ_RUN, 1'b1, 1, "after the acquisition reset");
    reg_read(ADDR_DROP_COUNT, value);
    if (value !== 32'd0) fail($sformatf("DROP_COUNT reads %0d after ACQ_RUN rose", value));
  endtask

  task automatic test_drop_reset();
    drain_ready = 1'b0;

    // Reset in the setup phase of a read, then in its access phase
    start_finest_rate();
    drop_reset_round(3.1);
    start_finest_rate();
    drop_reset_round(PCLK_PERIOD_NS + 3.1);
  endtask

  // MAIN
  initial begin
    error_count = 0;
    reset_fall_time = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "drop_reset";

    // Power-on reset, 8 cycles of each clock
    #1;
    acq_rst_n = 1'b0;
    presetn = 1'b0;
    #(8.0 * PCLK_PERIOD_NS + 8.0 * acq_period_ns);
    clear_of_edges();
    acq_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    wait_status(ST_ACQ_RUN, 1'b1, 40, "after power-on");

    case (test_name)
      "drop_reset": test_drop_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    finish_bench();
  end

endmodule
