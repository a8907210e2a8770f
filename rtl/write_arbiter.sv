// Grant and bank decode for the SRAM write ports, used by the ring and the bin staging.
module write_arbiter (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ring_valid,
  input  logic [8:0]          ring_index,
  input  logic [63:0]         ring_data,

  input  logic                head_valid,
  input  logic                head_marker,
  input  logic [127:0]        head_word,
  output logic                head_pop,

  input  logic                slot_free,      // a staging read was captured at dout1

  output logic [7:0]          bank_write_enable,
  output logic [7:0][7:0]     bank_write_addr,
  output logic [7:0][31:0]    bank_write_data,

  output logic                staged_valid,   // slot written one cycle ago
  output logic [7:0]          staged_slot,
  output logic                staged_marker
);

  logic [7:0] write_slot;
  logic [8:0] used_slots;
  logic [8:0] used_more;          // used_slots + 1
  logic [8:0] used_less;          // used_slots - 1
  logic       slot_taken;
  logic       slot_returned;
  logic       staging_full;
  logic       ring_group;
  logic       slot_group;
  logic       grant;

  // GRANT
  // The ring always wins its group, so the head only waits for the other one.
  assign ring_group = ring_index[1];
  assign slot_group = write_slot[0];
  assign grant = head_valid && !staging_full && !(ring_valid && (ring_group == slot_group));
  assign head_pop = grant;

  // BANK DECODE
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic ring_hit;
      logic slot_hit;
      ring_hit = ring_valid && (ring_index[1:0] == 2'(bank / 2));
      slot_hit = grant && (slot_group == 1'(bank / 4));
      bank_write_enable[bank] = ring_hit || slot_hit;
      if (ring_hit) begin
        bank_write_addr[bank] = {1'b0, ring_index[8:2]};
        bank_write_data[bank] = ring_data[32 * (bank % 2) +: 32];
      end else begin
        bank_write_addr[bank] = {1'b1, write_slot[7:1]};
        bank_write_data[bank] = head_word[32 * (bank % 4) +: 32];
      end
    end
  end

  // STAGING OCCUPANCY
  // The count is kept with registered copies of itself plus and minus one,
  // so that the grant only selects among three registers and no carry
  // follows it. The copies step from their own values.
  assign slot_taken = grant && !slot_free;
  assign slot_returned = !grant && slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      used_slots <= '0;
      used_more <= 9'd1;
      used_less <= 9'h1FF;
      staging_full <= 1'b0;
    end else begin
      if (grant) begin
        write_slot <= write_slot + 8'd1;
      end
      if (slot_taken) begin
        used_slots <= used_more;
        used_more <= used_more + 9'd1;
        used_less <= used_slots;
      end else if (slot_returned) begin
        used_slots <= used_less;
        used_more <= used_slots;
        used_less <= used_less - 9'd1;
      end
      staging_full <= ((used_slots == 9'd256) && !slot_free)
                   || ((used_slots == 9'd255) && grant && !slot_free);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    (used_more == used_slots + 9'd1) && (used_less == used_slots - 9'd1));

  // WRITTEN SLOT TO THE DRAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      staged_slot <= write_slot;
      staged_marker <= head_marker;
    end
  end

endmodule
