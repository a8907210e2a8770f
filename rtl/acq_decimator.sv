// Four-channel acquisition decimator with capture ring, bin staging and drain.
module acq_decimator #(
  parameter int BIN_FIFO_DEPTH = 15
) (
  input  logic         acq_clk,
  input  logic         acq_rst_n,
  input  logic [63:0]  adc_data,
  input  logic [1:0]   adc_trig,

  output logic [127:0] drain_data,
  output logic [1:0]   drain_tag,
  output logic         drain_valid,
  input  logic         drain_ready,

  input  logic         pclk,
  input  logic         presetn,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  paddr,         // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,       // stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // RESETS
  logic acq_reset_n;
  logic apb_reset_n;
  logic acq_reset_pclk_n;     // acquisition reset in the pclk domain

  // INPUT
  logic [63:0] vector_data;
  logic [1:0]  vector_trig;
  logic        acq_run;
  logic [47:0] vector_count;

  // RING
  logic        arm_req;
  logic        arm_ack;
  logic        ring_write_valid;
  logic [8:0]  ring_write_index;
  logic [63:0] ring_write_data;
  logic        ring_read_valid;
  logic [7:0]  ring_read_pair;
  logic        ring_read_accept;
  logic [1:0]  status_ring;
  logic        status_arm_wait;
  logic [8:0]  trigger_index;
  logic        trigger_slot;
  logic [8:0]  stop_index;

  // DECIMATION
  logic        commit_req;
  logic        commit_ack;
  logic [20:0] shadow_length;
  logic [17:0] shadow_recip;
  logic [4:0]  shadow_shift;
  logic        shadow_run;
  logic [15:0] post_count;
  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic        bin_done;
  logic [31:0] done_index;
  logic [47:0] done_vstart;
  logic [20:0] done_length;
  logic [17:0] done_recip;
  logic [4:0]  done_shift;
  logic        done_rate;
  logic        active_run;
  logic [3:0][7:0]  bin_min;
  logic [3:0][7:0]  bin_max;
  logic [3:0][28:0] bin_sum;
  logic        mean_valid;
  logic [1:0]  mean_channel;
  logic [15:0] mean_value;
  logic [7:0]  mean_min;
  logic [7:0]  mean_max;
  logic [31:0] mean_index;      // checks only
  logic [15:0] drop_gray;

  // FIFO AND STAGING
  logic         push_valid;
  logic         push_marker;
  logic [127:0] push_word;
  logic [3:0]   fifo_count;
  logic         head_valid;
  logic         head_marker;
  logic [127:0] head_word;
  logic         head_pop;
  logic         slot_free;
  logic         staged_valid;
  logic [7:0]   staged_slot;
  logic         staged_marker;
  logic         sram_clock_on;

  // BANKS
  logic [7:0]       bank_write_enable;
  logic [7:0][7:0]  bank_write_addr;
  logic [7:0][31:0] bank_write_data;
  logic [7:0][31:0] bank_read_data;
  logic [1:0]       group_read;
  logic [1:0][7:0]  group_read_addr_n;

  assign scan_out = 4'd0;

  reset_sync u_acq_reset_sync (
    .clk       (acq_clk),
    .rst_n     (acq_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (acq_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // The APB side sees an acquisition reset from its first moment, so that no
  // command is accepted into a domain in reset.
  reset_sync u_acq_reset_pclk_sync (
    .clk       (pclk),
    .rst_n     (acq_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (acq_reset_pclk_n)
  );

  // FULL-RATE PATH
  acq_input u_acq_input (
    .clk          (acq_clk),
    .rst_n        (acq_reset_n),
    .adc_data     (adc_data),
    .adc_trig     (adc_trig),
    .vector_data  (vector_data),
    .vector_trig  (vector_trig),
    .acq_run      (acq_run),
    .vector_count (vector_count)
  );

  capture_ring u_capture_ring (
    .clk               (acq_clk),
    .rst_n             (acq_reset_n),
    .vector_valid      (acq_run),
    .vector_data       (vector_data),
    .vector_trig       (vector_trig),
    .arm_req           (arm_req),
    .post_count_shadow (post_count),
    .arm_ack           (arm_ack),
    .ring_write_valid  (ring_write_valid),
    .ring_write_index  (ring_write_index),
    .ring_write_data   (ring_write_data),
    .ring_read_valid   (ring_read_valid),
    .ring_read_pair    (ring_read_pair),
    .ring_read_accept  (ring_read_accept),
    .status_ring       (status_ring),
    .status_arm_wait   (status_arm_wait),
    .trigger_index     (trigger_index),
    .trigger_slot      (trigger_slot),
    .stop_index        (stop_index)
  );

  // DECIMATED PATH
  rate_control u_rate_control (
    .clk           (acq_clk),
    .rst_n         (acq_reset_n),
    .vector_valid  (acq_run),
    .vector_count  (vector_count),
    .commit_req    (commit_req),
    .shadow_length (shadow_length),
    .shadow_recip  (shadow_recip),
    .shadow_shift  (shadow_shift),
    .shadow_run    (shadow_run),
    .commit_ack    (commit_ack),
    .bin_valid     (bin_valid),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .bin_done      (bin_done),
    .done_index    (done_index),
    .done_vstart   (done_vstart),
    .done_length   (done_length),
    .done_recip    (done_recip),
    .done_shift    (done_shift),
    .done_rate     (done_rate),
    .active_run    (active_run)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    channel_reducer u_channel_reducer (
      .clk       (acq_clk),
      .samples   (vector_data[16 * channel +: 16]),
      .bin_valid (bin_valid),
      .bin_first (bin_first),
      .bin_last  (bin_last),
      .bin_min   (bin_min[channel]),
      .bin_max   (bin_max[channel]),
      .bin_sum   (bin_sum[channel])
    );
  end

  mean_scaler u_mean_scaler (
    .clk          (acq_clk),
    .rst_n        (acq_reset_n),
    .bin_done     (bin_done),
    .bin_sum      (bin_sum),
    .bin_min      (bin_min),
    .bin_max      (bin_max),
    .bin_recip    (done_recip),
    .bin_shift    (done_shift),
    .bin_index    (done_index),
    .mean_valid   (mean_valid),
    .mean_channel (mean_channel),
    .mean_value   (mean_value),
    .mean_min     (mean_min),
    .mean_max     (mean_max),
    .mean_index   (mean_index)
  );

  bin_packer #(
    .BIN_FIFO_DEPTH (BIN_FIFO_DEPTH)
  ) u_bin_packer (
    .clk          (acq_clk),
    .rst_n        (acq_reset_n),
    .bin_done     (bin_done),
    .done_index   (done_index),
    .done_vstart  (done_vstart),
    .done_length  (done_length),
    .done_recip   (done_recip),
    .done_shift   (done_shift),
    .done_rate    (done_rate),
    .mean_valid   (mean_valid),
    .mean_channel (mean_channel),
    .mean_value   (mean_value),
    .mean_min     (mean_min),
    .mean_max     (mean_max),
    .mean_index   (mean_index),
    .fifo_count   (fifo_count),
    .push_valid   (push_valid),
    .push_marker  (push_marker),
    .push_word    (push_word),
    .drop_gray    (drop_gray)
  );

  bin_fifo #(
    .BIN_FIFO_DEPTH (BIN_FIFO_DEPTH)
  ) u_bin_fifo (
    .clk         (acq_clk),
    .rst_n       (acq_reset_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_marker (push_marker),
    .push_word   (push_word),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_marker (head_marker),
    .head_word   (head_word),
    .count       (fifo_count)
  );

  // MEMORY
  write_arbiter u_write_arbiter (
    .clk               (acq_clk),
    .rst_n             (acq_reset_n),
    .ring_valid        (ring_write_valid),
    .ring_index        (ring_write_index),
    .ring_data         (ring_write_data),
    .head_valid        (head_valid),
    .head_marker       (head_marker),
    .head_word         (head_word),
    .head_pop          (head_pop),
    .slot_free         (slot_free),
    .bank_write_enable (bank_write_enable),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data),
    .staged_valid      (staged_valid),
    .staged_slot       (staged_slot),
    .staged_marker     (staged_marker)
  );

  sram_clock_tie u_sram_clock_tie (
    .clock_on (sram_clock_on)
  );

  // Banks 0 to 3 form the north row (group 0), banks 4 to 7 the south row.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    bank_port u_bank_port (
      .clk          (acq_clk),
      .rst_n        (acq_reset_n),
      .scan_en      (scan_en),
      .clock_on     (sram_clock_on),
      .write_enable (bank_write_enable[bank]),
      .write_addr   (bank_write_addr[bank]),
      .write_data   (bank_write_data[bank]),
      .read_enable  (group_read[bank / 4]),
      .read_addr_n  (group_read_addr_n[bank / 4]),
      .read_data    (bank_read_data[bank])
    );
  end

  drain u_drain (
    .clk               (acq_clk),
    .rst_n             (acq_reset_n),
    .staged_valid      (staged_valid),
    .staged_slot       (staged_slot),
    .staged_marker     (staged_marker),
    .slot_free         (slot_free),
    .ring_read_valid   (ring_read_valid),
    .ring_read_pair    (ring_read_pair),
    .ring_read_accept  (ring_read_accept),
    .group_read        (group_read),
    .group_read_addr_n (group_read_addr_n),
    .bank_read_data    (bank_read_data),
    .drain_data        (drain_data),
    .drain_tag         (drain_tag),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready)
  );

  // CONFIGURATION
  apb_regs u_apb_regs (
    .clk              (pclk),
    .rst_n            (apb_reset_n),
    .acq_reset_n      (acq_reset_pclk_n),
    .paddr            (paddr[11:2]),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .acq_run          (acq_run),
    .commit_ack       (commit_ack),
    .arm_ack          (arm_ack),
    .status_ring      (status_ring),
    .status_arm_wait  (status_arm_wait),
    .status_running   (active_run),
    .drop_gray        (drop_gray),
    .trigger_index    (trigger_index),
    .trigger_slot     (trigger_slot),
    .stop_index       (stop_index),
    .commit_req       (commit_req),
    .arm_req          (arm_req),
    .shadow_length    (shadow_length),
    .shadow_recip     (shadow_recip),
    .shadow_shift     (shadow_shift),
    .shadow_run       (shadow_run),
    .post_count       (post_count)
  );

endmodule
