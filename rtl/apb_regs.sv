// APB register file with the shadow setting and the command hand-offs to the acquisition side.
module apb_regs (
  input  logic        clk,
  input  logic        rst_n,           // synchronized APB reset
  input  logic        acq_reset_n,     // acquisition reset, synchronized to pclk

  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] pwdata,          // reserved bits are ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        acq_run,         // acquisition-side levels, not yet synchronized
  input  logic        commit_ack,
  input  logic        arm_ack,
  input  logic [1:0]  status_ring,     // Gray-coded ring state
  input  logic        status_arm_wait,
  input  logic        status_running,
  input  logic [15:0] drop_gray,
  input  logic [8:0]  trigger_index,   // held while STOPPED
  input  logic        trigger_slot,
  input  logic [8:0]  stop_index,

  output logic        commit_req,
  output logic        arm_req,
  output logic [20:0] shadow_length,
  output logic [17:0] shadow_recip,
  output logic [4:0]  shadow_shift,
  output logic        shadow_run,
  output logic [15:0] post_count
);

  localparam logic [31:0] BLOCK_ID = 32'h4143_5144;

  localparam logic [3:0] REG_ID         = 4'd0;
  localparam logic [3:0] REG_COMMAND    = 4'd1;
  localparam logic [3:0] REG_STATUS     = 4'd2;
  localparam logic [3:0] REG_TRIGGER    = 4'd3;
  localparam logic [3:0] REG_SHADOW_L   = 4'd4;
  localparam logic [3:0] REG_SHADOW_RS  = 4'd5;
  localparam logic [3:0] REG_POST_COUNT = 4'd6;
  localparam logic [3:0] REG_DROP_COUNT = 4'd7;
  localparam logic [3:0] REG_REVISION   = 4'd8;

  // SYNCHRONIZED LEVELS
  logic        acq_run_sync;
  logic        acq_running;
  logic        commit_ack_sync;
  logic        arm_ack_sync;
  logic [1:0]  ring_sync;
  logic        ring_armed;
  logic        ring_triggered;
  logic        ring_stopped;
  logic        arm_wait_sync;
  logic        running_sync;
  logic [15:0] drop_gray_sync;
  logic [15:0] drop_binary;
  logic [15:0] drop_count_read;
  logic        fields_taken;       // fields_first loaded at the last edge
  logic        fields_held;        // fields_second holds a load of the edge before
  logic [18:0] fields_first;
  logic [18:0] fields_second;
  logic        trigger_load;
  logic [18:0] trigger_fields;

  // ACCESS DECODE
  logic        transfer_open;
  logic        access_end;
  logic        listed;
  logic [3:0]  register_index;
  logic        commit_busy;
  logic        arm_busy;
  logic        length_in_range;
  logic        error;
  logic [31:0] read_value;
  logic        write_taken;
  logic [15:0] revision;

  sync_bit u_acq_run_sync    (.clk(clk), .d(acq_run),          .q(acq_run_sync));
  sync_bit u_commit_ack_sync (.clk(clk), .d(commit_ack),       .q(commit_ack_sync));
  sync_bit u_arm_ack_sync    (.clk(clk), .d(arm_ack),          .q(arm_ack_sync));
  sync_bit u_ring0_sync      (.clk(clk), .d(status_ring[0]),   .q(ring_sync[0]));
  sync_bit u_ring1_sync      (.clk(clk), .d(status_ring[1]),   .q(ring_sync[1]));
  sync_bit u_arm_wait_sync   (.clk(clk), .d(status_arm_wait),  .q(arm_wait_sync));
  sync_bit u_running_sync    (.clk(clk), .d(status_running),   .q(running_sync));

  // ACQUISITION SIDE LEVELS
  // An acquisition reset can move both bits of the ring code at once, so the
  // decode reads IDLE while the pclk copy of that reset is asserted.
  assign acq_running = acq_reset_n && acq_run_sync;
  assign ring_armed = acq_reset_n && ring_sync[0];
  assign ring_triggered = acq_reset_n && ring_sync[1] && ring_sync[0];
  assign ring_stopped = acq_reset_n && ring_sync[1] && !ring_sync[0];

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_drop_sync
    sync_bit u_sync (.clk(clk), .d(drop_gray[bit_index]), .q(drop_gray_sync[bit_index]));
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      drop_binary[bit_index] = ^(drop_gray_sync >> bit_index);
    end
  end

  // An acquisition reset clears every Gray bit at once, which the code does
  // not cover, so the count reads 0 while the pclk copy of that reset is
  // asserted. The reset outlasts the synchronizers.
  assign drop_count_read = acq_reset_n ? drop_binary : 16'd0;

  // TRIGGER CAPTURE
  // The fields are sampled at the edges at which the ring state's synchronizer
  // samples, and follow its two stages. TRIGGER takes a sample only when the
  // ring state of the same edge reads STOPPED, because the synchronized level
  // is stale after an APB reset and when pclk restarts. A capture is ARMED for
  // at least 511 cycles before it stops, so the first stage has loaded at an
  // edge that sees STOPPED unless pclk stopped in between.
  always_ff @(posedge clk) begin
    fields_taken <= ring_sync != 2'b00;
    fields_held <= fields_taken;
    if (ring_sync != 2'b00) begin
      fields_first <= {stop_index, trigger_slot, trigger_index};
    end
    fields_second <= fields_first;
  end

  assign trigger_load = ring_stopped && fields_held;

  // Cleared at the APB reset's edges, which end before the first transfer
  // takes its read data.
  always_ff @(posedge clk) begin
    if (trigger_load) begin
      trigger_fields <= fields_second;
    end else if (!rst_n) begin
      trigger_fields <= '0;
    end
  end

  // REVISION
  revision_ties u_revision (.value(revision));

  // DECODE AND ERRORS
  // The acknowledges reach pclk up to three edges after an acquisition reset,
  // so the busy bits are gated with its pclk copy.
  assign commit_busy = acq_reset_n && (commit_req || commit_ack_sync);
  assign arm_busy = acq_reset_n && (arm_req || arm_ack_sync);
  assign transfer_open = psel && !pready;
  assign access_end = psel && penable && pready;
  assign listed = (paddr[11:5] == 7'd0) || (paddr[11:2] == 10'h008);
  assign register_index = paddr[5:2];
  assign length_in_range = (pwdata[20:0] >= 21'd4) && (pwdata[20:0] <= 21'd1048576);

  always_comb begin
    error = !listed;
    if (listed && pwrite) begin
      case (register_index)
        REG_COMMAND:    error = !acq_running
                             || (pwdata[0] && commit_busy)
                             || (pwdata[1] && arm_busy);
        REG_SHADOW_L:   error = commit_busy || !length_in_range;
        REG_SHADOW_RS:  error = commit_busy;
        REG_POST_COUNT: error = arm_busy;
        default:        error = 1'b1;
      endcase
    end
  end

  always_comb begin
    case (register_index)
      REG_ID:         read_value = BLOCK_ID;
      REG_STATUS:     read_value = {24'd0, running_sync, arm_wait_sync, ring_stopped, ring_triggered,
                                    ring_armed, arm_busy, commit_busy, acq_running};
      REG_TRIGGER:    read_value = {7'd0, trigger_fields[18:10], 6'd0, trigger_fields[9:0]};
      REG_SHADOW_L:   read_value = {11'd0, shadow_length};
      REG_SHADOW_RS:  read_value = {shadow_run, 2'd0, shadow_shift, 6'd0, shadow_recip};
      REG_POST_COUNT: read_value = {16'd0, post_count};
      REG_DROP_COUNT: read_value = {16'd0, drop_count_read};
      REG_REVISION:   read_value = {16'd0, revision};
      default:        read_value = 32'd0;
    endcase
  end

  // APB RESPONSE
  // Read data and the error are registered in the setup phase. A transfer that
  // was started during reset completes once the reset is released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= transfer_open;
      pslverr <= transfer_open && error;
      if (transfer_open) begin
        prdata <= (listed && !pwrite) ? read_value : 32'd0;
      end
    end
  end

  assign write_taken = access_end && pwrite && !pslverr;

  // COMMAND REQUESTS
  // Cleared by the acquisition reset only. An APB reset alone must not drop a
  // command on its way.
  always_ff @(posedge clk or negedge acq_reset_n) begin
    if (!acq_reset_n) begin
      commit_req <= 1'b0;
    end else if (commit_ack_sync) begin
      commit_req <= 1'b0;
    end else if (write_taken && (register_index == REG_COMMAND) && pwdata[0]) begin
      commit_req <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge acq_reset_n) begin
    if (!acq_reset_n) begin
      arm_req <= 1'b0;
    end else if (arm_ack_sync) begin
      arm_req <= 1'b0;
    end else if (write_taken && (register_index == REG_COMMAND) && pwdata[1]) begin
      arm_req <= 1'b1;
    end
  end

  // SHADOW SETTING AND POST COUNT
  // Cleared at the edges of the APB reset while no command that reads them is
  // on its way. The last such edge comes before the first transfer takes its
  // read data.
  always_ff @(posedge clk) begin
    if (!rst_n && !commit_req && !commit_ack_sync) begin
      shadow_length <= 21'd4;
      shadow_recip <= 18'd131072;
      shadow_shift <= 5'd12;
      shadow_run <= 1'b0;
    end else if (write_taken && (register_index == REG_SHADOW_L)) begin
      shadow_length <= pwdata[20:0];
    end else if (write_taken && (register_index == REG_SHADOW_RS)) begin
      shadow_recip <= pwdata[17:0];
      shadow_shift <= pwdata[28:24];
      shadow_run <= pwdata[31];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !arm_req && !arm_ack_sync) begin
      post_count <= 16'd0;
    end else if (write_taken && (register_index == REG_POST_COUNT)) begin
      post_count <= pwdata[15:0];
    end
  end

endmodule
