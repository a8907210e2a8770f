// Bin timing, active decimation setting and the commit hand-off from the APB side.
module rate_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vector_valid,
  input  logic [47:0] vector_count,

  input  logic        commit_req,       // pclk level
  input  logic [20:0] shadow_length,    // pclk registers, held while COMMIT_BUSY
  input  logic [17:0] shadow_recip,
  input  logic [4:0]  shadow_shift,
  input  logic        shadow_run,
  output logic        commit_ack,

  output logic        bin_valid,        // per vector, aligned with the reducer pair stage
  output logic        bin_first,
  output logic        bin_last,

  output logic        bin_done,         // a bin has completed, with its metadata below
  output logic [31:0] done_index,
  output logic [47:0] done_vstart,
  output logic [20:0] done_length,
  output logic [17:0] done_recip,
  output logic [4:0]  done_shift,
  output logic        done_rate,        // first bin after a load

  output logic        active_run
);

  logic [20:0] active_length;
  logic [17:0] active_recip;
  logic [4:0]  active_shift;

  logic        commit_req_sync;
  logic        commit_seen_idle;
  logic        commit_take;
  logic        commit_pending;

  logic [20:0] remaining;          // vectors of the current bin still to come, plus one
  logic [2:1]  lower_zero;         // every part below part k is zero
  logic        count_down;
  logic        at_boundary;
  logic        load_now;
  logic        start_bin;
  logic [20:0] start_length;

  logic [31:0] bin_index;
  logic [15:0] index_low_more;
  logic [15:0] index_high_more;
  logic        index_low_full;
  logic        index_started;
  logic [47:0] bin_vstart;
  logic        bin_rate;
  logic        load_seen;
  logic        checks_on;

  // COMMIT HANDSHAKE
  // ack stays high until the setting is loaded, so COMMIT_BUSY covers the
  // whole time in which the shadow is read.
  sync_bit u_commit_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  assign commit_take = commit_req_sync && commit_seen_idle && !commit_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen_idle <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (!commit_req_sync) begin
        commit_seen_idle <= 1'b1;
      end
      if (commit_take) begin
        commit_ack <= 1'b1;
      end else if (!commit_req_sync && !commit_pending) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // BOUNDARY AND LOAD
  // While running, a pending setting is loaded with the first vector of the
  // next bin and applies to that bin. While stopped, the load takes one vector
  // and the first bin starts with the vector after it.
  assign at_boundary = vector_valid && (remaining == 21'd1);
  assign load_now = at_boundary && commit_pending;
  assign start_bin = at_boundary && active_run && (!commit_pending || shadow_run);
  assign start_length = commit_pending ? shadow_length : active_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      active_length <= 21'd4;
      active_recip <= 18'd131072;
      active_shift <= 5'd12;
      active_run <= 1'b0;
    end else begin
      if (commit_take) begin
        commit_pending <= 1'b1;
      end else if (load_now) begin
        commit_pending <= 1'b0;
      end
      if (load_now) begin
        active_length <= shadow_length;
        active_recip <= shadow_recip;
        active_shift <= shadow_shift;
        active_run <= shadow_run;
      end
    end
  end

  // VECTOR POSITION IN THE BIN
  // The count starts at L, so that the load needs no subtraction. Three 7-bit
  // parts, where a part steps down when every part below it is zero, which
  // registered flags tell a cycle ahead.
  assign count_down = vector_valid && (remaining != 21'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 21'd1;
      lower_zero <= '0;
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
    end else begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      if (start_bin) begin
        remaining <= start_length;
        lower_zero[1] <= (start_length[6:0] == 7'd0);
        lower_zero[2] <= (start_length[13:0] == 14'd0);
        bin_valid <= 1'b1;
        bin_first <= 1'b1;
      end else if (count_down) begin
        remaining[6:0] <= remaining[6:0] - 7'd1;
        if (lower_zero[1]) begin
          remaining[13:7] <= remaining[13:7] - 7'd1;
        end
        if (lower_zero[2]) begin
          remaining[20:14] <= remaining[20:14] - 7'd1;
        end
        lower_zero[1] <= (remaining[6:0] == 7'd1);
        lower_zero[2] <= (remaining[6:0] == 7'd1) && (remaining[13:7] == 7'd0);
        bin_valid <= 1'b1;
        bin_last <= (remaining == 21'd2);
      end
    end
  end

  // NEXT BIN INDEX
  // Built a cycle ahead in two halves, so that a bin start only selects it.
  // Bin starts are never in consecutive cycles, so it is always up to date.
  always_ff @(posedge clk) begin
    index_low_more <= bin_index[15:0] + 16'd1;
    index_high_more <= bin_index[31:16] + 16'd1;
    index_low_full <= (bin_index[15:0] == 16'hFFFF);
  end

  // BIN INDEX, START AND RATE FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_index <= '0;
      index_started <= 1'b0;
      bin_vstart <= '0;
      bin_rate <= 1'b0;
      load_seen <= 1'b0;
    end else begin
      if (start_bin) begin
        if (index_started) begin
          bin_index <= {index_low_full ? index_high_more : bin_index[31:16], index_low_more};
        end
        index_started <= 1'b1;
        bin_vstart <= vector_count;
        bin_rate <= load_seen || load_now;
        load_seen <= 1'b0;
      end else if (load_now) begin
        load_seen <= 1'b1;
      end
    end
  end

  // COMPLETED BIN
  // Taken one cycle after the last vector, before the next bin's start updates
  // the index, vstart and active setting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_done <= 1'b0;
    end else begin
      bin_done <= bin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_last) begin
      done_index <= bin_index;
      done_vstart <= bin_vstart;
      done_length <= active_length;
      done_recip <= active_recip;
      done_shift <= active_shift;
      done_rate <= bin_rate;
    end
  end

  // CHECKS
  // Assertions start with the first edge after reset, never on the power-up state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // the next index is a cycle old at every start
  assert property (@(posedge clk) disable iff (!checks_on)
    start_bin |=> !start_bin);

endmodule
