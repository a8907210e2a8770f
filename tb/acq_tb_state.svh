  // VECTOR HISTORY
  logic [63:0] vec_data[$];      // indexed by vector count since the acquisition reset
  logic [1:0]  vec_trig[$];
  longint      trig_list[$];     // vectors with a trigger, in order
  logic [1:0]  trig_at[longint]; // scheduled triggers
  int          trig_permille;    // random trigger density
  int          pattern_mode;
  logic [63:0] data_seed;
  localparam int PATTERN_RANDOM  = 0;
  localparam int PATTERN_FULL    = 1;
  localparam int PATTERN_ZERO    = 2;
  localparam int PATTERN_EXTREME = 3;
  localparam int PATTERN_RAMP    = 4;

  // DRAIN READY
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_EVERY  = 4;
  int     ready_mode;
  int     ready_param;
  bit     ready_toggle;
  longint ready_count;
  longint ready_high_since;  // edge since which drain_ready has been high in every cycle
  bit  monitor_on;
  int  acq_resets;
  int  apb_resets;
  real acq_release_time;
  real apb_release_time;

  // APB MASTER
  localparam int APB_TIMEOUT = 400;
  localparam int EXPECT_OK  = 0;
  localparam int EXPECT_ERR = 1;
  localparam int EXPECT_ANY = 2;
  longint apb_done_vector;   // last vector sampled when the last transfer completed
  real    apb_done_time;
  bit     apb_reset_seen;    // presetn was low during the last transfer

  // REGISTER MODEL
  logic [31:0] m_shadow_l;
  logic [31:0] m_shadow_rs;
  logic [31:0] m_post;
  bit          m_shadow_known;
  bit          m_post_known;
  typedef struct {
    longint lo;
    longint hi;
    int     length;
    int     recip;
    int     shift;
    bit     run;
  } commit_t;
  typedef struct {
    longint lo;
    longint hi;
    int     post;
  } arm_t;
  commit_t commits[$];   // accepted commits not yet seen loaded
  arm_t    arms[$];      // accepted ARMs not yet matched to a capture
  bit      commit_sent;  // a commit was accepted since COMMIT_BUSY last read 0
  bit      arm_sent;

  // DRAIN MONITOR
  bit           holding;        // a word was shown and not taken in the last cycle
  logic [127:0] held_data;
  logic [1:0]   held_tag;
  longint       shown_edge;     // edge at which the word now shown appeared
  longint       words_taken;
  bit           expect_quiet;   // no word may come out
  string        quiet_reason;

  // DECIMATED STREAM
  bit     dec_known;            // a marker has set the bin grid since the acquisition reset
  bit     dec_marker_open;      // the last tag 0/1 word was a marker
  longint dec_next_index;       // bin after the last delivered one
  longint dec_next_vstart;
  int     dec_length;
  int     dec_recip;
  int     dec_shift;
  longint dec_last_take;        // edge of the last tag 0/1 word taken
  bit     dec_marker_before;    // the bin now checked came right after its marker
  longint bins_seen;
  longint markers_seen;
  longint last_marker_index;    // fields of the last marker taken
  longint last_marker_vstart;
  int     last_marker_length;
  longint drops_seen;
  longint rate_markers_seen;
  longint latency_checked;
  longint latency_max;
  longint measure_from_index;   // bins from this index on are timed for bin_rate_pct
  longint measure_edges[$];

  // RING CAPTURE
  logic [127:0] ring_words[$];
  longint       ring_edges[$];
  longint       prev_capture_end;
  longint       ring_vectors_checked;
  longint       ring_vectors_correct;
  int           captures_checked;
  int           ring_phase_seen[4];

  // STATUS AND DROP_COUNT HISTORY
  logic [31:0] last_status;
  real         last_status_time;
  logic [15:0] last_drop_count;
  int          last_drop_resets;   // acquisition resets before the setup edge of that read

  // DROPS OF A STALL
  longint      stall_index;        // next bin expected when drain_ready went low
  longint      stall_vstart;
  longint      stall_bins;         // bins_seen and drops_seen at that time
  longint      stall_drops;
  longint      drop_read_vector[$]; // DROP_COUNT reads since then: last vector sampled at the setup edge, and value
  logic [15:0] drop_read_value[$];
  bit          last_marker_drop;
  longint      last_drop_first;    // first bin of the last run of dropped bins
  longint      last_drop_bins;

  // APB RESET
  bit          side_task_done;     // a forked reset pulse has ended
  logic [31:0] old_shadow_l;
  logic [31:0] old_shadow_rs;
  logic [31:0] old_post;

  // RESET KINDS
  localparam int RESET_ACQ  = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_BOTH = 2;
