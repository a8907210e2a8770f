// Read scheduler, read pipeline and output buffer of the 128-bit drain port.
module drain (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                staged_valid,
  input  logic [7:0]          staged_slot,
  input  logic                staged_marker,
  output logic                slot_free,

  input  logic                ring_read_valid,
  input  logic [7:0]          ring_read_pair,   // ring index divided by two
  output logic                ring_read_accept,

  output logic [1:0]          group_read,
  output logic [1:0][7:0]     group_read_addr_n,
  input  logic [7:0][31:0]    bank_read_data,

  output logic [127:0]        drain_data,
  output logic [1:0]          drain_tag,
  output logic                drain_valid,
  input  logic                drain_ready
);

  localparam int CREDITS = 6;
  localparam int QUEUE_DEPTH = CREDITS - 1;

  localparam logic [1:0] TAG_RING = 2'd2;

  // STAGING BOOKKEEPING
  logic [255:0] slot_marker;
  logic [8:0]   readable_slots;
  logic         staging_ready;
  logic [7:0]   read_slot;

  // SCHEDULER
  logic [2:0]   credits;
  logic         has_credit;
  logic         accept;
  logic         accept_staging;
  logic         accept_group;
  logic [7:0]   accept_addr;
  logic [1:0]   accept_tag;

  // READ PIPELINE
  logic         issue_valid;
  logic         issue_group;
  logic [1:0]   issue_tag;
  logic         issue_staging;
  logic         issue_ready_seen;
  logic         macro_valid;
  logic         macro_group;
  logic [1:0]   macro_tag;
  logic         macro_staging;
  logic         macro_ready_seen;
  logic         capture_valid;
  logic         capture_group;
  logic [1:0]   capture_tag;
  logic         capture_ready_seen;
  logic         select_valid;
  logic [1:0]   select_tag;
  logic [127:0] select_word;
  logic         select_ready_seen;

  // OUTPUT BUFFER
  logic [QUEUE_DEPTH-1:0][129:0] queue_entry;
  logic [2:0]   queue_write_ptr;
  logic [2:0]   queue_read_ptr;
  logic [2:0]   queue_count;
  logic         queue_empty;
  logic         queue_push;
  logic         queue_pop;
  logic         head_free;
  logic         taken;
  logic [129:0] head_next;
  logic [129:0] queue_head;

  // CHECKS
  logic         checks_on;

  // SLOT TAGS AND READABLE COUNT
  always_ff @(posedge clk) begin
    if (staged_valid) begin
      slot_marker[staged_slot] <= staged_marker;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable_slots <= '0;
      staging_ready <= 1'b0;
      read_slot <= '0;
    end else begin
      if (staged_valid && !accept_staging) begin
        readable_slots <= readable_slots + 9'd1;
      end else if (!staged_valid && accept_staging) begin
        readable_slots <= readable_slots - 9'd1;
      end
      staging_ready <= staged_valid
                    || (readable_slots > 9'd1)
                    || ((readable_slots == 9'd1) && !accept_staging);
      if (accept_staging) begin
        read_slot <= read_slot + 8'd1;
      end
    end
  end

  // ACCEPT
  // Staging slots go first, ring read-out fills the remaining cycles.
  assign has_credit = (credits != 3'd0);
  assign accept_staging = has_credit && staging_ready;
  assign ring_read_accept = has_credit && !staging_ready && ring_read_valid;
  assign accept = accept_staging || ring_read_accept;

  always_comb begin
    if (staging_ready) begin
      accept_group = read_slot[0];
      accept_addr = {1'b1, read_slot[7:1]};
      accept_tag = {1'b0, slot_marker[read_slot]};
    end else begin
      accept_group = ring_read_pair[0];
      accept_addr = {1'b0, ring_read_pair[7:1]};
      accept_tag = TAG_RING;
    end
  end

  // CREDITS
  // A word taken in one cycle returns its credit for an accept in the next.
  assign taken = drain_valid && drain_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
    end else if (taken && !accept) begin
      credits <= credits + 3'd1;
    end else if (!taken && accept) begin
      credits <= credits - 3'd1;
    end
  end

  // STAGE 1: READ ISSUE
  // These registers drive addr1 and csb1 of the four banks of each row directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_read <= 2'b00;
    end else begin
      group_read[0] <= accept && !accept_group;
      group_read[1] <= accept && accept_group;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !accept_group) begin
      group_read_addr_n[0] <= ~accept_addr;
    end
    if (accept && accept_group) begin
      group_read_addr_n[1] <= ~accept_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      issue_valid <= accept;
      macro_valid <= issue_valid;
      capture_valid <= macro_valid;
      select_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_group <= accept_group;
    issue_tag <= accept_tag;
    issue_staging <= accept_staging;
    issue_ready_seen <= drain_ready;
  end

  // STAGE 2: MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    macro_group <= issue_group;
    macro_tag <= issue_tag;
    macro_staging <= issue_staging;
    macro_ready_seen <= issue_ready_seen && drain_ready;
  end

  // The slot is captured at dout1 at the next edge, so it can be granted again from then on.
  assign slot_free = macro_valid && macro_staging;

  // STAGE 3: DOUT1 CAPTURE IN THE BANK PORTS
  always_ff @(posedge clk) begin
    capture_group <= macro_group;
    capture_tag <= macro_tag;
    capture_ready_seen <= macro_ready_seen && drain_ready;
  end

  // STAGE 4: ROW SELECT
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      select_tag <= capture_tag;
      if (capture_group) begin
        select_word <= {bank_read_data[7], bank_read_data[6], bank_read_data[5], bank_read_data[4]};
      end else begin
        select_word <= {bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};
      end
    end
    select_ready_seen <= capture_ready_seen && drain_ready;
  end

  // STAGE 5: OUTPUT BUFFER
  // drain_ready only gates the head load enable and the queue pointers, so the
  // head data input never waits for it.
  assign queue_empty = (queue_count == 3'd0);
  assign head_free = !drain_valid || drain_ready;
  assign queue_pop = head_free && !queue_empty;
  assign queue_push = select_valid && !(head_free && queue_empty);
  assign head_next = queue_empty ? {select_tag, select_word} : queue_head;

  always_comb begin
    queue_head = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_read_ptr == 3'(index)) begin
        queue_head = queue_entry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      queue_entry[queue_write_ptr] <= {select_tag, select_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= (queue_write_ptr == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write_ptr + 3'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= (queue_read_ptr == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read_ptr + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (!queue_push && queue_pop) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (head_free) begin
      drain_valid <= !queue_empty || select_valid;
    end
  end

  // The tag is a control output, so it is known from reset on and loads only
  // with a word: the pipeline's tags are not reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_tag <= 2'd0;
    end else if (head_free && (!queue_empty || select_valid)) begin
      drain_tag <= head_next[129:128];
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      drain_data <= head_next[127:0];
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

  // A read accepted in cycle a with drain_ready high in cycles a to a+4 must be
  // shown in cycle a+5, so it must go straight to the head.
  assert property (@(posedge clk) disable iff (!checks_on)
    !(select_valid && select_ready_seen && drain_ready) || queue_empty);

  // queue never overflows
  assert property (@(posedge clk) disable iff (!checks_on)
    !(queue_push && !queue_pop && (queue_count == 3'(QUEUE_DEPTH))));

endmodule
