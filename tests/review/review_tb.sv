`timescale 1ns/1ps

module review_tb;

  localparam logic [11:0] ADDR_COMMAND    = 12'h004;
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_TRIGGER    = 12'h00C;
  localparam logic [11:0] ADDR_SHADOW_L   = 12'h010;
  localparam logic [11:0] ADDR_SHADOW_RS  = 12'h014;
  localparam logic [11:0] ADDR_POST_COUNT = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;

  localparam logic [31:0] CMD_COMMIT = 32'h1;
  localparam logic [31:0] CMD_ARM    = 32'h2;

  localparam int ST_ACQ_RUN     = 0;
  localparam int ST_COMMIT_BUSY = 1;
  localparam int ST_ARM_BUSY    = 2;
  localparam int ST_STOPPED     = 5;
  localparam int ST_ARM_WAIT    = 6;
  localparam int ST_RUNNING     = 7;

  localparam logic [1:0] TAG_RING   = 2'd2;
  localparam int         RING_WORDS = 256;

  localparam logic [31:0] SHADOW_L_RESET  = 32'd4;
  localparam logic [31:0] SHADOW_RS_RESET = 32'h0C02_0000;

  localparam real PCLK_PERIOD_NS = 25.0;
  localparam real PCLK_PHASE_NS  = 3.7;
  localparam real WATCHDOG_NS    = 2_000_000.0;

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

  // pclk_delay_ns stretches one low phase, which moves every later edge, and
  // pclk_hold stops the clock low until it is cleared.
  real pclk_delay_ns = 0.0;
  bit  pclk_hold = 1'b0;

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
      if (pclk_delay_ns > 0.0) begin
        #(pclk_delay_ns);
        pclk_delay_ns = 0.0;
      end
      wait (!pclk_hold);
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
    while (near_edge(acq_half_ns, 0.0) || near_edge(PCLK_PERIOD_NS / 2.0, last_pclk_rise)) #0.37;
  endtask

  // VECTORS
  logic [1:0] next_adc_trig = '0;

  always @(negedge acq_clk) begin
    adc_data <= {$urandom, $urandom};
    adc_trig <= next_adc_trig;
  end

  // RING WORDS AT THE DRAIN
  // The decimator is stopped in the trigger tests, so every word is a ring word.
  int  ring_words_taken = 0;
  real first_ring_time;
  real last_ring_time;

  always @(posedge acq_clk) begin
    if (drain_valid === 1'b1 && drain_ready === 1'b1 && drain_tag === TAG_RING) begin
      if (ring_words_taken == 0) first_ring_time = $realtime;
      ring_words_taken++;
      last_ring_time = $realtime;
    end
  end

  // DRAIN DURING RESET
  always @(negedge acq_clk) begin
    if (acq_rst_n === 1'b0 && drain_valid !== 1'b0) fail($sformatf("drain_valid is %b while acq_rst_n is low", drain_valid));
  end

  // APB
  // A transfer starts at a falling edge of pclk and ends at the falling edge
  // after its access phase with psel still high, so the next call continues
  // back to back. apb_idle ends a burst. apb_transfer_waits lets the transfer
  // wait and returns the number of wait states.
  task automatic apb_transfer_waits(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data, output bit error, output real sampled,
                                    output int waits);
    waits = 0;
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
    read_data = prdata;
    error = pslverr;
    sampled = last_pclk_rise;
    @(negedge pclk);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output real sampled);
    int waits;
    apb_transfer_waits(write, address, data, read_data, error, sampled, waits);
    if (waits > 0) fail($sformatf("transfer to 0x%03h took %0d wait states", address, waits));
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


  // TRIGGER CAPTURES
  // With adc_trig = 01 in every vector and P >= 511, a capture triggers in its
  // first vector (ring index 0, slot 0) and stops on ring index P | 1.
  function automatic logic [31:0] trigger_of(int post);
    logic [8:0] stop = 9'(post % 512) | 9'd1;
    return {7'd0, stop, 16'd0};
  endfunction

  // The caller clears ring_words_taken once the previous read-out has ended.
  task automatic wait_read_out(int post, string what);
    real limit = $realtime + real'(post + 600) * acq_period_ns;
    while (ring_words_taken == 0 && $realtime < limit) @(posedge acq_clk);
    if (ring_words_taken == 0) fail($sformatf("no ring word %s", what));
  endtask

  task automatic wait_read_out_end(string what);
    real limit = $realtime + real'(RING_WORDS + 100) * acq_period_ns;
    while (ring_words_taken < RING_WORDS && $realtime < limit) @(posedge acq_clk);
    if (ring_words_taken != RING_WORDS) fail($sformatf("the read-out %s ended after %0d ring words", what, ring_words_taken));
  endtask

  function automatic string running_note(logic [31:0] value, int next_post);
    return value === trigger_of(next_post) ? ", the fields of the capture that has not stopped" : "";
  endfunction

  // TRIGGER THROUGH AN APB RESET
  // Each read-out runs with the next ARM waiting, and presetn is released at a
  // point swept in 2.5 ns steps across the end of the read-out. The waiting
  // capture triggers two cycles after the ring leaves STOPPED.
  task automatic test_trigger_reset();
    localparam int POINTS = 64;
    logic [31:0] value;
    int  post = 511;
    int  next_post;
    int  kept = 0;
    int  cleared = 0;
    real last_word;
    real release_at;

    drain_ready = 1'b1;
    next_adc_trig = 2'b01;
    ring_words_taken = 0;
    reg_write(ADDR_POST_COUNT, post);
    reg_write(ADDR_COMMAND, CMD_ARM);

    for (int point = 0; point < POINTS; point++) begin
      wait_read_out(post, $sformatf("of capture %0d", point));
      last_word = first_ring_time + real'(RING_WORDS - 1) * acq_period_ns;
      repeat (8) @(negedge pclk);
      reg_read(ADDR_TRIGGER, value);
      if (value !== trigger_of(post))
        fail($sformatf("TRIGGER reads 0x%08h in the read-out of capture %0d, expected 0x%08h", value, point, trigger_of(post)));
      next_post = 513 + 2 * point;
      reg_write(ADDR_POST_COUNT, next_post);
      reg_write(ADDR_COMMAND, CMD_ARM);

      // From 150 ns before the last ring word is taken to 7.5 ns after it
      release_at = last_word - 150.0 + 2.5 * real'(point);
      #(release_at - 150.0 - $realtime);
      clear_of_edges();
      presetn = 1'b0;
      #(release_at - $realtime);
      clear_of_edges();
      presetn = 1'b1;
      repeat (12) @(posedge pclk);
      reg_read(ADDR_TRIGGER, value);
      if (value === trigger_of(post)) kept++;
      else if (value === 32'd0) cleared++;
      else fail($sformatf("TRIGGER reads 0x%08h after presetn rose %0.1f ns before the last ring word, expected 0x%08h or 0%s",
                          value, last_word - release_at, trigger_of(post), running_note(value, next_post)));

      wait_read_out_end($sformatf("of capture %0d", point));
      ring_words_taken = 0;
      post = next_post;
    end
    $display("NOTE %0d releases gave the stopped capture's fields and %0d gave 0", kept, cleared);
    if (kept == 0 || cleared == 0) fail("the releases did not span the end of the read-out");
  endtask

  // TRIGGER ACROSS A PCLK STOP
  // The ARM of the next capture ends at a point swept in quarter pclk steps
  // around the ring state's step to STOPPED, and pclk stops right after it for
  // 400 acq_clk cycles, in which the read-out ends and the next capture
  // triggers in its first vector. P is odd, so a capture stops P vectors after
  // its first, and it starts a fixed number of cycles after the last ring word
  // of the one before. That interval is measured on a first pair of captures.
  localparam int STOPPED_TO_FIRST_WORD = 5;  // acq_clk edges from the ring state's STOPPED to the first ring word taken

  task automatic place_pclk_rise(real target);
    real fall;
    real delay;
    @(negedge pclk);
    fall = $realtime;
    delay = target - fall - PCLK_PERIOD_NS / 2.0;
    delay = delay - PCLK_PERIOD_NS * real'($floor(delay / PCLK_PERIOD_NS));
    pclk_delay_ns = delay;
  endtask

  task automatic test_trigger_pclk_stop();
    localparam int POINTS = 15;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] unused;
    bit  error;
    real sampled;
    int  waits;
    int  post = 511;
    int  next_post;
    real start_offset;
    real last_word;
    real first_word;
    real stopped_at;
    real arm_end;
    logic [31:0] trigger_before;
    int  stopped_fields = 0;
    int  unchanged = 0;

    drain_ready = 1'b1;
    next_adc_trig = 2'b01;
    ring_words_taken = 0;

    // First pair: the start of the second capture after the first one's read-out
    reg_write(ADDR_POST_COUNT, post);
    reg_write(ADDR_COMMAND, CMD_ARM);
    wait_read_out(post, "of the first capture");
    reg_write(ADDR_POST_COUNT, post + 2);
    reg_write(ADDR_COMMAND, CMD_ARM);
    wait_read_out_end("of the first capture");
    last_word = last_ring_time;
    ring_words_taken = 0;
    post = post + 2;
    wait_read_out(post, "of the second capture");
    start_offset = first_ring_time - last_word - real'(post) * acq_period_ns;
    post = post + 2;
    reg_write(ADDR_POST_COUNT, post);
    reg_write(ADDR_COMMAND, CMD_ARM);
    wait_read_out_end("of the second capture");
    last_word = last_ring_time;
    ring_words_taken = 0;

    for (int point = 0; point < POINTS; point++) begin
      first_word = last_word + start_offset + real'(post) * acq_period_ns;
      stopped_at = first_word - real'(STOPPED_TO_FIRST_WORD) * acq_period_ns;
      next_post = post + 2;
      reg_write(ADDR_POST_COUNT, next_post);
      reg_read(ADDR_TRIGGER, trigger_before);

      // The ARM's access phase ends at the pclk edge arm_end.
      arm_end = stopped_at + PCLK_PERIOD_NS * (real'(point) - 2.0) / 4.0;
      #(arm_end - 8.0 * PCLK_PERIOD_NS - $realtime);
      place_pclk_rise(arm_end);
      while ($realtime < arm_end - 1.5 * PCLK_PERIOD_NS - 0.01) @(negedge pclk);
      if ($realtime > arm_end - 1.5 * PCLK_PERIOD_NS + 0.01) fail("the ARM could not be placed");
      apb_transfer_waits(1'b1, ADDR_COMMAND, CMD_ARM, unused, error, sampled, waits);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      pclk_hold = 1'b1;
      if (error || waits > 0) fail("the ARM ended with pslverr or a wait state");
      #(400.0 * acq_period_ns);
      pclk_hold = 1'b0;

      repeat (4) @(posedge pclk);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_TRIGGER, value);
      if (value === trigger_of(post)) stopped_fields++;
      else if (value === trigger_before) unchanged++;
      else fail($sformatf("TRIGGER reads 0x%08h after pclk stopped %0.2f ns after STOPPED (STATUS 0x%02h), expected 0x%08h or 0x%08h%s",
                          value, arm_end - stopped_at, status[7:0], trigger_of(post), trigger_before,
                          running_note(value, next_post)));

      wait_read_out_end($sformatf("of capture %0d", point));
      if (first_ring_time < first_word - 0.01 || first_ring_time > first_word + 0.01)
        fail($sformatf("the first ring word came %0.2f ns from its predicted time", first_ring_time - first_word));
      last_word = last_ring_time;
      ring_words_taken = 0;
      post = next_post;
    end
    $display("NOTE TRIGGER showed the stopped capture %0d times and was unchanged %0d times", stopped_fields, unchanged);
  endtask

  // READS HELD THROUGH PRESETN
  // A read starts in a presetn pulse of 4 pclk cycles and waits through it. It
  // must return what the register holds from then on, which three later reads
  // show. The pulse is swept in quarter pclk steps over a COMMIT and an ARM
  // handshake, and it comes while a capture waits STOPPED for its read-out.
  task automatic held_read(input logic [11:0] address, input real reset_delay, output logic [31:0] held,
                           output logic [31:0] later);
    bit  error;
    real sampled;
    int  waits;
    logic [31:0] value;
    #(reset_delay);
    clear_of_edges();
    presetn = 1'b0;
    fork
      begin
        #(4.0 * PCLK_PERIOD_NS + 0.1);
        clear_of_edges();
        presetn = 1'b1;
      end
    join_none
    @(negedge pclk);
    apb_transfer_waits(1'b0, address, 32'd0, held, error, sampled, waits);
    apb_idle();
    if (error) fail($sformatf("a read of 0x%03h held through presetn ended with pslverr", address));
    for (int read = 0; read < 3; read++) begin
      repeat (3) @(negedge pclk);
      reg_read(address, value);
      if (value !== held)
        fail($sformatf("a read of 0x%03h held through presetn returned 0x%08h, a later one 0x%08h", address, held, value));
      later = value;
    end
  endtask

  function automatic logic [31:0] shadow_rs_of(int length);
    case (length)
      4: return {1'b1, 2'b00, 5'd12, 6'd0, 18'd131072};
      default: return {1'b1, 2'b00, 5'd13, 6'd0, 18'd209715};
    endcase
  endfunction

  task automatic test_held_read();
    localparam int PLACEMENTS = 64;
    logic [31:0] held;
    logic [31:0] later;
    logic [31:0] shadow_l;
    logic [31:0] shadow_rs;
    logic [31:0] fields;
    int  length;
    int  kept = 0;
    int  cleared = 0;

    // COMMIT: active L = 4 with RUN = 1, then commits to L = 5 and back
    start_finest_rate();
    for (int placement = 0; placement < PLACEMENTS; placement++) begin
      length = placement % 2 == 0 ? 5 : 4;
      reg_write(ADDR_SHADOW_L, length);
      reg_write(ADDR_SHADOW_RS, shadow_rs_of(length));
      reg_write(ADDR_COMMAND, CMD_COMMIT);
      held_read(placement % 4 < 2 ? ADDR_SHADOW_L : ADDR_SHADOW_RS, PCLK_PERIOD_NS * real'(placement) / 4.0, held, later);
      reg_read(ADDR_SHADOW_L, shadow_l);
      reg_read(ADDR_SHADOW_RS, shadow_rs);
      if (shadow_l === length && shadow_rs === shadow_rs_of(length)) kept++;
      else if (shadow_l === SHADOW_L_RESET && shadow_rs === SHADOW_RS_RESET) cleared++;
      else fail($sformatf("after presetn the shadow reads L 0x%08h, RS 0x%08h, neither the written nor the reset values",
                          shadow_l, shadow_rs));
      wait_status(ST_COMMIT_BUSY, 1'b0, 40, "after presetn");
    end
    $display("NOTE COMMIT: the shadow was kept %0d times and cleared %0d times", kept, cleared);

    // ARM: P = 100 and up, with no trigger, so the ring stays ARMED
    kept = 0;
    cleared = 0;
    next_adc_trig = 2'b00;
    for (int placement = 0; placement < PLACEMENTS; placement++) begin
      reg_write(ADDR_POST_COUNT, 100 + placement);
      reg_write(ADDR_COMMAND, CMD_ARM);
      held_read(ADDR_POST_COUNT, PCLK_PERIOD_NS * real'(placement) / 4.0, held, later);
      if (later === 100 + placement) kept++;
      else if (later === 32'd0) cleared++;
      else fail($sformatf("after presetn POST_COUNT reads 0x%08h, neither the written value nor 0", later));
      wait_status(ST_ARM_BUSY, 1'b0, 40, "after presetn");
    end
    $display("NOTE ARM: P was kept %0d times and cleared %0d times", kept, cleared);

    // STOPPED with the read-out held by drain_ready low
    drain_ready = 1'b0;
    reg_write(ADDR_POST_COUNT, 511);
    reg_write(ADDR_COMMAND, CMD_ARM);
    next_adc_trig = 2'b01;
    wait_status(ST_STOPPED, 1'b1, 100, "for the capture held STOPPED");
    reg_read(ADDR_TRIGGER, fields);
    if (fields[24:16] !== ((fields[8:0] + 9'd511) | 9'd1) || fields[9] !== 1'b0)
      fail($sformatf("TRIGGER reads 0x%08h while STOPPED, which P = 511 and slot 0 cannot give", fields));
    for (int placement = 0; placement < PLACEMENTS; placement++) begin
      held_read(ADDR_TRIGGER, PCLK_PERIOD_NS * real'(placement) / 4.0, held, later);
      if (held !== fields) fail($sformatf("a TRIGGER read held through presetn returned 0x%08h while STOPPED, expected 0x%08h", held, fields));
    end
  endtask

  // WAIT STATES AFTER PRESETN
  // A transfer whose setup phase ends at the k-th rising edge of pclk after
  // presetn rises waits 3 - k cycles for k below 3, and none from the third on.
  task automatic test_presetn_waits();
    logic [31:0] value;
    bit  error;
    real sampled;
    int  waits;
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      for (int phase = 0; phase < 4; phase++) begin
        repeat (2) @(negedge pclk);
        #(PCLK_PERIOD_NS * real'(phase) / 4.0);
        clear_of_edges();
        presetn = 1'b0;
        #(4.0 * PCLK_PERIOD_NS + 0.1);
        clear_of_edges();
        presetn = 1'b1;
        repeat (edge_index - 1) @(posedge pclk);
        if (pclk === 1'b1) @(negedge pclk);
        apb_transfer_waits(1'b0, ADDR_ID, 32'd0, value, error, sampled, waits);
        apb_idle();
        if (waits !== (edge_index < 3 ? 3 - edge_index : 0))
          fail($sformatf("a transfer with its setup phase at pclk edge %0d after presetn rose took %0d wait states, expected %0d",
                         edge_index, waits, edge_index < 3 ? 3 - edge_index : 0));
        if (error || value !== 32'h4143_5144) fail($sformatf("an ID read after presetn returned 0x%08h", value));
      end
    end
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
      "trigger_reset": test_trigger_reset();
      "trigger_pclk_stop": test_trigger_pclk_stop();
      "held_read": test_held_read();
      "presetn_waits": test_presetn_waits();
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
