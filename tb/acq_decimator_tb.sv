`timescale 1ns/1ps

// The text of a define, for a bench setting that is read as a string.
`define ACQ_TB_TEXT(x) `"x`"

module acq_decimator_tb;
  import acq_tb_pkg::*;

  // PORTS OF THE BLOCK
  logic         acq_clk;
  logic         acq_rst_n;
  logic [63:0]  adc_data;
  logic [1:0]   adc_trig;
  logic [127:0] drain_data;
  logic [1:0]   drain_tag;
  logic         drain_valid;
  logic         drain_ready;
  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string  test_name;
  string  next_test;         // +then: a second test in the same run, after a new power-on
  int     seed;
  int     phase;
  string  command_name;
  string  revision_setting;
  bit     log_on;
  real    acq_period_ns;
  real    acq_half_ns;       // half period rounded to the 1 ps resolution, so edge times can be computed
  real    pclk_period_ns;
  real    pclk_phase_ns;
  longint watchdog_us;
  int     error_count;
  longint rng_state;

  // Commands reach the acquisition side within this many vectors of the APB write.
  localparam int CMD_WINDOW = 12;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
    if (error_count == 40) $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic [63:0] rng64();
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(rng_state);
  endfunction

  function automatic int rng_below(int limit);
    logic [63:0] value = rng64();
    return limit <= 1 ? 0 : int'(value[31:0] % 32'(limit));
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":   bench.test_workload();
      "rates":      bench.test_rates();
      "long_bin":   bench.test_long_bin();
      "ring":       bench.test_ring();
      "drain":      bench.test_drain();
      "overflow":   bench.test_overflow();
      "saturation": bench.test_saturation();
      "resets":     bench.test_resets();
      "offsets":    bench.test_offsets();
      "random":     bench.test_random();
      "apb":        bench.test_apb();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_bench();
    if (log_on) $display("@E");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // CLOCKS
  initial begin
    acq_period_ns = 13.333;
    if (!$value$plusargs("period_ns=%f", acq_period_ns)) acq_period_ns = 13.333;
    acq_half_ns = real'($rtoi(acq_period_ns * 500.0 + 0.5)) / 1000.0;
    acq_period_ns = 2.0 * acq_half_ns;
    acq_clk = 1'b0;
    forever #(acq_half_ns) acq_clk = ~acq_clk;
  end

  // pclk starts at an odd offset, so its edges drift against acq_clk through the run.
  initial begin
    pclk_period_ns = 25.0;
    pclk_phase_ns = 3.7;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) pclk_phase_ns = 3.7;
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  // EDGE COUNTS
  longint acq_edge;      // rising edges of acq_clk since acq_rst_n rose; vector n is sampled at edge n + vector_lag
  int     vector_lag = 3; // 3, or 1 while scan_mode bypasses the reset synchronizers
  longint pclk_edge;
  longint presetn_rise_edge;

  always @(posedge acq_clk or negedge acq_rst_n) begin
    if (acq_rst_n !== 1'b1) acq_edge = 0;
    else acq_edge = acq_edge + 1;
  end

  always @(posedge pclk) pclk_edge = pclk_edge + 1;

  function automatic longint vector_now();
    return acq_edge - vector_lag;
  endfunction

  `include "acq_tb_state.svh"

  // PIN DRIVERS
  // Class methods only set these values, and module processes drive the ports. When a class method wrote an
  // input, the simulator did not re-evaluate the block's combinational logic behind it.
  logic         next_acq_rst_n;
  logic         next_presetn;
  logic [63:0]  next_adc_data;
  logic [1:0]   next_adc_trig;
  logic         next_drain_ready;
  logic         next_scan_mode;
  event         reset_pins;

  bit           apb_request;
  bit           apb_req_write;
  logic [11:0]  apb_req_addr;
  logic [31:0]  apb_req_wdata;
  logic [31:0]  apb_result_data;
  bit           apb_result_err;
  int           apb_result_waits;
  bit           apb_result_settled;
  longint       apb_done_count;
  real          apb_setup_time;         // setup edge of the last transfer
  longint       apb_setup_vector;       // last vector sampled at that edge
  int           apb_setup_acq_resets;   // acquisition resets asserted before that edge

  // Tasks live in a class, so that Verilator keeps each one as a function of its own instead of inlining every call.
  class acq_bench;
    `include "acq_tb_stimulus.svh"
    `include "acq_tb_apb.svh"
    `include "acq_tb_scoreboard.svh"
    `include "acq_tb_tests.svh"
  endclass

  acq_bench bench;

  always @(reset_pins) begin
    acq_rst_n = next_acq_rst_n;
    presetn = next_presetn;
    scan_mode = next_scan_mode;
  end

  // Vectors and ready are driven at the falling edge, half a cycle ahead of the edge that samples them.
  always @(negedge acq_clk) begin
    if (bench != null) begin
      bench.drain_step();
      bench.drive_vector();
    end
    drain_ready = next_drain_ready;
    adc_data = next_adc_data;
    adc_trig = next_adc_trig;
  end

  // Read data is taken at the setup edge, so DROP_COUNT reads are judged by the state at that edge.
  always @(posedge pclk) begin
    if (psel === 1'b1 && penable === 1'b0) begin
      apb_setup_time = $realtime;
      apb_setup_vector = vector_now();
      apb_setup_acq_resets = acq_resets;
    end
  end

  // APB MASTER
  // Transfers are driven at falling edges of pclk. A transfer waits for pready, so one started in reset completes after it.
  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    apb_request = 0;
    apb_done_count = 0;
    apb_setup_time = 0.0;
    apb_setup_vector = 0;
    apb_setup_acq_resets = 0;
    forever begin
      @(negedge pclk);
      if (monitor_on && presetn === 1'b0 && pready !== 1'b0) fail("pready is not 0 while presetn is low");
      if (!apb_request) begin
        psel = 1'b0;
        penable = 1'b0;
      end else begin
        apb_request = 0;
        apb_result_settled = presetn === 1'b1 && pclk_edge > presetn_rise_edge + 4;
        apb_reset_seen = presetn !== 1'b1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = apb_req_write;
        paddr = apb_req_addr;
        if (apb_req_write) pwdata = apb_req_wdata;
        @(negedge pclk);
        penable = 1'b1;
        apb_result_waits = 0;
        // pready is seen at the falling edge, and the transfer ends at the next rising edge unless presetn fell between.
        forever begin
          if (pready === 1'b1) begin
            int resets_seen;
            // Assigned apart from its declaration: an initial value in this static block would be set only once.
            resets_seen = apb_resets;
            apb_result_data = prdata;
            apb_result_err = pslverr === 1'b1;
            if (pslverr !== 1'b0 && pslverr !== 1'b1) fail($sformatf("pslverr is unknown at 0x%03h", apb_req_addr));
            if (!apb_req_write && $isunknown(prdata)) fail($sformatf("prdata is unknown in a read of 0x%03h", apb_req_addr));
            @(posedge pclk);
            if (presetn === 1'b1 && apb_resets == resets_seen) break;
            apb_reset_seen = 1;
          end else begin
            if (presetn !== 1'b1) apb_reset_seen = 1;
            @(posedge pclk);
          end
          @(negedge pclk);
          apb_result_waits++;
          if (apb_result_waits > APB_TIMEOUT) begin
            fail($sformatf("APB transfer at 0x%03h: no pready after %0d cycles", apb_req_addr, apb_result_waits));
            break;
          end
        end
        apb_done_vector = vector_now();
        apb_done_time = $realtime;
        apb_done_count++;
      end
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    finish_bench();
  end

  // MAIN
  initial begin
    acq_rst_n = 1'b0;
    presetn = 1'b0;
    adc_data = '0;
    adc_trig = '0;
    drain_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bench = new();
    error_count = 0;
    seed = 1;
    phase = 0;
    log_on = 0;
    test_name = "apb";
    next_test = "";
    command_name = "commit";
    monitor_on = 0;
    // Every run reads REVISION: the expected value comes from the bench setting ACQ_REVISION
    // (the design file's bench defines) and a run without it, or with one that is no 32-bit
    // value, fails here.
`ifdef ACQ_REVISION
    revision_setting = `ACQ_TB_TEXT(`ACQ_REVISION);
