  task automatic init_stimulus();
    vec_data.delete();
    vec_trig.delete();
    trig_list.delete();
    trig_at.delete();
    trig_permille = 0;
    pattern_mode = PATTERN_RANDOM;
    data_seed = rng64();
    ready_mode = READY_HIGH;
    ready_param = 50;
    ready_toggle = 0;
    ready_count = 0;
    ready_high_since = 0;
    monitor_on = 0;
    acq_resets = 0;
    apb_resets = 0;
    acq_release_time = 0.0;
    apb_release_time = 0.0;
    acq_edge = 0;
    pclk_edge = 0;
    presetn_rise_edge = 0;
    next_acq_rst_n = 1'b0;
    next_presetn = 1'b0;
    next_scan_mode = 1'b0;
    next_adc_data = '0;
    next_adc_trig = '0;
    next_drain_ready = 1'b0;
    -> reset_pins;
  endtask

  function automatic logic [63:0] pattern(longint n);
    logic [63:0] value;
    case (pattern_mode)
      PATTERN_FULL: begin
        value = '1;
        if (n % 65536 == 9) value = 64'h00FF_7F80_01FE_FF00;
      end
      PATTERN_ZERO: value = '0;
      PATTERN_EXTREME: begin
        value = rng64();
        for (int b = 0; b < 8; b++) begin
          case (value[8*b +: 3])
            3'd0, 3'd1: value[8*b +: 8] = 8'h00;
            3'd2, 3'd3: value[8*b +: 8] = 8'hFF;
            3'd4: value[8*b +: 8] = 8'h01;
            3'd5: value[8*b +: 8] = 8'hFE;
            default: ;
          endcase
        end
      end
      PATTERN_RAMP: for (int b = 0; b < 8; b++) value[8*b +: 8] = 8'(n * (b + 1) + 17 * b);
      default: value = mix64(64'(n) ^ data_seed);
    endcase
    return value;
  endfunction

  function automatic logic [1:0] trigger_for(longint n);
    logic [1:0] value = 2'b00;
    if (trig_at.exists(n)) begin
      value = trig_at[n];
      trig_at.delete(n);
    end else if (trig_permille > 0 && rng_below(1000) < trig_permille) begin
      value = 2'(1 + rng_below(3));
    end
    return value;
  endfunction

  task automatic schedule_trigger(longint n, logic [1:0] slots);
    if (n > vector_now() + 1) trig_at[n] = slots;
  endtask

  task automatic drive_vector();
    longint n = acq_edge + 1 - vector_lag;
    logic [63:0] data;
    logic [1:0] trig;
    if (acq_rst_n !== 1'b1 || n < 0) begin
      next_adc_data = rng64();
      next_adc_trig = 2'(rng_below(4));
      return;
    end
    data = pattern(n);
    trig = trigger_for(n);
    if (longint'(vec_data.size()) != n) fail($sformatf("vector history holds %0d vectors at vector %0d", vec_data.size(), n));
    vec_data.push_back(data);
    vec_trig.push_back(trig);
    if (trig != 0) trig_list.push_back(n);
    if (log_on) $display("@V %0d %016h %0d", n, data, trig);
    next_adc_data = data;
    next_adc_trig = trig;
  endtask

  function automatic bit pick_ready();
    ready_count++;
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      READY_TOGGLE: begin ready_toggle = ~ready_toggle; return ready_toggle; end
      READY_RANDOM: return rng_below(100) < ready_param;
      READY_EVERY:  return (ready_count % longint'(ready_param)) == 0;
      default:      return 1'b1;
    endcase
  endfunction

  // RESETS
  function automatic real next_edge_gap(real period, real offset);
    real since = $realtime - offset;
    return period - (since - period * $floor(since / period));
  endfunction

  // Releases are kept clear of the edges of their own clock, so that edge 1 is well defined.
  task automatic clear_of_edge(real period, real first_edge);
    real gap = next_edge_gap(period, first_edge);
    if (gap < 0.3 || gap > period - 0.3) #0.6;
  endtask

  function automatic real acq_reset_ns();
    real by_acq = 8.0 * acq_period_ns;
    real by_pclk = 4.0 * pclk_period_ns;
    return (by_acq > by_pclk ? by_acq : by_pclk) + 0.1;
  endfunction

  function automatic real apb_reset_ns();
    return 4.0 * pclk_period_ns + 0.1;
  endfunction

  function automatic real both_reset_ns();
    real by_acq = 8.0 * acq_period_ns;
    real by_pclk = 8.0 * pclk_period_ns;
    return (by_acq > by_pclk ? by_acq : by_pclk) + 0.1;
  endfunction

  task automatic assert_acq_reset();
    next_acq_rst_n = 1'b0;
    -> reset_pins;
    acq_resets++;
    if (log_on) $display("@X acq");
    acq_reset_state();
  endtask

  // Edges between a reset input and its flops leaving reset: the two synchronizer stages, which scan_mode bypasses
  function automatic int reset_stages();
    return scan_mode === 1'b1 ? 0 : 2;
  endfunction

  // With the synchronizer bypassed, edge 1 samples vector 0, which is driven at the falling edge before it. The
  // release is therefore moved 1 ns past a rising edge in scan mode.
  task automatic release_acq_reset();
    if (scan_mode === 1'b1) begin
      @(posedge acq_clk);
      #1;
    end else begin
      clear_of_edge(acq_period_ns, acq_period_ns / 2.0);
    end
    vector_lag = reset_stages() + 1;
    next_acq_rst_n = 1'b1;
    -> reset_pins;
    acq_release_time = $realtime;
    if (log_on) $display("@Y acq");
  endtask

  task automatic assert_apb_reset();
    next_presetn = 1'b0;
    -> reset_pins;
    apb_resets++;
    if (log_on) $display("@X apb");
    apb_reset_state();
  endtask

  task automatic release_apb_reset();
    clear_of_edge(pclk_period_ns, pclk_phase_ns);
    next_presetn = 1'b1;
    -> reset_pins;
    apb_release_time = $realtime;
    presetn_rise_edge = pclk_edge;
    if (log_on) $display("@Y apb");
  endtask

  task automatic acq_reset_pulse();
    assert_acq_reset();
    #(acq_reset_ns());
    release_acq_reset();
  endtask

  task automatic apb_reset_pulse();
    assert_apb_reset();
    #(apb_reset_ns());
    release_apb_reset();
  endtask

  task automatic both_reset_pulse();
    assert_acq_reset();
    assert_apb_reset();
    #(both_reset_ns());
    release_acq_reset();
    release_apb_reset();
  endtask

  // scan_mode only changes while both resets are asserted, as a tester enters or leaves test mode.
  task automatic set_scan_mode(bit on);
    assert_acq_reset();
    assert_apb_reset();
    next_scan_mode = on;
    -> reset_pins;
    #(both_reset_ns());
    release_acq_reset();
    release_apb_reset();
    wait_acq_run();
    read_all_registers(1);
  endtask

  // Both resets at the power-on length, then wait for the acquisition side to take commands.
  task automatic power_on();
    @(posedge acq_clk);
    #1;
    monitor_on = 1;
    both_reset_pulse();
    wait_acq_run();
    read_all_registers(1);
  endtask
