// Capture ring control: arm, trigger, post-trigger count, stop and read-out.
module capture_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vector_valid,
  input  logic [63:0] vector_data,
  input  logic [1:0]  vector_trig,

  input  logic        arm_req,            // pclk level
  input  logic [15:0] post_count_shadow,  // pclk register, held while ARM_BUSY
  output logic        arm_ack,

  output logic        ring_write_valid,
  output logic [8:0]  ring_write_index,
  output logic [63:0] ring_write_data,

  output logic        ring_read_valid,
  output logic [7:0]  ring_read_pair,     // ring index divided by two
  input  logic        ring_read_accept,

  output logic [1:0]  status_ring,        // Gray code: IDLE 00, ARMED 01, TRIGGERED 11, STOPPED 10
  output logic        status_arm_wait,
  output logic [8:0]  trigger_index,
  output logic        trigger_slot,
  output logic [8:0]  stop_index
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ARMED   = 2'd1,
    STOPPED = 2'd2
  } ring_state_t;

  ring_state_t state;

  logic        arm_req_sync;
  logic        arm_seen_idle;
  logic        arm_take;
  logic        arm_pending;
  logic        arm_start;
  logic [15:0] post_count;
  logic [16:0] post_count_plus_one;

  logic [8:0]  write_ptr;
  logic [8:0]  holdoff_left;
  logic        triggered;
  logic [16:0] post_left;
  logic        write_vector;
  logic        trigger_take;
  logic        stop_odd_sum;
  logic        stop_vector;

  logic [7:0]  read_pair;
  logic [8:0]  read_count;
  logic        read_last;
  logic        read_last_issue;
  logic        read_last_macro;

  logic [1:0]  ring_code;
  logic [1:0]  ring_code_step;

  // ARM HANDSHAKE
  // A request is taken only after the line has been seen low since reset, so a
  // level left over from before the reset never starts a capture.
  sync_bit u_arm_req_sync (
    .clk (clk),
    .d   (arm_req),
    .q   (arm_req_sync)
  );

  assign arm_take = arm_req_sync && arm_seen_idle && !arm_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_seen_idle <= 1'b0;
      arm_ack <= 1'b0;
      arm_pending <= 1'b0;
    end else begin
      if (!arm_req_sync) begin
        arm_seen_idle <= 1'b1;
      end
      if (arm_take) begin
        arm_ack <= 1'b1;
      end else if (!arm_req_sync) begin
        arm_ack <= 1'b0;
      end
      if (arm_take) begin
        arm_pending <= 1'b1;
      end else if (arm_start) begin
        arm_pending <= 1'b0;
      end
    end
  end

  // P is copied when the request is taken, so a later POST_COUNT write cannot
  // change a capture that is armed or waiting.
  always_ff @(posedge clk) begin
    if (arm_take) begin
      post_count <= post_count_shadow;
    end
    post_count_plus_one <= {1'b0, post_count} + 17'd1;
  end

  // An ARM that arrives while STOPPED waits for the read-out to end.
  assign arm_start = arm_pending && (state != STOPPED);

  // WRITE AND TRIGGER
  assign write_vector = vector_valid && (state == ARMED) && !arm_start;
  assign trigger_take = write_vector && !triggered && (vector_trig != 2'b00) && (holdoff_left == 9'd0);

  // The ring stops on an odd index, so an even t + P adds one vector.
  assign stop_odd_sum = write_ptr[0] ^ post_count[0];
  assign stop_vector = trigger_take ? (stop_odd_sum && (post_count == 16'd0))
                                    : (write_vector && triggered && (post_left == 17'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ptr <= '0;
      holdoff_left <= '0;
      triggered <= 1'b0;
      post_left <= '0;
      trigger_index <= '0;
      trigger_slot <= 1'b0;
      stop_index <= '0;
      read_pair <= '0;
      read_count <= '0;
    end else if (arm_start) begin
      state <= ARMED;
      write_ptr <= '0;
      holdoff_left <= (post_count[15:9] != 7'd0) ? 9'd0 : ~post_count[8:0];
      triggered <= 1'b0;
    end else begin
      if (write_vector) begin
        write_ptr <= write_ptr + 9'd1;
        if (holdoff_left != 9'd0) begin
          holdoff_left <= holdoff_left - 9'd1;
        end
      end

      if (trigger_take) begin
        triggered <= 1'b1;
        trigger_index <= write_ptr;
        trigger_slot <= !vector_trig[0];
        stop_index <= (write_ptr + post_count[8:0]) | 9'd1;
        post_left <= stop_odd_sum ? {1'b0, post_count} : post_count_plus_one;
      end else if (write_vector && triggered) begin
        post_left <= post_left - 17'd1;
      end

      // The read-out starts one index after the stop vector, which is the oldest.
      if (stop_vector) begin
        state <= STOPPED;
        read_pair <= write_ptr[8:1] + 8'd1;
        read_count <= '0;
      end else if (ring_read_accept) begin
        read_pair <= read_pair + 8'd1;
        read_count <= read_count + 9'd1;
      end

      if (read_last_macro) begin
        state <= IDLE;
      end
    end
  end

  // READ-OUT END
  // The ring is free once the last read-out word has been captured at dout1.
  assign read_last = ring_read_accept && (read_count == 9'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last_issue <= 1'b0;
      read_last_macro <= 1'b0;
    end else begin
      read_last_issue <= read_last;
      read_last_macro <= read_last_issue;
    end
  end

  assign ring_read_valid = (state == STOPPED) && !read_count[8];
  assign ring_read_pair = read_pair;

  // WRITE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write_valid <= 1'b0;
    end else begin
      ring_write_valid <= write_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (write_vector) begin
      ring_write_index <= write_ptr;
      ring_write_data <= vector_data;
    end
  end

  // STATUS
  // The ring state crosses to pclk as a Gray code that takes one step per
  // cycle. Where the state jumps two steps (a stop in the trigger vector), the
  // code passes the state between, so a sample never shows a state that did
  // not exist.
  always_comb begin
    if (state == STOPPED) begin
      ring_code = 2'b10;
    end else if (state == ARMED) begin
      ring_code = {triggered, 1'b1};
    end else begin
      ring_code = 2'b00;
    end
  end

  assign ring_code_step = ((status_ring ^ ring_code) == 2'b11) ? {status_ring[0], !status_ring[1]} : ring_code;

  // ARM_WAIT is held until the code shows ARMED and falls one cycle later, so
  // the APB side never sees the waiting ARM vanish before the ring is ARMED.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ring <= 2'b00;
      status_arm_wait <= 1'b0;
    end else begin
      status_ring <= ring_code_step;
      status_arm_wait <= ((state == STOPPED) && arm_pending) || (status_arm_wait && !status_ring[0]);
    end
  end

endmodule