`else
    revision_setting = "";
`endif
    if (revision_setting == "") begin
      fail("bench setting ACQ_REVISION is missing: the design file's bench defines give the expected REVISION");
      finish_bench();
      wait (1'b0);
    end
    if (!parse_revision(revision_setting, REVISION_VALUE)) begin
      fail($sformatf("bench setting ACQ_REVISION is \"%s\", not a 32-bit value (0x and 1 to 8 hex digits)",
                     revision_setting));
      finish_bench();
      wait (1'b0);
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "apb";
    if (!$value$plusargs("then=%s", next_test)) next_test = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("cmd=%s", command_name)) command_name = "commit";
    log_on = $test$plusargs("log");
    rng_state = mix64(64'(seed) ^ 64'h5EED_0000_0000_0000);
    watchdog_us = bench.watchdog_for(test_name) + (next_test == "" ? 0 : bench.watchdog_for(next_test));
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = bench.watchdog_for(test_name) + (next_test == "" ? 0 : bench.watchdog_for(next_test));
    bench.init_stimulus();
    bench.init_apb();
    bench.init_scoreboard();
    $display("test %s seed %0d phase %0d acq_clk %0.3f ns pclk %0.1f ns from %0.2f ns",
             test_name, seed, phase, acq_period_ns, pclk_period_ns, pclk_phase_ns);

    run_test(test_name);
    if (next_test != "") begin
      bench.final_checks();
      $display("then test %s", next_test);
      run_test(next_test);
    end

    bench.final_checks();
    finish_bench();
  end

endmodule
