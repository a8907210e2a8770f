  function automatic longint watchdog_for(string name);
    case (name)
      "workload":   return 400;
      "rates":      return 1500;
      "long_bin":   return 24000;
      "ring":       return 1500;
      "drain":      return 1500;
      "overflow":   return 1500;
      "saturation": return 8000;
      "resets":     return 1500;
      "offsets":    return 3000;
      "random":     return 3000;
      default:      return 400;
    endcase
  endfunction

  function automatic int table_length(int pick);
    case (pick % 7)
      0: return 4;
      1: return 5;
      2: return 10;
      3: return 20;
      4: return 50;
      5: return 100;
      default: return 4;
    endcase
  endfunction

  // First bin boundary at or after a vector, on the grid of the last delivered bin
  function automatic longint boundary_after(longint vector);
    longint steps;
    if (vector <= dec_next_vstart) return dec_next_vstart;
    steps = (vector - dec_next_vstart + longint'(dec_length) - 1) / longint'(dec_length);
    return dec_next_vstart + steps * longint'(dec_length);
  endfunction

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (value & mask))
      fail($sformatf("STATUS reads 0x%02h, expected 0x%02h under mask 0x%02h: %s", status[7:0], value[7:0], mask[7:0], what));
  endtask

  // STATUS read back to back, so that the checks on its steps apply to every read
  task automatic poll_status(int reads, int stop_bit, bit stop_value);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if (stop_bit >= 0 && status[stop_bit] === stop_value) return;
    end
  endtask

  task automatic poll_drop_count(int reads);
    logic [31:0] value;
    repeat (reads) reg_read(ADDR_DROP_COUNT, value);
  endtask

  task automatic quiet_for(int cycles, string why);
    expect_quiet = 1;
    quiet_reason = why;
    wait_acq(cycles);
    expect_quiet = 0;
  endtask

  // WORKLOAD
  // L = 4 with the ring armed all the time: each new ARM is sent during the read-out and waits for its end.
  task automatic test_workload();
    int post = 150 + 37 * phase;
    int span = 1000;
    longint rate_den, bin_rate, ring_rate;
    ready_mode = READY_HIGH;
    pattern_mode = PATTERN_RANDOM;
    power_on();
    set_rate(4, 1);
    wait_loaded(300);
    wait_acq(24);
    while (((vector_now() - dec_next_vstart) & 3) != longint'(2 * phase)) @(negedge acq_clk);
    trig_permille = 15;
    arm_ring(post);
    measure_from_index = dec_next_index + 4;
    while (measure_edges.size() < span + 1) begin
      real started = $realtime;
      while (ring_words.size() == 0 && measure_edges.size() < span + 1) begin
        @(negedge acq_clk);
        if ($realtime - started > 3000.0 * acq_period_ns) begin
          fail("workload: no capture within 3000 vectors");
          break;
        end
      end
      if (measure_edges.size() >= span + 1 || error_count > 0) break;
      arm_ring(post);
      wait_capture(2000, "workload");
      check_capture(0, 0, "workload");
    end

    if (measure_edges.size() >= span + 1) begin
      rate_den = measure_edges[span] - measure_edges[0];
      bin_rate = (800 * longint'(span) + rate_den) / (2 * rate_den);
    end else begin
      bin_rate = 0;
    end
    ring_rate = ring_vectors_checked > 0 ? (200 * ring_vectors_correct + ring_vectors_checked) / (2 * ring_vectors_checked) : 0;
    $display("workload: %0d bins in %0d cycles, %0d captures, ring start phases %0d %0d %0d %0d",
             span, rate_den, captures_checked, ring_phase_seen[0], ring_phase_seen[1], ring_phase_seen[2], ring_phase_seen[3]);
    $display("FIGURE ring_rate_pct %0d", ring_rate);
    $display("FIGURE bin_rate_pct %0d", bin_rate);
    if (bin_rate != 100) fail($sformatf("bin_rate_pct is %0d", bin_rate));
    if (ring_rate != 100) fail($sformatf("ring_rate_pct is %0d", ring_rate));
    if (captures_checked < 2) fail($sformatf("only %0d captures during the workload", captures_checked));
    if (drops_seen != 0) fail($sformatf("%0d bins dropped at L = 4 with drain_ready high", drops_seen));
    check_drop_count();
  endtask

  // RATE CHANGES
  task automatic sweep_commits(int first_length, int second_length, int offsets, int step, string what);
    set_rate(first_length, 1);
    wait_loaded(20 * first_length + 400);
    for (int k = 0; k < offsets; k++) begin
      int next = (k % 2 == 0) ? second_length : first_length;
      longint target;
      wait_status(ST_COMMIT_BUSY, 0, 2000, what);
      set_shadow(next, 1, -1, -1);
      target = boundary_after(vector_now() + 24) - 12 + longint'(k * step);
      wait_vector(target);
      commit_now();
      wait_loaded(4 * (first_length + second_length) + 400);
    end
  endtask

  task automatic test_rates();
    logic [31:0] value;
    bit err;
    ready_mode = READY_HIGH;
    pattern_mode = PATTERN_RANDOM;
    power_on();
    set_rate(4, 1);
    wait_loaded(300);
    wait_acq(60);

    // commits swept one vector at a time across two bins
    sweep_commits(5, 10, 24, 1, "sweep of L 5 and 10");
    sweep_commits(4, 5, 12, 1, "sweep of L 4 and 5");
    // commits well before, at and well after a boundary of long bins
    sweep_commits(100, 50, 6, 19, "sweep of L 100 and 50");

    // back to back: each commit goes out as soon as the last one has loaded
    set_rate(4, 1);
    wait_loaded(300);
    repeat (4) begin
      wait_status(ST_COMMIT_BUSY, 0, 400, "back-to-back commits");
      commit_now();
    end
    wait_loaded(400);
    repeat (3) begin
      wait_status(ST_COMMIT_BUSY, 0, 400, "back-to-back rate changes");
      set_shadow(dec_length == 4 ? 5 : 4, 1, -1, -1);
      commit_now();
    end
    wait_loaded(400);

    // the shadow is inhibited while a commit waits for its boundary
    set_rate(1000, 1);
    wait_loaded(3000);
    wait_status(ST_COMMIT_BUSY, 0, 400, "L 1000");
    set_shadow(20, 1, -1, -1);
    commit_now();
    reg_write(ADDR_SHADOW_L, 50, EXPECT_ERR, err);
    reg_write(ADDR_SHADOW_RS, 32'h8D02_0000, EXPECT_ERR, err);
    reg_write(ADDR_COMMAND, CMD_COMMIT, EXPECT_ERR, err);
    reg_write(ADDR_COMMAND, CMD_COMMIT | CMD_ARM, EXPECT_ERR, err);
    reg_read(ADDR_SHADOW_L, value);
    reg_read(ADDR_SHADOW_RS, value);
    expect_status(32'h0000_00FE, 32'h0000_0082, "a commit waits for its boundary, and the rejected ARM was not taken");
    wait_loaded(1400);
    wait_status(ST_COMMIT_BUSY, 0, 400, "after L 20 loaded");
    expect_status(32'h0000_00FE, 32'h0000_0080, "no ARM was taken from the rejected write");

    // RUN = 0 stops after the current bin, and RUN = 1 starts again at the next vector
    set_rate(20, 0);
    wait_status(ST_COMMIT_BUSY, 0, 400, "stop");
    wait_acq(120);
    if (commits.size() != 1) fail($sformatf("%0d commits pending after the stop, expected 1", commits.size()));
    else if (dec_next_vstart < commits[0].lo)
      fail($sformatf("the bin in progress at the stop commit (vector %0d) was not delivered; last bin ended at vector %0d",
                     commits[0].lo, dec_next_vstart - 1));
    expect_status(32'h0000_0080, 32'h0000_0000, "RUNNING after a load with RUN = 0");
    set_rate(20, 1);
    wait_loaded(400);
    expect_status(32'h0000_0080, 32'h0000_0080, "RUNNING after a load with RUN = 1");

    // mean rounding and saturation
    set_rate(4, 1, 262143, 12);
    wait_loaded(300);
    wait_acq(120);
    pattern_mode = PATTERN_EXTREME;
    wait_acq(120);
    set_rate(4, 1, 262143, 0);
    wait_loaded(300);
    wait_acq(60);
    pattern_mode = PATTERN_ZERO;
    wait_acq(60);
    pattern_mode = PATTERN_FULL;
    set_rate(8, 1, 1, 31);
    wait_loaded(300);
    wait_acq(60);
    set_rate(4, 1, 131071, 1);
    wait_loaded(300);
    pattern_mode = PATTERN_RAMP;
    wait_acq(60);
    // any L, R and S: the carries of the scaler reach the mean when S is small
    pattern_mode = PATTERN_RANDOM;
    for (int k = 0; k < 40; k++) begin
      int length = 4 + rng_below(k < 20 ? 12 : 200);
      int shift = rng_below(k % 4 == 0 ? 32 : 14);
      int recip = 1 + rng_below(shift < 12 ? (1 << (shift + 5)) : 262143);
      set_rate(length, 1, recip, shift);
      wait_loaded(20 * length + 400);
      wait_acq(4 * length);
    end
    set_rate(1000, 1);
    wait_loaded(3000);
    set_rate(4, 1);
    wait_loaded(3000);
    wait_acq(100);
    check_drop_count();
  endtask

  // LONGEST BIN
  // Bins of L = 4 from index 0 take the upper half of the bin index past its first step, at bin 65,536, before the
  // longest bin. Its marker and the next one carry indices above the step.
  task automatic test_long_bin();
    longint upper_first = 64'd1 << 16;
    longint first_vstart, markers_before, long_index, long_vstart;
    real started;
    ready_mode = READY_HIGH;
    pattern_mode = PATTERN_RANDOM;
    power_on();
    set_rate(4, 1);
    wait_loaded(300);
    first_vstart = last_marker_vstart;

    // bins 65,535 and 65,536 in sequence, each checked against the vectors of its place
    markers_before = markers_seen;
    while (dec_next_index < upper_first + 4) begin
      @(negedge acq_clk);
      if (vector_now() > first_vstart + 4 * (upper_first + 4) + 200) begin
        fail($sformatf("bin %0d not delivered by vector %0d", upper_first + 3, vector_now()));
        break;
      end
    end
    if (markers_seen != markers_before || drops_seen != 0)
      fail($sformatf("%0d markers and %0d dropped bins before bin %0d at L = 4", markers_seen - markers_before,
                     drops_seen, dec_next_index));

    pattern_mode = PATTERN_FULL;
    markers_before = markers_seen;
    set_rate(MAX_LENGTH, 1);
    wait_status(ST_COMMIT_BUSY, 0, 400, "L 1048576");
    // The ring captures with the largest P while the long bin runs.
    arm_ring(65535);
    schedule_trigger(vector_now() + 700, 2'b10);
    set_rate(4, 1);

    // Every bin since the first marker has L = 4, so a bin's index is its distance from that marker in bins.
    started = $realtime;
    while (markers_seen == markers_before) begin
      @(negedge acq_clk);
      if ($realtime - started > real'(MAX_LENGTH + 4000) * acq_period_ns) begin
        fail("no marker for the bin of L 1048576");
        break;
      end
    end
    long_index = last_marker_index;
    long_vstart = last_marker_vstart;
    if (markers_seen != markers_before && (last_marker_length != MAX_LENGTH || long_index < upper_first
        || long_index * 4 != long_vstart - first_vstart))
      fail($sformatf("marker of the long bin reads index %0d, vstart %0d, L %0d; bin 0 started at vector %0d",
                     long_index, long_vstart, last_marker_length, first_vstart));
    wait_loaded(2000);
    if (last_marker_index != long_index + 1 || last_marker_vstart != long_vstart + MAX_LENGTH)
      fail($sformatf("marker after the long bin reads index %0d, vstart %0d, expected %0d and %0d",
                     last_marker_index, last_marker_vstart, long_index + 1, long_vstart + MAX_LENGTH));
    if (ring_words.size() < RING_WORDS) wait_capture(2000, "P = 65535");
    check_capture(0, 0, "P = 65535");
    wait_acq(100);
    check_drop_count();
  endtask

  // RING CAPTURE
  task automatic ring_case(int post, longint first, longint second, logic [1:0] slots, string what);
    longint base;
    arm_ring(post);
    base = apb_done_vector;
    poll_status(6, -1, 0);
    if (first >= 0) schedule_trigger(base + first, slots);
    if (second >= 0) schedule_trigger(base + second, slots);
    wait_capture(longint'(post) + 2000 + (second > first ? second : first), what);
    check_capture(1, 1, what);
    wait_status(ST_STOPPED, 0, 100, what);
    expect_status(32'h0000_007C, 0, {what, ": ring idle after the read-out"});
  endtask

  // Triggers on every vector around the ARM, so the arming vector holds one.
  task automatic ring_case_dense(int post, string what);
    trig_permille = 1000;
    arm_ring(post);
    poll_status(6, -1, 0);
    trig_permille = 0;
    wait_capture(longint'(post) + 1500, what);
    check_capture(1, 1, what);
    wait_status(ST_STOPPED, 0, 100, what);
  endtask

  task automatic test_ring();
    longint first_base;
    ready_mode = READY_HIGH;
    pattern_mode = PATTERN_RANDOM;
    power_on();

    // stop parity: the same trigger with P and P + 1, at two trigger positions
    ring_case(100, 20, 460, 2'b01, "P 100, early trigger ignored");
    ring_case(101, 20, 460, 2'b01, "P 101, early trigger ignored");
    ring_case(100, -1, 461, 2'b10, "P 100, slot 1");
    ring_case(101, -1, 461, 2'b11, "P 101, both slots");
    // holdoff limits and the capture that does not wrap
    ring_case_dense(511, "P 511, trigger in the arming vector");
    ring_case_dense(510, "P 510, arming vector ignored");
    ring_case_dense(512, "P 512, trigger in the arming vector");
    ring_case(0, 300, 700, 2'b01, "P 0");
    ring_case(1, -1, 701, 2'b01, "P 1");
    // after several wraps
    ring_case(10, -1, 990, 2'b01, "P 10 after wraps");
    ring_case(11, -1, 990, 2'b01, "P 11 after wraps");

    // status through a long post-trigger count
    arm_ring(2000);
    first_base = apb_done_vector;
    wait_status(ST_ARMED, 1, 20, "ARMED after ARM");
    wait_status(ST_ARM_BUSY, 0, 20, "ARM_BUSY after ARMED");
    expect_status(32'h0000_00FE, 32'h0000_0008, "armed, not triggered");
    schedule_trigger(first_base + 600, 2'b01);
    wait_vector(first_base + 700);
    expect_status(32'h0000_00FE, 32'h0000_0018, "armed and triggered");
    wait_capture(3500, "P 2000");
    check_capture(1, 1, "P 2000");
    wait_status(ST_STOPPED, 0, 100, "P 2000");

    // ARM while armed restarts the capture and its holdoff
    arm_ring(100);
    first_base = apb_done_vector;
    wait_vector(first_base + 300);
    arm_ring(100);
    schedule_trigger(first_base + 500, 2'b01);
    schedule_trigger(apb_done_vector + 470, 2'b01);
    wait_capture(2000, "ARM while armed");
    check_capture(1, 1, "ARM while armed");
    wait_status(ST_STOPPED, 0, 100, "ARM while armed");

    // status polled through a trigger, the stop and the read-out
    arm_ring(100);
    first_base = apb_done_vector;
    schedule_trigger(first_base + 460, 2'b01);
    wait_vector(first_base + 440);
    poll_status(300, ST_STOPPED, 1);
    poll_status(300, ST_STOPPED, 0);
    wait_capture(2000, "STATUS polled through a capture");
    check_capture(1, 0, "STATUS polled through a capture");

    // ARM during a stalled read-out waits, and the unread capture stays intact
    arm_ring(100);
    schedule_trigger(apb_done_vector + 460, 2'b01);
    wait_vector(apb_done_vector + 470);
    ready_mode = READY_LOW;
    wait_status(ST_STOPPED, 1, 100, "STOPPED with the read-out stalled");
    arm_ring(300);
    wait_status(ST_ARM_WAIT, 1, 40, "ARM_WAIT");
    wait_status(ST_ARM_BUSY, 0, 40, "ARM_BUSY with ARM_WAIT");
    expect_status(32'h0000_0078, 32'h0000_0060, "stopped with an ARM waiting");
    // a second ARM merges with the waiting one, and its P replaces the first
    arm_ring(120);
    schedule_trigger(vector_now() + 40, 2'b01);
    schedule_trigger(vector_now() + 200, 2'b01);
    wait_acq(400);
    expect_status(32'h0000_0078, 32'h0000_0060, "still stopped with an ARM waiting");
    ready_mode = READY_HIGH;
    poll_status(400, ST_ARMED, 1);
    wait_capture(2000, "capture read after ARM_WAIT");
    check_capture(0, 0, "capture read after ARM_WAIT");
    expect_status(32'h0000_0078, 32'h0000_0008, "armed once the read-out ended");
    first_base = vector_now();
    schedule_trigger(first_base + 300, 2'b01);
    schedule_trigger(first_base + 450, 2'b01);
    wait_capture(2000, "capture armed at the end of a read-out");
    check_capture(1, 1, "capture armed at the end of a read-out, with the P of the second ARM");
    wait_status(ST_STOPPED, 0, 100, "end");
    arm_from_idle();
  endtask

  // ARM FROM IDLE
  // A false ARM_WAIT here would reach the APB side for about one pclk cycle, and reads come every second cycle. Each
  // round therefore sends the ARM one pclk cycle later than the last, which over 16 rounds meets every phase of
  // acq_clk, and the second 16 rounds start reading one cycle later.
  task automatic arm_from_idle();
    logic [31:0] status;
    for (int round = 0; round < 32; round++) begin
      string what = $sformatf("ARM sent in IDLE, round %0d", round);
      int armed_reads = 0;
      acq_reset_pulse();
      wait_acq_run();
      repeat (round % 16) @(posedge pclk);
      arm_ring(100);
      if (round >= 16) @(posedge pclk);

      for (int i = 0; i < 40 && armed_reads < 3; i++) begin
        read_status(status);
        if (status[ST_ARM_WAIT]) fail($sformatf("%s: STATUS reads 0x%02h, ARM_WAIT with no stop", what, status[7:0]));
        if (status[ST_ARMED]) armed_reads++;
      end
      if (armed_reads == 0) fail($sformatf("%s: ARMED did not read 1", what));
    end
  endtask

  // DRAIN
  task automatic test_drain();
    int modes [6] = '{READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_EVERY, READY_RANDOM, READY_HIGH};
    int params [6] = '{0, 0, 60, 2, 45, 0};
    pattern_mode = PATTERN_RANDOM;
    ready_mode = READY_HIGH;
    power_on();
    set_rate(4, 1);
    wait_loaded(300);
    for (int m = 0; m < 6; m++) begin
      ready_mode = modes[m];
      ready_param = params[m];
      trig_permille = 10;
      arm_ring(40 + m);
      wait_capture(8000, "capture under a drain_ready pattern");
      check_capture(0, 0, $sformatf("capture with drain_ready mode %0d", m));
      trig_permille = 0;
      wait_acq(200);
    end

    // bin latency where each bin is alone
    ready_mode = READY_HIGH;
    set_rate(50, 1);
    wait_loaded(600);
    wait_acq(1200);
    if (latency_checked < 10) fail($sformatf("bin latency checked on only %0d bins", latency_checked));

    // ring read-out alone: first word within its bound, then one word per cycle
    set_rate(50, 0);
    wait_status(ST_COMMIT_BUSY, 0, 400, "stop");
    wait_acq(100);
    ring_case(30, -1, 500, 2'b01, "read-out with the decimator stopped");
    ready_mode = READY_TOGGLE;
    trig_permille = 10;
    arm_ring(30);
    wait_capture(3000, "read-out with drain_ready toggling");
    check_capture(1, 0, "read-out with drain_ready toggling");
    trig_permille = 0;
    ready_mode = READY_HIGH;
    set_rate(4, 1);
    wait_loaded(300);
    wait_acq(200);
    check_drop_count();
  endtask

  // OVERFLOW
  task automatic wait_for_drop(string what);
    logic [31:0] value;
    for (int i = 0; i < 400; i++) begin
      wait_acq(16);
      reg_read(ADDR_DROP_COUNT, value);
      if (value[15:0] != saturated_drops(drops_seen)) return;
    end
    fail($sformatf("no bin dropped: %s", what));
  endtask

  task automatic test_overflow();
    longint bins_before;
    longint marker_count;
    pattern_mode = PATTERN_RANDOM;
    ready_mode = READY_HIGH;
    power_on();
    set_rate(4, 1);
    wait_loaded(300);
    // The ring stays armed with no trigger, so it writes in every cycle.
    arm_ring(0);

    for (int ring_phase = 0; ring_phase < 4; ring_phase++) begin
      ready_mode = READY_LOW;
      wait_for_drop("drain stalled");
      poll_drop_count(40);
      wait_acq(40 + 8 * ring_phase);
      while ((vector_now() & 3) != ring_phase) @(negedge acq_clk);
      ready_mode = READY_HIGH;
      wait_acq(800);
      check_drop_count();
    end

    // a rate change while staging and the FIFO are full
    ready_mode = READY_LOW;
    wait_for_drop("before the rate change");
    marker_count = rate_markers_seen;
    set_rate(5, 1);
    wait_status(ST_COMMIT_BUSY, 0, 400, "rate change while full");
    wait_acq(60);
    ready_mode = READY_HIGH;
    wait_loaded(2000);
    wait_acq(400);
    if (rate_markers_seen != marker_count + 1) fail("the rate change while full gave no RATE marker");
    check_drop_count();

    // a slow controller takes one word in eight cycles, and must still receive bins
    set_rate(4, 1);
    wait_loaded(300);
    ready_mode = READY_EVERY;
    ready_param = 8;
    wait_acq(3000);
    bins_before = bins_seen;
    wait_acq(2000);
    $display("slow controller: %0d bins in 2000 cycles", bins_seen - bins_before);
    if (bins_seen == bins_before) fail("a controller taking one word in eight cycles received no bins");
    ready_mode = READY_HIGH;
    wait_acq(800);
    check_drop_count();
  endtask

  // SATURATION
  // Bench allowances, not figures of the interface: the block holds at most STORE_MAX words while the drain is
  // stalled, and a drop shows in DROP_COUNT within the bin latency bound plus 3 pclk cycles after its bin ends.
  localparam longint STORE_MAX = 320;
  localparam longint RELEASE_BINS = 16;   // bins that may still be dropped after drain_ready rises
  localparam longint HOLD_BINS = 16384;   // drops after the count is full

  function automatic longint drop_lag();
    return longint'(BIN_LATENCY_MAX) + longint'($ceil(3.0 * pclk_period_ns / acq_period_ns));
  endfunction

  // Bins of L = 4 on the grid of the stall whose last vector had been sampled by a vector
  function automatic longint bins_ended_by(longint vector);
    return vector < stall_vstart + 3 ? 0 : (vector - stall_vstart - 3) / 4 + 1;
  endfunction

  function automatic longint bins_ended();
    return bins_ended_by(vector_now());
  endfunction

  task automatic stall_drain();
    ready_mode = READY_LOW;
    wait_acq(2);
    stall_index = dec_next_index;
    stall_vstart = dec_next_vstart;
    stall_bins = bins_seen;
    stall_drops = drops_seen;
    drop_read_vector.delete();
    drop_read_value.delete();
  endtask

  task automatic read_drops(output logic [15:0] count);
    logic [31:0] value;
    reg_read(ADDR_DROP_COUNT, value);
    count = value[15:0];
    drop_read_vector.push_back(apb_setup_vector);
    drop_read_value.push_back(count);
  endtask

  // Drops the markers report up to a vector: the bins from last_drop_first on were dropped in sequence.
  function automatic longint drops_by(longint vector);
    longint ended = bins_ended_by(vector) - (last_drop_first - stall_index);
    if (ended < 0) return 0;
    return ended > last_drop_bins ? last_drop_bins : ended;
  endfunction

  // Releases the drain and takes the stored bins and the marker after them.
  task automatic release_drain(string what);
    longint markers_before = markers_seen;
    longint drops_before = drops_seen;
    longint released_at;
    real started;
    ready_mode = READY_HIGH;
    released_at = vector_now();
    started = $realtime;
    while (markers_seen == markers_before) begin
      @(negedge acq_clk);
      if ($realtime - started > 4000.0 * acq_period_ns) begin
        fail($sformatf("%s: no marker within 4000 cycles of the release", what));
        return;
      end
    end
    $display("%s: %0d bins stored, then a marker for bin %0d, %0d bins dropped", what, bins_seen - stall_bins,
             last_marker_index, drops_seen - drops_before);
    if (!last_marker_drop || drops_seen == drops_before) begin
      fail($sformatf("%s: the first marker after the release, for bin %0d, carries no DROP", what, last_marker_index));
      return;
    end
    if (last_drop_first != stall_index + (bins_seen - stall_bins))
      fail($sformatf("%s: the drops start at bin %0d, but %0d bins were delivered from bin %0d", what,
                     last_drop_first, bins_seen - stall_bins, stall_index));
    if (last_marker_index < stall_index + bins_ended_by(released_at - drop_lag())
        || last_marker_index > stall_index + bins_ended_by(released_at) + RELEASE_BINS)
      fail($sformatf("%s: the marker after the drops is for bin %0d, but bin %0d was the last to end before the release",
                     what, last_marker_index, stall_index + bins_ended_by(released_at) - 1));
  endtask

  // Every DROP_COUNT read of the stall against the drops that the markers report. A read may not count a bin that
  // had not ended at its setup edge, and must count every bin that ended one lag earlier, both held at 0xFFFF.
  task automatic check_drop_reads(string what);
    int wrong = 0;
    foreach (drop_read_value[k]) begin
      longint vector = drop_read_vector[k];
      logic [15:0] low = saturated_drops(stall_drops + drops_by(vector - drop_lag()));
      logic [15:0] high = saturated_drops(stall_drops + drops_by(vector));
      if (drop_read_value[k] < low || drop_read_value[k] > high) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: DROP_COUNT read %0d at vector %0d, but the markers give %0d to %0d by then", what,
                         drop_read_value[k], vector, low, high));
      end
    end
    if (wrong > 3) fail($sformatf("%s: %0d of %0d DROP_COUNT reads disagree with the markers", what, wrong, drop_read_value.size()));
    $display("%s: %0d DROP_COUNT reads checked against the markers", what, drop_read_value.size());
  endtask

  // Start of a reset of the minimum length that ends 2 to 24 ns ahead of a pclk edge. The start is kept 0.5 to 3 ns
  // after a falling edge of acq_clk and 3 to 17 ns after a rising edge of pclk, so that the reset tree of a netlist
  // with unit delays has settled when the bench samples drain_valid or a read is set up.
  function automatic real reset_start_before(real target_edge);
    real fallback = -1.0;
    for (int step = 20; step <= 240; step++) begin
      real start = target_edge - 0.1 * real'(step) - acq_reset_ns();
      real acq_phase = start - acq_period_ns * $floor(start / acq_period_ns);
      real pclk_phase = start - pclk_phase_ns - pclk_period_ns * $floor((start - pclk_phase_ns) / pclk_period_ns);
      if (acq_phase >= 0.5 && acq_phase <= 3.0) begin
        if (pclk_phase >= 3.0 && pclk_phase <= pclk_period_ns - 8.0) return start;
        if (fallback < 0.0) fallback = start;
      end
    end
    note("no reset start clear of the pclk edges was found");
    return fallback;
  endfunction

  // DROP_COUNT read back to back through an acquisition reset of the minimum length. The release is placed ahead of
  // the setup edge of a read (cycle 1) or of the pclk edge before it (cycle 2), so that one of the reads is set up in
  // that pclk cycle after the release.
  task automatic drop_count_reset(logic [15:0] count_before, int cycle, string what);
    logic [31:0] value;
    real asserted_at = 1.0e12;
    real released_at = 1.0e12;
    int in_reset = 0, after_reads = 0, in_cycle = 0;
    side_task_done = 0;
    reg_read(ADDR_DROP_COUNT, value);
    fork
      begin
        #(reset_start_before(apb_setup_time + real'(9 - cycle) * pclk_period_ns) - $realtime);
        asserted_at = $realtime;
        assert_acq_reset();
        #(acq_reset_ns());
        release_acq_reset();
        released_at = $realtime;
        side_task_done = 1;
      end
    join_none

    while (!side_task_done || $realtime - released_at < 3.0 * acq_period_ns + 8.0 * pclk_period_ns) begin
      real setup;
      reg_read(ADDR_DROP_COUNT, value);
      setup = apb_setup_time;
      if (setup < asserted_at) begin
        if (value[15:0] !== count_before)
          fail($sformatf("%s: DROP_COUNT reads %0d before the acquisition reset, expected %0d", what, value[15:0], count_before));
      end else begin
        if (value[15:0] !== 0)
          fail($sformatf("%s: DROP_COUNT reads %0d, set up %0.3f ns after acq_rst_n %s", what, value[15:0],
                         setup < released_at ? setup - asserted_at : setup - released_at,
                         setup < released_at ? "fell" : "rose"));
        if (setup < released_at) in_reset++;
        else after_reads++;
        if (setup > released_at && setup < released_at + real'(cycle) * pclk_period_ns
            && setup > released_at + real'(cycle - 1) * pclk_period_ns) in_cycle++;
      end
    end
    $display("%s: acq_rst_n low from %0.3f to %0.3f ns, %0d DROP_COUNT reads set up in the reset, %0d after it, %0d in pclk cycle %0d after the release",
             what, asserted_at, released_at, in_reset, after_reads, in_cycle, cycle);
    if (in_reset == 0) fail($sformatf("%s: no DROP_COUNT read was set up inside the acquisition reset", what));
    if (in_cycle == 0) fail($sformatf("%s: no DROP_COUNT read was set up in pclk cycle %0d after the release", what, cycle));
    wait_acq_run();
    reg_read(ADDR_DROP_COUNT, value);
    if (value !== 0) fail($sformatf("%s: DROP_COUNT reads %0d once ACQ_RUN is 1", what, value));
  endtask

  task automatic test_saturation();
    logic [15:0] count;
    longint full_from;
    longint hold_until;
    int top_reads = 0, full_reads = 0, wrong = 0;
    ready_mode = READY_HIGH;
    pattern_mode = PATTERN_RANDOM;
    power_on();
    set_rate(4, 1);
    wait_loaded(300);
    wait_acq(100);

    // up to the step, a read every 1024 cycles
    stall_drain();
    while (bins_ended() < DROP_COUNT_MAX - 64) begin
      wait_acq(1024);
      read_drops(count);
    end

    // across the step, back to back: from 0xFFFE on only 0xFFFE or 0xFFFF, and from 0xFFFF on only 0xFFFF
    full_from = DROP_COUNT_MAX + STORE_MAX + drop_lag() / 4 + 1;
    while (bins_ended() < full_from) begin
      read_drops(count);
      if (full_reads > 0 && count != 16'hFFFF || top_reads > 0 && count < 16'hFFFE) begin
        wrong++;
        if (wrong == 1) fail($sformatf("DROP_COUNT reads %0d after it read %0d", count, full_reads > 0 ? 65535 : 65534));
      end
      if (count >= 16'hFFFE) top_reads++;
      if (count == 16'hFFFF) full_reads++;
    end
    $display("step: %0d reads of 65534 or 65535, of which %0d read 65535, up to bin %0d after the stall",
             top_reads, full_reads, bins_ended());
    if (wrong > 1) fail($sformatf("%0d more DROP_COUNT reads below 65534 or after 65535 across the step", wrong - 1));
    if (count != 16'hFFFF)
      fail($sformatf("DROP_COUNT reads %0d once more than 65535 bins have been dropped", count));

    // further drops, with the count held
    wrong = 0;
    hold_until = bins_ended() + HOLD_BINS;
    while (bins_ended() < hold_until) begin
      wait_acq(64);
      read_drops(count);
      if (count != 16'hFFFF) begin
        wrong++;
        if (wrong == 1) fail($sformatf("DROP_COUNT reads %0d while full, %0d bins after the stall", count, bins_ended()));
      end
    end
    if (wrong > 1) fail($sformatf("DROP_COUNT read other than 65535 in %0d reads while full", wrong));

    // every drop reported by the marker after the stored bins
    release_drain("stall of 65,535 drops and more");
    if (drops_seen <= DROP_COUNT_MAX) fail($sformatf("only %0d bins dropped", drops_seen));
    check_drop_reads("stall of 65,535 drops and more");
    wait_acq(200);
    check_drop_count();

    // a second stall while full, whose marker must still carry DROP
    stall_drain();
    while (bins_ended() < STORE_MAX + 64) begin
      wait_acq(64);
      read_drops(count);
    end
    release_drain("stall while full");
    check_drop_reads("stall while full");
    wait_acq(200);
    check_drop_count();

    // acquisition reset while the count is held and bins are dropped
    stall_drain();
    wait_acq(2000);
    drop_count_reset(16'hFFFF, 1, "reset while full");

    // the count rises again from 0
    ready_mode = READY_HIGH;
    set_rate(4, 1);
    wait_loaded(300);
    wait_acq(100);
    stall_drain();
    count = 0;
    for (int i = 0; i < 400 && count < 16'd12; i++) begin
      wait_acq(16);
      read_drops(count);
    end
    repeat (8) begin
      wait_acq(16);
      read_drops(count);
    end
    if (count == 0 || count > 16'd100) fail($sformatf("DROP_COUNT reads %0d after a short stall", count));
    release_drain("short stall after the reset");
    check_drop_reads("short stall after the reset");
    wait_acq(200);
    check_drop_count();

    // the same reset with a small count, read from the second pclk cycle after the release
    drop_count_reset(saturated_drops(drops_seen), 2, "reset with a small count");
    check_drop_count();
  endtask

  // RESETS IN TRAFFIC
  // The cases run in functional mode and then in scan mode, where both reset inputs reach the flops directly.
  task automatic test_resets();
    pattern_mode = PATTERN_RANDOM;
    power_on();
    reset_cases();
    set_scan_mode(1);
    reset_cases();
  endtask

  task automatic reset_cases();
    logic [31:0] value;
    bit err;
    real since;
    real acq_run_ns = real'(reset_stages() + 1) * acq_period_ns + 3.0 * pclk_period_ns;
    ready_mode = READY_RANDOM;
    ready_param = 70;
    set_rate(4, 1);
    wait_loaded(300);
    trig_permille = 4;
    arm_ring(300);
    wait_acq(300);

    // acq_rst_n alone, with a commit waiting for its boundary and an ARM on its way
    set_rate(200, 1);
    wait_loaded(1500);
    set_rate(20, 1);
    arm_ring(300);
    wait_acq(3);
    @(posedge acq_clk);
    #1;
    assert_acq_reset();
    fork
      begin
        #(acq_reset_ns());
        release_acq_reset();
      end
    join_none
    reg_write(ADDR_COMMAND, CMD_COMMIT | CMD_ARM, EXPECT_ERR, err);
    wait (acq_rst_n === 1'b1);
    reg_write(ADDR_COMMAND, CMD_ARM, EXPECT_ERR, err);
    since = $realtime - acq_release_time;
    if (since < acq_run_ns) #(acq_run_ns - since);
    expect_status(32'h0000_00FF, 32'h0000_0001,
                  $sformatf("ACQ_RUN within %0d acq_clk and 3 pclk cycles, busy bits fallen", reset_stages() + 1));
    reg_read(ADDR_SHADOW_L, value);
    reg_read(ADDR_SHADOW_RS, value);
    reg_read(ADDR_POST_COUNT, value);
    reg_read(ADDR_DROP_COUNT, value);
    if (value !== 0) fail($sformatf("DROP_COUNT reads %0d after the acquisition reset", value));
    quiet_for(400, "after the acquisition reset, before any command");
    expect_status(32'h0000_00FF, 32'h0000_0001, "no command taken after the acquisition reset");
    set_rate(4, 1);
    wait_loaded(300);
    arm_ring(300);
    wait_acq(200);

    // presetn alone: a transfer started in the reset waits for its end
    wait_status(ST_COMMIT_BUSY, 0, 400, "before presetn");
    wait_status(ST_ARM_BUSY, 0, 400, "before presetn");
    write_ok(ADDR_SHADOW_L, 50);
    write_ok(ADDR_POST_COUNT, 77);
    @(posedge pclk);
    #1;
    assert_apb_reset();
    fork
      begin
        #(apb_reset_ns());
        release_apb_reset();
      end
    join_none
    #3;
    reg_read(ADDR_ID, value);
    // The first pclk edge after the synchronizer releases takes the setup phase, and the next one ends the transfer.
    since = apb_done_time - apb_release_time;
    if (apb_done_time < apb_release_time) fail("a transfer completed while presetn was low");
    else if (since < real'(reset_stages() + 1) * pclk_period_ns || since > real'(reset_stages() + 2) * pclk_period_ns)
      fail($sformatf("a transfer held through presetn ended %0.2f ns after the release, not at pclk edge %0d",
                     since, reset_stages() + 2));
    learn_after_apb_reset();
    expect_status(32'h0000_0086, 32'h0000_0081, "the acquisition side runs on through presetn");
    // a write in the first pclk cycle after presetn
    @(posedge pclk);
    #1;
    assert_apb_reset();
    #(apb_reset_ns());
    release_apb_reset();
    write_ok(ADDR_POST_COUNT, 55);
    reg_read(ADDR_POST_COUNT, value);
    reg_read(ADDR_SHADOW_L, value);
    if (ring_words.size() < RING_WORDS) wait_capture(3000, "capture through presetn");
    check_capture(0, 0, "capture through presetn");

    // presetn between a commit and its load, at many points of the wait
    ready_mode = READY_HIGH;
    trig_permille = 0;
    set_rate(100, 1);
    wait_loaded(1000);
    for (int k = 0; k < 16; k++) begin
      int next = (k % 2 == 0) ? 60 : 100;
      longint earliest;
      logic [31:0] status;
      wait_status(ST_COMMIT_BUSY, 0, 400, "DR-4 sweep");
      set_shadow(next, 1, -1, -1);
      commit_now();
      earliest = boundary_after(commits[0].lo);
      wait_acq(8 * k);
      @(posedge pclk);
      #1;
      assert_apb_reset();
      #(apb_reset_ns());
      release_apb_reset();
      read_status(status);
      if (commits.size() > 0 && vector_now() + 2 < earliest && !status[ST_COMMIT_BUSY])
        fail($sformatf("COMMIT_BUSY reads 0 after presetn while the commit waits for vector %0d", earliest));
      learn_after_apb_reset();
      if (status[ST_COMMIT_BUSY]) begin
        reg_write(ADDR_SHADOW_L, 7, EXPECT_ANY, err);
        if (!err) begin
          read_status(status);
          if (commits.size() > 0 && vector_now() + 2 < earliest) fail("shadow write taken after presetn while the commit waits");
        end
        reg_read(ADDR_SHADOW_L, value);
      end
      wait_loaded(400);
    end
    wait_status(ST_COMMIT_BUSY, 0, 400, "end of DR-4 sweep");
    set_rate(4, 1);
    wait_loaded(400);
    wait_acq(100);
    check_drop_count();
    revision_resets();
  endtask

  // REVISION THROUGH EACH RESET
  // Passes 0 and 1 read back to back from the first or the second pclk cycle after the release, so that together
  // they read every cycle. Pass 2 starts a read and pass 3 a write while the reset is asserted. An acquisition reset
  // alone also has reads completed inside it.
  task automatic revision_resets();
    string names [3] = '{"acq_rst_n", "presetn", "both resets"};
    logic [31:0] value;
    bit err;
    ready_mode = READY_HIGH;
    trig_permille = 0;
    wait_status(ST_COMMIT_BUSY, 0, 400, "before the REVISION resets");
    wait_status(ST_ARM_BUSY, 0, 400, "before the REVISION resets");
    for (int kind = 0; kind < 3; kind++) begin
      for (int pass = 0; pass < 4; pass++) begin
        string what = $sformatf("REVISION with %s, pass %0d", names[kind], pass);
        real length_ns;
        real asserted_at;
        int in_reset;
        length_ns = kind == RESET_ACQ ? acq_reset_ns() : kind == RESET_APB ? apb_reset_ns() : both_reset_ns();
        in_reset = 0;
        @(posedge pclk);
        #1;
        asserted_at = $realtime;
        side_task_done = 0;
        if (kind != RESET_APB) assert_acq_reset();
        if (kind != RESET_ACQ) assert_apb_reset();
        fork
          begin
            #(length_ns);
            if (kind != RESET_APB) release_acq_reset();
            if (kind != RESET_ACQ) release_apb_reset();
            side_task_done = 1;
          end
        join_none

        // in the reset
        if (kind == RESET_ACQ && pass < 2) begin
          while ($realtime - asserted_at + 3.0 * pclk_period_ns < length_ns) begin
            reg_read(ADDR_REVISION, value);
            if (acq_rst_n !== 1'b1) in_reset++;
          end
        end else if (pass == 2) begin
          reg_read(ADDR_REVISION, value);
          if (acq_rst_n !== 1'b1) in_reset++;
        end else if (pass == 3) begin
          reg_write(ADDR_REVISION, ~REVISION_VALUE, EXPECT_ERR, err);
          if (acq_rst_n !== 1'b1) in_reset++;
        end
        if (kind == RESET_ACQ && in_reset == 0) fail($sformatf("%s: no transfer completed inside the reset", what));
        if (kind != RESET_ACQ && pass >= 2 && (!side_task_done || apb_done_time < apb_release_time))
          fail($sformatf("%s: a transfer started in presetn completed before the release", what));

        // after the release
        wait (side_task_done);
        if (pass == 1) begin
          @(negedge pclk);
          #1;
        end
        repeat (pass < 2 ? 6 : 1) reg_read(ADDR_REVISION, value);
        if (kind != RESET_ACQ) learn_after_apb_reset();
        if (kind != RESET_APB) wait_acq_run();
        expect_status(32'h0000_0006, 0, {what, ": no command from the REVISION transfers"});
      end
    end
    set_rate(4, 1);
    wait_loaded(400);
    wait_acq(100);
    check_drop_count();
  endtask

  task automatic reset_kind_pulse(int kind);
    case (kind)
      RESET_ACQ: acq_reset_pulse();
      RESET_APB: apb_reset_pulse();
      default: both_reset_pulse();
    endcase
  endtask

  task automatic after_reset(int kind, string what);
    logic [31:0] value;
    // REVISION in the first transfer after every reset
    reg_read(ADDR_REVISION, value);
    if (kind == RESET_APB) begin
      learn_after_apb_reset();
      return;
    end
    wait_acq_run();
    // A write that waited through the reset may have sent its command afterwards.
    if (commits.size() > 0 || arms.size() > 0) return;
    expect_status(32'h0000_00FF, 32'h0000_0001, {what, ": state after the acquisition reset"});
    if (kind == RESET_BOTH) read_all_registers(1);
    else begin
      reg_read(ADDR_SHADOW_L, value);
      reg_read(ADDR_SHADOW_RS, value);
      reg_read(ADDR_POST_COUNT, value);
      reg_read(ADDR_DROP_COUNT, value);
      if (value !== 0) fail($sformatf("%s: DROP_COUNT reads %0d after the acquisition reset", what, value));
    end
    quiet_for(150, {what, ": no command was sent since the reset"});
    expect_status(32'h0000_00FE, 0, {what, ": no command appeared"});
  endtask

  // RESETS AT EACH OFFSET OF A COMMAND HANDSHAKE
  task automatic test_offsets();
    bit is_arm = command_name == "arm";
    string names [3] = '{"acq_rst_n", "presetn", "both resets"};
    pattern_mode = PATTERN_RANDOM;
    ready_mode = READY_HIGH;
    power_on();
    random_traffic(1200);
    ready_mode = READY_HIGH;
    settle_traffic();
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = -5; k < 20; k++) begin
        string what = $sformatf("%s %0d acq_clk cycles after %s", names[kind], k, is_arm ? "ARM" : "COMMIT");
        if (!dec_known || commits.size() > 0) begin
          set_rate(4, 1);
          wait_loaded(400);
        end
        if (is_arm) begin
          wait_status(ST_ARM_BUSY, 0, 400, what);
          if (!m_post_known || m_post != 511) write_ok(ADDR_POST_COUNT, 511);
          trig_permille = 1000;
        end else begin
          wait_status(ST_COMMIT_BUSY, 0, 400, what);
          set_shadow(dec_length == 4 ? 5 : 4, 1, -1, -1);
        end
        // Negative offsets put the reset ahead of the write or inside it.
        if (k < 0) begin
          bit err;
          side_task_done = 0;
          fork
            begin
              repeat (k + 6) @(posedge acq_clk);
              #(1.0 + 3.1 * ((k + 8) % 4));
              reset_kind_pulse(kind);
              side_task_done = 1;
            end
          join_none
          reg_write(ADDR_COMMAND, is_arm ? CMD_ARM : CMD_COMMIT, EXPECT_ANY, err);
          wait (side_task_done);
        end else begin
          write_ok(ADDR_COMMAND, is_arm ? CMD_ARM : CMD_COMMIT);
          repeat (k) @(posedge acq_clk);
          #(1.0 + 3.1 * (k % 4));
          reset_kind_pulse(kind);
        end
        trig_permille = is_arm && kind == RESET_APB ? 1000 : 0;
        after_reset(kind, what);
        if (kind == RESET_APB) begin
          if (is_arm) begin
            wait_capture(2000, what);
            trig_permille = 0;
            check_capture(0, 0, what);
            wait_status(ST_STOPPED, 0, 100, what);
            expect_status(32'h0000_007C, 0, {what, ": ring idle after its one capture"});
          end else if (commits.size() > 0 && !commits[commits.size() - 1].run) begin
            // presetn cleared the shadow before the write completed, so the commit loads RUN = 0
            wait_status(ST_COMMIT_BUSY, 0, 100, what);
          end else begin
            wait_loaded(400);
            wait_status(ST_COMMIT_BUSY, 0, 100, what);
          end
        end
      end
    end
    handshake_resets(is_arm);
    settle_traffic();
  endtask

  // RESETS THROUGH ONE HANDSHAKE
  // acq_rst_n falls in each acq_clk cycle from the end of a command write until its busy bit has fallen. Each case
  // runs twice, with STATUS read back to back from the first or the second pclk cycle after the release, so that
  // the two passes together read every cycle. The command is sent again as soon as ACQ_RUN reads 1.
  task automatic handshake_resets(bit is_arm);
    string command = is_arm ? "ARM" : "COMMIT";
    trig_permille = 0;
    ready_mode = READY_HIGH;
    if (is_arm) begin
      wait_status(ST_ARM_BUSY, 0, 400, "before the handshake resets");
      if (!m_post_known || m_post != 100) write_ok(ADDR_POST_COUNT, 100);
    end
    for (int k = 0; k < 20; k++) begin
      for (int parity = 0; parity < 2; parity++) begin
        string what = $sformatf("acq_rst_n %0d acq_clk cycles after %s, STATUS from pclk cycle %0d", k, command, parity + 1);
        logic [31:0] status;
        int reads = 0;
        if (is_arm) begin
          wait_status(ST_ARM_BUSY, 0, 400, what);
        end else begin
          wait_status(ST_COMMIT_BUSY, 0, 400, what);
          set_shadow(dec_length == 4 ? 5 : 4, 1, -1, -1);
        end
        write_ok(ADDR_COMMAND, is_arm ? CMD_ARM : CMD_COMMIT);
        repeat (k) @(posedge acq_clk);
        #(1.0 + 3.1 * (k % 4));
        acq_reset_pulse();
        repeat (1 + parity) @(posedge pclk);
        #1;
        // The ring is idle, the decimator stopped and no command busy until software sends one.
        do begin
          read_status(status);
          reads++;
          if (status[7:1] !== 0) fail($sformatf("%s: STATUS reads 0x%02h after the reset, before any command", what, status[7:0]));
        end while (status[ST_ACQ_RUN] !== 1'b1 && reads < 40);
        if (status[ST_ACQ_RUN] !== 1'b1) fail($sformatf("%s: ACQ_RUN did not rise", what));
        write_ok(ADDR_COMMAND, is_arm ? CMD_ARM : CMD_COMMIT);
        if (is_arm) wait_status(ST_ARMED, 1, 40, {what, ": ARM sent at once after the reset"});
        else wait_loaded(400);
      end
    end

    // The last ARM, sent right after a reset, captures in full.
    if (is_arm) begin
      schedule_trigger(vector_now() + 600, 2'b01);
      wait_capture(2000, "ARM sent at once after a reset");
      check_capture(1, 1, "ARM sent at once after a reset");
      wait_status(ST_STOPPED, 0, 100, "ARM sent at once after a reset");
    end
  endtask

  // RANDOM TRAFFIC
  task automatic random_write();
    bit err;
    logic [11:0] addr;
    logic [31:0] data = 32'(rng64());
    int pick = rng_below(11);
    case (pick)
      0: addr = 12'(rng64());
      1: addr = ADDR_SHADOW_L;
      2: addr = ADDR_SHADOW_RS;
      3: addr = ADDR_POST_COUNT;
      4: addr = ADDR_ID;
      5: addr = ADDR_STATUS;
      6: addr = ADDR_DROP_COUNT;
      7: addr = 12'h024 + 12'(4 * rng_below(15));
      10: addr = ADDR_REVISION;
      default: addr = ADDR_SHADOW_L;
    endcase
    if (pick == 8 || pick == 9) data = 32'(4 + rng_below(2000));
    if (pick == 0 && {addr[11:2], 2'b00} == ADDR_COMMAND) data = data & 32'hFFFF_FFFC;
    reg_write(addr, data, EXPECT_ANY, err);
  endtask

  task automatic random_command();
    logic [31:0] status;
    read_status(status);
    if (rng_below(2) == 0) begin
      if (!status[ST_COMMIT_BUSY] && commits.size() < 2 && status[ST_ACQ_RUN]) begin
        set_shadow(table_length(rng_below(7)), rng_below(100) < 85, -1, -1);
        commit_now();
      end
    end else if (!status[ST_ARM_BUSY] && status[ST_ACQ_RUN]) begin
      int posts [9] = '{0, 1, 100, 101, 300, 510, 511, 512, 1000};
      write_ok(ADDR_POST_COUNT, 32'(posts[rng_below(9)]));
      write_ok(ADDR_COMMAND, CMD_ARM);
    end
  endtask

  task automatic random_traffic(int vectors);
    longint stop_at = vector_now() + longint'(vectors);
    logic [31:0] value;
    while (vector_now() < stop_at && acq_rst_n === 1'b1) begin
      int pick = rng_below(100);
      if (ring_words.size() >= RING_WORDS) check_capture(0, 0, "random traffic");
      if (pick < 15) read_status(value);
      else if (pick < 25) begin
        reg_read(12'(rng64()), value);
        if (pick == 24) reg_read(ADDR_REVISION, value);
      end
      else if (pick < 40) random_command();
      else if (pick < 50) random_write();
      else if (pick < 60) begin
        ready_mode = rng_below(5);
        ready_param = ready_mode == READY_EVERY ? 1 + rng_below(4) : 30 + rng_below(70);
      end else if (pick < 65) pattern_mode = rng_below(5);
      else if (pick < 72) begin
        int densities [4] = '{0, 2, 10, 50};
        trig_permille = densities[rng_below(4)];
      end else wait_acq(1 + rng_below(40));
    end
  endtask

  // Ends the random phase: drain_ready high, ring captures read, and the decimator running.
  task automatic settle_traffic();
    ready_mode = READY_HIGH;
    trig_permille = 0;
    pattern_mode = PATTERN_RANDOM;
    wait_status(ST_COMMIT_BUSY, 0, 4000, "settling");
    wait_status(ST_ARM_BUSY, 0, 400, "settling");
    if (ring_words.size() > 0 || arms.size() > 0) begin
      acq_reset_pulse();
      wait_acq_run();
    end
    if (!dec_known || commits.size() > 0) begin
      set_rate(4, 1);
      wait_loaded(600);
    end
    wait_acq(200);
    check_drop_count();
  endtask

  task automatic test_random();
    string names [3] = '{"acq_rst_n", "presetn", "both resets"};
    ready_mode = READY_HIGH;
    power_on();
    set_rate(4, 1);
    wait_loaded(300);
    for (int round = 0; round < 8; round++) begin
      int kind = rng_below(3);
      random_traffic(800 + rng_below(1200));
      wait_acq(rng_below(30));
      #(real'(rng_below(13000)) / 1000.0);
      reset_kind_pulse(kind);
      after_reset(kind, $sformatf("random round %0d, %s", round, names[kind]));
      if (!dec_known && commits.size() == 0) begin
        set_rate(table_length(rng_below(7)), 1);
      end
    end
    settle_traffic();
  endtask

  // REGISTERS
  task automatic test_apb();
    logic [31:0] value;
    bit err;
    logic [11:0] unmapped [10] = '{12'h024, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFE0, 12'hFFC};
    logic [31:0] revision_writes [5] = '{32'hFFFF_FFFF, 32'h0000_0000, ~REVISION_VALUE, REVISION_VALUE + 1, CMD_COMMIT | CMD_ARM};
    ready_mode = READY_HIGH;
    pattern_mode = PATTERN_RANDOM;

    // REVISION in the first transfer of the run, started while both resets are asserted
    side_task_done = 0;
    fork
      begin
        @(posedge acq_clk);
        #1;
        both_reset_pulse();
        side_task_done = 1;
      end
    join_none
    reg_read(ADDR_REVISION, value);
    if (!side_task_done || apb_done_time < apb_release_time) fail("the first REVISION read completed before presetn rose");
    power_on();

    // read-write registers and their fields
    write_ok(ADDR_SHADOW_L, 5);
    reg_read(ADDR_SHADOW_L, value);
    write_ok(ADDR_SHADOW_L, 1000000);
    reg_read(ADDR_SHADOW_L, value);
    write_ok(ADDR_SHADOW_L, 1048576);
    reg_read(ADDR_SHADOW_L, value);
    write_ok(ADDR_SHADOW_L, 4);
    reg_read(ADDR_SHADOW_L, value);
    write_ok(ADDR_SHADOW_L, 32'hFFE0_0064);
    reg_read(ADDR_SHADOW_L, value);
    reg_write(ADDR_SHADOW_L, 0, EXPECT_ERR, err);
    reg_write(ADDR_SHADOW_L, 3, EXPECT_ERR, err);
    reg_write(ADDR_SHADOW_L, 1048577, EXPECT_ERR, err);
    reg_write(ADDR_SHADOW_L, 32'h001F_FFFF, EXPECT_ERR, err);
    reg_read(ADDR_SHADOW_L, value);
    write_ok(ADDR_SHADOW_RS, 32'hFFFF_FFFF);
    reg_read(ADDR_SHADOW_RS, value);
    write_ok(ADDR_SHADOW_RS, 32'h0000_0000);
    reg_read(ADDR_SHADOW_RS, value);
    write_ok(ADDR_SHADOW_RS, SHADOW_RS_RESET);
    reg_read(ADDR_SHADOW_RS, value);
    write_ok(ADDR_POST_COUNT, 32'hFFFF_FFFF);
    reg_read(ADDR_POST_COUNT, value);
    write_ok(ADDR_POST_COUNT, 32'h1234_5678);
    reg_read(ADDR_POST_COUNT, value);
    write_ok(ADDR_POST_COUNT, 0);

    // read-only registers refuse writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF, EXPECT_ERR, err);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, EXPECT_ERR, err);
    reg_write(ADDR_TRIGGER, 32'hFFFF_FFFF, EXPECT_ERR, err);
    reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF, EXPECT_ERR, err);
    read_all_registers(1);

    // REVISION refuses every write, and no other register takes one
    write_ok(ADDR_SHADOW_L, 1000);
    write_ok(ADDR_SHADOW_RS, 32'h8A03_1234);
    write_ok(ADDR_POST_COUNT, 321);
    foreach (revision_writes[i]) begin
      reg_write(ADDR_REVISION, revision_writes[i], EXPECT_ERR, err);
      reg_read(ADDR_REVISION, value);
    end
    wait_pclk(10);
    read_all_registers(1);

    // COMMAND with no command bit does nothing
    write_ok(ADDR_COMMAND, 0);
    write_ok(ADDR_COMMAND, 32'hFFFF_FFFC);
    wait_pclk(10);
    expect_status(32'h0000_00FF, 32'h0000_0001, "COMMAND without a command bit");

    // unmapped addresses, and the ignored low address bits
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      reg_write(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERR, err);
    end
    read_all_registers(1);
    reg_read(12'h001, value);
    reg_read(12'h002, value);
    reg_read(12'h003, value);
    write_ok(12'h013, 20);
    reg_read(ADDR_SHADOW_L, value);
    write_ok(12'h016, SHADOW_RS_RESET | 32'h8000_0000);
    reg_read(12'h017, value);
    write_ok(12'h01B, 9);
    reg_read(12'h019, value);
    reg_read(12'h00E, value);
    reg_write(12'h00D, 1, EXPECT_ERR, err);
    reg_read(12'h021, value);
    reg_read(12'h023, value);
    reg_write(12'h022, 32'hFFFF_FFFF, EXPECT_ERR, err);

    // addresses one bit away from REVISION, except ID
    for (int b = 2; b < 12; b++) begin
      if (b == 5) continue;
      reg_read(ADDR_REVISION ^ 12'(1 << b), value);
      reg_write(ADDR_REVISION ^ 12'(1 << b), REVISION_VALUE, EXPECT_ERR, err);
    end

    // presetn in the setup phase and in the access phase: the transfer completes after it, with fresh data
    for (int cut = 0; cut < 4; cut++) begin
      side_task_done = 0;
      fork
        begin
          repeat (1 + cut / 2) @(negedge pclk);
          #(3.0 + 5.0 * (cut % 2));
          assert_apb_reset();
          #(apb_reset_ns());
          release_apb_reset();
          side_task_done = 1;
        end
      join_none
      if (cut < 2) reg_read(ADDR_ID, value);
      else write_ok(ADDR_POST_COUNT, 32'(200 + cut));
      wait (side_task_done);
      if (apb_done_time < apb_release_time) fail("a transfer across presetn completed during the reset");
      reg_read(ADDR_SHADOW_L, value);
      reg_read(ADDR_POST_COUNT, value);
    end

    // a commit that waits for a long bin blocks the shadow and another commit
    set_rate(1000, 1);
    wait_loaded(3000);
    wait_status(ST_COMMIT_BUSY, 0, 400, "L 1000");
    set_shadow(20, 1, -1, -1);
    commit_now();
    reg_write(ADDR_SHADOW_L, 50, EXPECT_ERR, err);
    reg_write(ADDR_SHADOW_RS, 32'h8D02_0000, EXPECT_ERR, err);
    reg_write(ADDR_COMMAND, CMD_COMMIT, EXPECT_ERR, err);
    reg_write(ADDR_COMMAND, CMD_COMMIT | CMD_ARM, EXPECT_ERR, err);
    reg_read(ADDR_SHADOW_L, value);
    reg_read(ADDR_SHADOW_RS, value);
    expect_status(32'h0000_00FF, 32'h0000_0083, "commit waiting");
    wait_loaded(1400);
    wait_status(ST_COMMIT_BUSY, 0, 400, "commit loaded");
    expect_status(32'h0000_00FF, 32'h0000_0081, "the ARM of the rejected write was not taken");

    // an ARM on its way blocks POST_COUNT and another ARM
    arm_ring(600);
    reg_write(ADDR_POST_COUNT, 5, EXPECT_ERR, err);
    reg_write(ADDR_COMMAND, CMD_ARM, EXPECT_ERR, err);
    reg_write(ADDR_COMMAND, CMD_ARM | CMD_COMMIT, EXPECT_ERR, err);
    reg_read(ADDR_POST_COUNT, value);
    wait_status(ST_ARM_BUSY, 0, 40, "ARM taken");
    expect_status(32'h0000_00FF, 32'h0000_0089, "armed, and no commit from the rejected write");
    wait_acq(100);
    if (commits.size() != 0) fail("a commit is pending");

    // both command bits in one write: a new setting, and the capture restarts
    set_shadow(10, 1, -1, -1);
    write_ok(ADDR_COMMAND, CMD_COMMIT | CMD_ARM);
    schedule_trigger(apb_done_vector + 300, 2'b01);
    schedule_trigger(apb_done_vector + 520, 2'b10);
    wait_loaded(400);
    wait_capture(2000, "COMMIT and ARM together");
    check_capture(0, 0, "COMMIT and ARM together");
    wait_status(ST_STOPPED, 0, 100, "read-out");
    reg_read(ADDR_TRIGGER, value);
    expect_status(32'h0000_00FF, 32'h0000_0081, "idle ring");
    set_rate(10, 0);
    wait_status(ST_COMMIT_BUSY, 0, 400, "stop");
    wait_acq(40);
    expect_status(32'h0000_00FF, 32'h0000_0001, "decimator stopped");
    check_drop_count();
  endtask
