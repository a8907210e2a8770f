// Holding FIFO of bin and marker words in clock-gated flops, with a registered head.
module bin_fifo #(
  parameter int BIN_FIFO_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic         push_marker,
  input  logic [127:0] push_word,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_marker,
  output logic [127:0] head_word,
  output logic [3:0]   count          // words held, head included
);

  // The head is one of the BIN_FIFO_DEPTH entries, the rest wait behind it.
  localparam int BEHIND = BIN_FIFO_DEPTH - 1;

  logic [BEHIND-1:0][128:0] entry;
  logic [BEHIND-1:0]        entry_clk;
  logic [BEHIND-1:0]        entry_load;
  logic [3:0]               write_ptr;
  logic [3:0]               read_ptr;
  logic [3:0]               behind_count;
  logic                     behind_empty;
  logic                     head_load;
  logic                     head_fill;
  logic                     to_behind;
  logic                     from_behind;
  logic                     head_clk;
  logic [128:0]             behind_head;
  logic                     checks_on;

  // ROUTING
  assign behind_empty = (behind_count == 4'd0);
  assign head_load = pop || !head_valid;
  assign from_behind = head_load && !behind_empty;
  assign head_fill = head_load && (!behind_empty || push_valid);
  assign to_behind = push_valid && !(head_load && behind_empty);

  // ENTRIES BEHIND THE HEAD
  for (genvar index = 0; index < BEHIND; index++) begin : g_entry
    assign entry_load[index] = to_behind && (write_ptr == 4'(index));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [128:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= {push_marker, push_word};
    end

    assign entry[index] = stored;
  end

  // HEAD
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_fill),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_comb begin
    behind_head = '0;
    for (int index = 0; index < BEHIND; index++) begin
      if (read_ptr == 4'(index)) begin
        behind_head = entry[index];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    if (behind_empty) begin
      {head_marker, head_word} <= {push_marker, push_word};
    end else begin
      {head_marker, head_word} <= behind_head;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      behind_count <= '0;
      count <= '0;
    end else begin
      if (head_load) begin
        head_valid <= !behind_empty || push_valid;
      end
      if (to_behind) begin
        write_ptr <= (write_ptr == 4'(BEHIND - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (from_behind) begin
        read_ptr <= (read_ptr == 4'(BEHIND - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      if (to_behind && !from_behind) begin
        behind_count <= behind_count + 4'd1;
      end else if (!to_behind && from_behind) begin
        behind_count <= behind_count - 4'd1;
      end
      if (push_valid && !pop) begin
        count <= count + 4'd1;
      end else if (!push_valid && pop) begin
        count <= count - 4'd1;
      end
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

  // no push into a full FIFO
  assert property (@(posedge clk) disable iff (!checks_on)
    !(push_valid && !pop && (count == 4'(BIN_FIFO_DEPTH))));

endmodule
