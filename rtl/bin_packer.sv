// Packs bin and marker words and applies the FIFO overflow rules.
module bin_packer #(
  parameter int BIN_FIFO_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bin_done,
  input  logic [31:0]  done_index,
  input  logic [47:0]  done_vstart,
  input  logic [20:0]  done_length,
  input  logic [17:0]  done_recip,
  input  logic [4:0]   done_shift,
  input  logic         done_rate,

  input  logic         mean_valid,
  input  logic [1:0]   mean_channel,
  input  logic [15:0]  mean_value,
  input  logic [7:0]   mean_min,
  input  logic [7:0]   mean_max,
  input  logic [31:0]  mean_index,     // checks only

  input  logic [3:0]   fifo_count,
  output logic         push_valid,
  output logic         push_marker,
  output logic [127:0] push_word,

  output logic [15:0]  drop_gray
);

  localparam int COUNT_WIDTH = 4;

  logic [2:0]  done_delay;
  logic [31:0] meta_index;
  logic [47:0] meta_vstart;
  logic [20:0] meta_length;
  logic [17:0] meta_recip;
  logic [4:0]  meta_shift;
  logic        meta_rate;

  logic [2:0][31:0] channel_field;
  logic        decide;
  logic        finish;
  logic        need_marker;
  logic        has_room;
  logic        bin_taken;

  // MARKER STATE
  logic        marker_pending;
  logic        marker_rate;
  logic        marker_drop;
  logic [15:0] drop_count;
  logic [15:0] drop_count_next;
  logic        drop_full;     // count held at 0xFFFF
  logic [127:0] marker_word;
  logic [127:0] bin_word;

  // METADATA COPY
  // Copied three cycles after the bin completes, when the scaler has taken the
  // last channel and before the next bin can overwrite the source.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[1:0], bin_done};
    end
  end

  always_ff @(posedge clk) begin
    if (done_delay[2]) begin
      meta_index <= done_index;
      meta_vstart <= done_vstart;
      meta_length <= done_length;
      meta_recip <= done_recip;
      meta_shift <= done_shift;
      meta_rate <= done_rate;
    end
  end

  // CHANNEL FIELDS
  always_ff @(posedge clk) begin
    if (mean_valid && (mean_channel != 2'd3)) begin
      channel_field[mean_channel] <= {mean_value, mean_max, mean_min};
    end
  end

  // ADMISSION
  // Decided when channel 2 leaves the scaler. A marker goes in at once and the
  // bin one cycle later, in the entry that the decision reserved for it.
  assign decide = mean_valid && (mean_channel == 2'd2);
  assign finish = mean_valid && (mean_channel == 2'd3);
  assign need_marker = marker_pending || meta_rate;
  assign has_room = need_marker ? (fifo_count <= COUNT_WIDTH'(BIN_FIFO_DEPTH - 2))
                                : (fifo_count <= COUNT_WIDTH'(BIN_FIFO_DEPTH - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_taken <= 1'b0;
      marker_pending <= 1'b0;
      marker_rate <= 1'b0;
      marker_drop <= 1'b0;
      drop_count <= '0;
      drop_gray <= '0;
    end else if (decide) begin
      bin_taken <= has_room;
      if (has_room) begin
        marker_pending <= 1'b0;
        marker_rate <= 1'b0;
        marker_drop <= 1'b0;
      end else begin
        marker_pending <= 1'b1;
        marker_rate <= marker_rate || meta_rate;
        marker_drop <= 1'b1;
        if (!drop_full) begin
          drop_count <= drop_count_next;
          drop_gray <= drop_count_next ^ (drop_count_next >> 1);
        end
      end
    end
  end

  assign drop_count_next = drop_count + 16'd1;
  assign drop_full = &drop_count;

  // WORDS
  assign marker_word = {2'b00, marker_drop, marker_rate || meta_rate, meta_shift, meta_recip,
                        meta_length, meta_vstart, meta_index};
  assign bin_word = {mean_value, mean_max, mean_min, channel_field[2], channel_field[1], channel_field[0]};

  assign push_valid = (decide && has_room && need_marker) || (finish && bin_taken);
  assign push_marker = decide;
  assign push_word = decide ? marker_word : bin_word;

  // CHECKS
  // The decision reads the metadata copy of the bin whose channel 2 leaves the
  // scaler. A longer scaler would read the next bin's copy at L = 4.
  assert property (@(posedge clk) disable iff (!rst_n)
    !decide || (meta_index == mean_index));

endmodule
