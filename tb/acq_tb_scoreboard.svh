  task automatic init_scoreboard();
    holding = 0;
    held_data = '0;
    held_tag = '0;
    shown_edge = 0;
    words_taken = 0;
    expect_quiet = 0;
    quiet_reason = "";
    bins_seen = 0;
    markers_seen = 0;
    last_marker_index = -1;
    last_marker_vstart = -1;
    last_marker_length = 0;
    last_marker_drop = 0;
    last_drop_first = 0;
    last_drop_bins = 0;
    stall_index = 0;
    stall_vstart = 0;
    stall_bins = 0;
    stall_drops = 0;
    drop_read_vector.delete();
    drop_read_value.delete();
    rate_markers_seen = 0;
    latency_checked = 0;
    latency_max = 0;
    measure_from_index = -1;
    measure_edges.delete();
    ring_vectors_checked = 0;
    ring_vectors_correct = 0;
    captures_checked = 0;
    for (int i = 0; i < 4; i++) ring_phase_seen[i] = 0;
    old_shadow_l = 0;
    old_shadow_rs = 0;
    old_post = 0;
    last_status = 0;
    last_status_time = -1.0e9;
    last_drop_count = 0;
    last_drop_resets = -1;
    acq_reset_state();
  endtask

  // Everything the acquisition side forgets in its reset
  task automatic acq_reset_state();
    vec_data.delete();
    vec_trig.delete();
    trig_list.delete();
    trig_at.delete();
    commits.delete();
    arms.delete();
    ring_words.delete();
    ring_edges.delete();
    prev_capture_end = -1000;
    dec_known = 0;
    dec_marker_open = 0;
    dec_next_index = 0;
    dec_next_vstart = 0;
    dec_length = 4;
    dec_recip = 131072;
    dec_shift = 12;
    dec_last_take = -1000;
    dec_marker_before = 0;
    drops_seen = 0;
    holding = 0;
    commit_sent = 0;
    arm_sent = 0;
    last_status_time = -1.0e9;
  endtask

  task automatic apb_reset_state();
    old_shadow_l = m_shadow_l;
    old_shadow_rs = m_shadow_rs;
    old_post = m_post;
    if (commit_sent) m_shadow_known = 0;
    else begin
      m_shadow_l = SHADOW_L_RESET;
      m_shadow_rs = SHADOW_RS_RESET;
      m_shadow_known = 1;
    end
    if (arm_sent) m_post_known = 0;
    else begin
      m_post = 0;
      m_post_known = 1;
    end
  endtask

  // After presetn alone: the shadow and P keep their values while their command is on its way.
  task automatic learn_after_apb_reset();
    logic [31:0] status, length, rs, post;
    bit shadow_was_unknown = !m_shadow_known;
    bit post_was_unknown = !m_post_known;
    read_status(status);
    m_shadow_known = 1;
    m_post_known = 1;
    if (shadow_was_unknown) begin
      m_shadow_known = 0;
      reg_read(ADDR_SHADOW_L, length);
      reg_read(ADDR_SHADOW_RS, rs);
      if (status[ST_COMMIT_BUSY] && (length !== old_shadow_l || rs !== old_shadow_rs))
        fail($sformatf("shadow reads 0x%08h 0x%08h after presetn with a commit on its way, expected 0x%08h 0x%08h",
                       length, rs, old_shadow_l, old_shadow_rs));
      else if (!((length === old_shadow_l && rs === old_shadow_rs) || (length === SHADOW_L_RESET && rs === SHADOW_RS_RESET)))
        fail($sformatf("shadow reads 0x%08h 0x%08h after presetn, neither its old value nor its reset value", length, rs));
      m_shadow_l = length;
      m_shadow_rs = rs;
      m_shadow_known = 1;
    end
    if (post_was_unknown) begin
      m_post_known = 0;
      reg_read(ADDR_POST_COUNT, post);
      if (status[ST_ARM_BUSY] && post !== old_post)
        fail($sformatf("POST_COUNT reads %0d after presetn with an ARM on its way, expected %0d", post, old_post));
      else if (post !== old_post && post !== 0)
        fail($sformatf("POST_COUNT reads %0d after presetn, neither its old value nor 0", post));
      m_post = post;
      m_post_known = 1;
    end
    if (!shadow_was_unknown) begin
      reg_read(ADDR_SHADOW_L, length);
      reg_read(ADDR_SHADOW_RS, rs);
    end
    if (!post_was_unknown) reg_read(ADDR_POST_COUNT, post);
  endtask

  // At every falling edge of acq_clk: check the handshake, choose drain_ready, and take the word shown.
  task automatic drain_step();
    bit ready;
    if (!monitor_on) begin
      next_drain_ready = 1'b0;
      return;
    end
    if (acq_rst_n !== 1'b1) begin
      if (drain_valid !== 1'b0) fail("drain_valid is not 0 during the acquisition reset");
      holding = 0;
      next_drain_ready = pick_ready();
      ready_high_since = 1 << 40;
      return;
    end
    if (drain_valid !== 1'b0 && drain_valid !== 1'b1) fail("drain_valid is unknown");
    if (holding) begin
      if (drain_valid !== 1'b1) fail("drain_valid fell before the word was taken");
      else if (drain_data !== held_data || drain_tag !== held_tag)
        fail($sformatf("drain word changed while held: tag %0d 0x%032h became tag %0d 0x%032h",
                       held_tag, held_data, drain_tag, drain_data));
    end
    if (drain_valid === 1'b1 && !holding) shown_edge = acq_edge;
    if (drain_valid === 1'b1 && $isunknown({drain_tag, drain_data})) fail("drain word or tag unknown while drain_valid is 1");
    ready = pick_ready();
    next_drain_ready = ready;
    if (!ready) ready_high_since = 1 << 40;
    else if (ready_high_since > acq_edge) ready_high_since = acq_edge;
    if (drain_valid === 1'b1 && ready) begin
      holding = 0;
      take_word(drain_tag, drain_data);
    end else begin
      holding = drain_valid === 1'b1;
      held_data = drain_data;
      held_tag = drain_tag;
    end
  endtask

  task automatic take_word(logic [1:0] tag, logic [127:0] data);
    words_taken++;
    if (log_on) $display("@D %0d %0d %032h", acq_edge, tag, data);
    if (expect_quiet) fail($sformatf("drain word (tag %0d) taken %s", tag, quiet_reason));
    case (tag)
      TAG_BIN: take_bin(data);
      TAG_MARKER: take_marker(data);
      TAG_RING: take_ring(data);
      default: fail($sformatf("drain_tag %0d", tag));
    endcase
  endtask

  // BINS
  function automatic logic [127:0] expected_bin(longint vstart, int length, int recip, int shift);
    logic [7:0] low [4];
    logic [7:0] high [4];
    longint unsigned sum [4];
    logic [127:0] word;
    for (int c = 0; c < 4; c++) begin
      low[c] = 8'hFF;
      high[c] = 8'h00;
      sum[c] = 0;
    end
    for (longint v = vstart; v < vstart + longint'(length); v++) begin
      logic [63:0] data = vec_data[v];
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 2; k++) begin
          logic [7:0] sample = data[16*c + 8*k +: 8];
          if (sample < low[c]) low[c] = sample;
          if (sample > high[c]) high[c] = sample;
          sum[c] += 64'(sample);
        end
      end
    end
    for (int c = 0; c < 4; c++) word[32*c +: 32] = {scaled_mean(sum[c], recip, shift), high[c], low[c]};
    return word;
  endfunction

  task automatic take_bin(logic [127:0] data);
    longint index = dec_next_index;
    longint vstart = dec_next_vstart;
    longint last_edge;
    logic [127:0] expected;
    dec_marker_before = dec_marker_open;
    if (!dec_known) begin
      fail("bin word before any marker since the acquisition reset");
      return;
    end
    if (!dec_marker_open && commits.size() > 0 && vstart >= commits[0].hi) begin
      fail($sformatf("bin %0d (vstart %0d) came at the old setting without a marker, after the commit of vector %0d had to load",
                     index, vstart, commits[0].lo));
      void'(commits.pop_front());
    end
    if (vstart + longint'(dec_length) > longint'(vec_data.size())) begin
      fail($sformatf("bin %0d (vstart %0d, L %0d) delivered before its last vector was sampled", index, vstart, dec_length));
    end else begin
      expected = expected_bin(vstart, dec_length, dec_recip, dec_shift);
      if (data !== expected) begin
        fail($sformatf("bin %0d (vstart %0d, L %0d, R %0d, S %0d) reads 0x%032h, expected 0x%032h",
                       index, vstart, dec_length, dec_recip, dec_shift, data, expected));
      end
      // Latency bound, where no other bin or marker waits and ready has stayed high
      last_edge = vstart + longint'(dec_length) - 1 + vector_lag;
      if (!dec_marker_before && dec_last_take + 1 <= last_edge && ready_high_since <= last_edge) begin
        longint latency = shown_edge - last_edge;
        latency_checked++;
        if (latency > latency_max) latency_max = latency;
        if (latency > BIN_LATENCY_MAX)
          fail($sformatf("bin %0d shown %0d cycles after its last vector, bound %0d", index, latency, BIN_LATENCY_MAX));
      end
    end
    if (measure_from_index >= 0 && index >= measure_from_index) measure_edges.push_back(acq_edge);
    dec_last_take = acq_edge;
    dec_marker_open = 0;
    dec_next_index = index + 1;
    dec_next_vstart = vstart + longint'(dec_length);
    bins_seen++;
  endtask

  // MARKERS
  // Replays the decimator from the last delivered bin with the given commit arrivals; returns the number of
  // commits loaded before the marker's bin, or -1 where the marker cannot follow.
  function automatic int replay_to_marker(longint arrival [3], int count, longint index, longint vstart,
                                          int length, int recip, int shift, bit rate);
    bit running = dec_known;
    longint i = dec_next_index;
    longint b = dec_next_vstart;
    int l = dec_length;
    int r = dec_recip;
    int s = dec_shift;
    bit loaded_any = 0;
    int j = 0;
    for (int guard = 0; guard < 100000; guard++) begin
      if (!running) begin
        if (j >= count) return -1;
        l = commits[j].length;
        r = commits[j].recip;
        s = commits[j].shift;
        running = commits[j].run;
        b = arrival[j] + 1;
        loaded_any = 1;
        j++;
        continue;
      end
      if (j < count && arrival[j] <= b) begin
        l = commits[j].length;
        r = commits[j].recip;
        s = commits[j].shift;
        running = commits[j].run;
        loaded_any = 1;
        j++;
        continue;
      end
      if (i == index) return (b == vstart && l == length && r == recip && s == shift && loaded_any == rate) ? j : -1;
      if (i > index || b > vstart) return -1;
      i++;
      b += longint'(l);
    end
    return -1;
  endfunction

  function automatic int resolve_marker(longint index, longint vstart, int length, int recip, int shift, bit rate);
    int count = commits.size() > 3 ? 3 : commits.size();
    longint arrival [3];
    longint offset [3];
    longint span [3];
    for (int j = 0; j < 3; j++) begin
      offset[j] = 0;
      span[j] = j < count ? commits[j].hi - commits[j].lo : 0;
    end
    forever begin
      int result;
      bit ordered = 1;
      for (int j = 0; j < count; j++) begin
        arrival[j] = commits[j].lo + offset[j];
        if (j > 0 && arrival[j] <= arrival[j-1]) ordered = 0;
      end
      if (ordered) begin
        result = replay_to_marker(arrival, count, index, vstart, length, recip, shift, rate);
        if (result >= 0) return result;
      end
      begin
        int j = 0;
        while (j < count && offset[j] == span[j]) begin
          offset[j] = 0;
          j++;
        end
        if (j >= count) return -1;
        offset[j]++;
      end
    end
  endfunction

  task automatic take_marker(logic [127:0] data);
    longint index = longint'(data[31:0]);
    longint vstart = longint'(data[79:32]);
    int length = int'(data[100:80]);
    int recip = int'(data[118:101]);
    int shift = int'(data[123:119]);
    bit rate = data[124];
    bit drop = data[125];
    int loaded;
    markers_seen++;
    last_marker_index = index;
    last_marker_vstart = vstart;
    last_marker_length = length;
    if (rate) rate_markers_seen++;
    if (data[127:126] != 0) fail($sformatf("marker bits 127:126 read %0d", data[127:126]));
    if (dec_marker_open) fail($sformatf("marker for bin %0d right after another marker", index));
    if (length < 4 || length > MAX_LENGTH) fail($sformatf("marker with L %0d", length));
    if (index < dec_next_index) fail($sformatf("marker index %0d, but bin %0d was expected next", index, dec_next_index));
    if (drop != (index != dec_next_index))
      fail($sformatf("marker for bin %0d has DROP %0d, but the bin after the last delivered one is %0d", index, drop, dec_next_index));
    last_marker_drop = drop;
    if (index > dec_next_index) begin
      last_drop_first = dec_next_index;
      last_drop_bins = index - dec_next_index;
      drops_seen += last_drop_bins;
    end
    loaded = resolve_marker(index, vstart, length, recip, shift, rate);
    if (loaded < 0) begin
      string pending = "";
      foreach (commits[j]) pending = {pending, $sformatf(" [vectors %0d..%0d: L %0d R %0d S %0d RUN %0d]", commits[j].lo, commits[j].hi,
                                                          commits[j].length, commits[j].recip, commits[j].shift, commits[j].run)};
      fail($sformatf("marker index %0d vstart %0d L %0d R %0d S %0d RATE %0d DROP %0d does not follow from bin %0d at vector %0d (L %0d R %0d S %0d%s) and the commits sent:%s",
                     index, vstart, length, recip, shift, rate, drop, dec_next_index, dec_next_vstart,
                     dec_length, dec_recip, dec_shift, dec_known ? "" : ", stopped", pending == "" ? " none" : pending));
      loaded = 0;
      while (loaded < commits.size() && commits[loaded].lo <= vstart) loaded++;
    end
    repeat (loaded) void'(commits.pop_front());
    dec_known = 1;
    dec_marker_open = 1;
    dec_next_index = index;
    dec_next_vstart = vstart;
    dec_length = length;
    dec_recip = recip;
    dec_shift = shift;
    dec_last_take = acq_edge;
  endtask

  // Reads DROP_COUNT where every drop has been reported by a marker.
  task automatic check_drop_count();
    logic [31:0] value;
    reg_read(ADDR_DROP_COUNT, value);
    if (value[15:0] !== saturated_drops(drops_seen))
      fail($sformatf("DROP_COUNT reads %0d, the markers report %0d dropped bins", value[15:0], drops_seen));
  endtask

  // RING
  task automatic take_ring(logic [127:0] data);
    if (arms.size() == 0) fail("ring word without an ARM");
    ring_words.push_back(data);
    ring_edges.push_back(acq_edge);
  endtask

  function automatic bit predict_capture(longint start, int post, output longint trigger, output bit slot,
                                         output longint stop);
    longint first = start + longint'(RING_VECTORS - post - 1);
    if (first < start) first = start;
    foreach (trig_list[k]) begin
      if (trig_list[k] >= first) begin
        longint v = trig_list[k];
        trigger = v;
        slot = vec_trig[v][0] ? 1'b0 : 1'b1;
        stop = v + longint'(post);
        if (((stop - start) % RING_VECTORS) % 2 == 0) stop++;
        return stop < longint'(vec_data.size());
      end
    end
    return 0;
  endfunction

  task automatic wait_capture(longint timeout_vectors, string what);
    real started = $realtime;
    while (ring_words.size() < RING_WORDS) begin
      @(negedge acq_clk);
      if ($realtime - started > real'(timeout_vectors) * acq_period_ns) begin
        fail($sformatf("no complete ring read-out within %0d vectors: %s (%0d words seen)", timeout_vectors, what, ring_words.size()));
        return;
      end
    end
  endtask

  // Matches the 256 words now collected to the ARM that started them, vector by vector in time order.
  task automatic check_capture(bit latency_check, bit back_to_back, string what);
    logic [31:0] trigger_reg;
    longint first_edge, last_edge;
    int best_score = -1, best_correct = 0;
    longint best_start = -1, best_trigger = 0, best_stop = 0;
    bit best_slot = 0;
    int best_arm = -1;
    logic [31:0] best_reg = 0;
    bit found = 0;
    if (ring_words.size() < RING_WORDS) return;
    reg_read(ADDR_TRIGGER, trigger_reg);
    first_edge = ring_edges[0];
    last_edge = ring_edges[RING_WORDS - 1];
    for (int e = 0; e < arms.size() && !found; e++) begin
      longint low = arms[e].lo - 2;
      longint high = arms[e].hi + 2;
      if (arms[e].lo <= prev_capture_end + 8 && high < prev_capture_end + CMD_WINDOW + 8) high = prev_capture_end + CMD_WINDOW + 8;
      for (longint start = low; start <= high && !found; start++) begin
        longint trigger, stop;
        bit slot, restarted = 0;
        int correct = 0, score;
        logic [31:0] reg_expected;
        if (start < 0) continue;
        if (!predict_capture(start, arms[e].post, trigger, slot, stop)) continue;
        for (int later = e + 1; later < arms.size(); later++) if (arms[later].hi < stop) restarted = 1;
        if (restarted || stop + vector_lag >= first_edge) continue;
        reg_expected = {7'd0, 9'((stop - start) % RING_VECTORS), 6'd0, slot, 9'((trigger - start) % RING_VECTORS)};
        for (int j = 0; j < RING_WORDS; j++) begin
          longint older = stop - 511 + 2 * j;
          if (ring_words[j][63:0] === vec_data[older]) correct++;
          if (ring_words[j][127:64] === vec_data[older + 1]) correct++;
        end
        score = correct + (reg_expected === trigger_reg ? 1000 : 0);
        if (score > best_score) begin
          best_score = score;
          best_correct = correct;
          best_start = start;
          best_trigger = trigger;
          best_stop = stop;
          best_slot = slot;
          best_arm = e;
          best_reg = reg_expected;
        end
        if (correct == RING_VECTORS && reg_expected === trigger_reg) found = 1;
      end
    end
    captures_checked++;
    ring_vectors_checked += RING_VECTORS;
    if (best_arm < 0) begin
      fail($sformatf("%s: ring read-out at edge %0d matches no ARM sent (%0d waiting)", what, first_edge, arms.size()));
    end else begin
      ring_vectors_correct += best_correct;
      if (!found) begin
        int shown = 0;
        fail($sformatf("%s: capture armed at vector %0d, trigger at vector %0d slot %0d, stop at vector %0d: %0d of 512 vectors correct, TRIGGER 0x%08h expected 0x%08h",
                       what, best_start, best_trigger, best_slot, best_stop, best_correct, trigger_reg, best_reg));
        for (int j = 0; j < RING_WORDS && shown < 6; j++) begin
          for (int half = 0; half < 2; half++) begin
            longint v = best_stop - 511 + 2 * j + half;
            if (ring_words[j][64*half +: 64] !== vec_data[v] && shown < 6) begin
              shown++;
              $display("ERROR   window vector %0d (vector %0d, ring index %0d): read 0x%016h, written 0x%016h",
                       2 * j + half, v, (v - best_start) % RING_VECTORS, ring_words[j][64*half +: 64], vec_data[v]);
            end
          end
        end
      end
      ring_phase_seen[(best_start - (dec_known ? dec_next_vstart : 0)) & 3]++;
      if (first_edge <= best_stop + vector_lag) fail($sformatf("%s: read-out started before the stop vector was sampled", what));
      if (latency_check && first_edge - (best_stop + vector_lag) > RING_LATENCY_MAX)
        fail($sformatf("%s: first ring word shown %0d cycles after the stop vector, bound %0d", what, first_edge - (best_stop + vector_lag), RING_LATENCY_MAX));
      if (back_to_back && last_edge - first_edge != RING_WORDS - 1)
        fail($sformatf("%s: 256 ring words took %0d cycles with drain_ready high", what, last_edge - first_edge + 1));
      repeat (best_arm + 1) void'(arms.pop_front());
    end
    repeat (RING_WORDS) begin
      void'(ring_words.pop_front());
      void'(ring_edges.pop_front());
    end
    prev_capture_end = last_edge - vector_lag;
  endtask

  task automatic final_checks();
    $display("summary: %0d words, %0d bins, %0d markers (%0d RATE), %0d bins dropped, %0d captures, %0d of %0d ring vectors correct",
             words_taken, bins_seen, markers_seen, rate_markers_seen, drops_seen, captures_checked, ring_vectors_correct, ring_vectors_checked);
    if (latency_checked > 0) $display("bin latency: %0d bins checked, at most %0d cycles", latency_checked, latency_max);
    if (ring_words.size() > 0 && acq_rst_n === 1'b1) note($sformatf("%0d ring words of an unfinished read-out left unchecked", ring_words.size()));
  endtask
