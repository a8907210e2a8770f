// Pipelined multiplier that scales each channel's bin sum to a 16-bit mean, one channel per cycle.
module mean_scaler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bin_done,
  input  logic [3:0][28:0] bin_sum,
  input  logic [3:0][7:0]  bin_min,
  input  logic [3:0][7:0]  bin_max,
  input  logic [17:0]     bin_recip,
  input  logic [4:0]      bin_shift,
  input  logic [31:0]     bin_index,      // checks only
  output logic            mean_valid,
  output logic [1:0]      mean_channel,
  output logic [15:0]     mean_value,
  output logic [7:0]      mean_min,
  output logic [7:0]      mean_max,
  output logic [31:0]     mean_index      // checks only
);

  // CHANNEL SELECT
  logic       select_busy;
  logic [1:0] select_next;
  logic       select_valid;
  logic [1:0] select_channel;

  // STAGE REGISTERS
  logic        operand_valid;
  logic [1:0]  operand_channel;
  logic [28:0] operand_sum;
  logic [17:0] operand_recip;
  logic [30:0] operand_round;
  logic [4:0]  operand_shift;
  logic [7:0]  operand_min;
  logic [7:0]  operand_max;

  logic        partial_valid;
  logic [1:0]  partial_channel;
  logic [3:0][47:0] partial_rows;
  logic [4:0]  partial_shift;
  logic [7:0]  partial_min;
  logic [7:0]  partial_max;

  logic        part_valid;
  logic [1:0]  part_channel;
  logic [11:0][3:0] part_sum;
  logic [10:0] part_carry;
  logic [4:0]  part_shift;
  logic [7:0]  part_min;
  logic [7:0]  part_max;

  logic        product_valid;
  logic [1:0]  product_channel;
  logic [47:0] product_value;
  logic [4:0]  product_shift;
  logic [7:0]  product_min;
  logic [7:0]  product_max;

  // CARRY-SAVE TREE
  logic [47:0] rows [19];
  logic [47:0] level1 [13];
  logic [47:0] level2 [9];
  logic [47:0] level3 [6];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  logic [11:1] carry_in;
  logic [47:0] shifted;

  // BIN INDEX FOR THE CHECKS
  logic [31:0] operand_index;
  logic [31:0] partial_index;
  logic [31:0] part_index;
  logic [31:0] product_index;

  function automatic logic [95:0] compress(input logic [47:0] first, input logic [47:0] second,
                                           input logic [47:0] third);
    logic [47:0] sum_bits;
    logic [47:0] carry_bits;
    sum_bits = first ^ second ^ third;
    carry_bits = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum_bits, carry_bits};
  endfunction

  // One channel per cycle for four cycles after each completed bin. The bin
  // snapshot holds for at least four cycles because L is at least 4.
  assign select_valid = bin_done || select_busy;
  assign select_channel = bin_done ? 2'd0 : select_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_busy <= 1'b0;
      select_next <= '0;
    end else begin
      select_busy <= select_valid && (select_channel != 2'd3);
      select_next <= select_channel + 2'd1;
    end
  end

  // STAGE 1: OPERANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      part_valid <= 1'b0;
      product_valid <= 1'b0;
      mean_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      partial_valid <= operand_valid;
      part_valid <= partial_valid;
      product_valid <= part_valid;
      mean_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      operand_channel <= select_channel;
      operand_sum <= bin_sum[select_channel];
      operand_recip <= bin_recip;
      operand_round <= (bin_shift == 5'd0) ? 31'd0 : (31'd1 << (bin_shift - 5'd1));
      operand_shift <= bin_shift;
      operand_min <= bin_min[select_channel];
      operand_max <= bin_max[select_channel];
      operand_index <= bin_index;
    end
  end

  // STAGE 2: PRODUCT ROWS AND FOUR COMPRESSOR LEVELS
  // Eighteen product rows and the rounding row need six levels of 3:2
  // compressors. Four of them fit here and the last two go to stage 3, so
  // that neither stage holds more than four compressor sums in series.
  always_comb begin
    for (int row = 0; row < 18; row++) begin
      rows[row] = operand_recip[row] ? ({19'd0, operand_sum} << row) : 48'd0;
    end
    rows[18] = {17'd0, operand_round};

    for (int group = 0; group < 6; group++) begin
      {level1[2 * group], level1[2 * group + 1]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level1[12] = rows[18];

    for (int group = 0; group < 4; group++) begin
      {level2[2 * group], level2[2 * group + 1]} = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[8] = level1[12];

    for (int group = 0; group < 3; group++) begin
      {level3[2 * group], level3[2 * group + 1]} = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      {level4[2 * group], level4[2 * group + 1]} = compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
  end

  always_ff @(posedge clk) begin
    partial_channel <= operand_channel;
    for (int row = 0; row < 4; row++) begin
      partial_rows[row] <= level4[row];
    end
    partial_shift <= operand_shift;
    partial_min <= operand_min;
    partial_max <= operand_max;
    partial_index <= operand_index;
  end

  // STAGE 3: LAST TWO LEVELS AND THE ADD IN 4-BIT PARTS
  // The 48-bit add is split into twelve parts that add here without carries
  // between them. The next stage brings each carry in as an increment, so no
  // carry ripples through more than one part in a cycle.
  always_comb begin
    {level5[0], level5[1]} = compress(partial_rows[0], partial_rows[1], partial_rows[2]);
    level5[2] = partial_rows[3];
    {tree_sum, tree_carry} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    part_channel <= partial_channel;
    for (int part = 0; part < 11; part++) begin
      {part_carry[part], part_sum[part]} <= {1'b0, tree_sum[4 * part +: 4]} + {1'b0, tree_carry[4 * part +: 4]};
    end
    part_sum[11] <= tree_sum[47:44] + tree_carry[47:44];
    part_shift <= partial_shift;
    part_min <= partial_min;
    part_max <= partial_max;
    part_index <= partial_index;
  end

  // STAGE 4: CARRIES BETWEEN THE PARTS
  // The product with rounding is below 2^48, so the carry out of the top part
  // is always 0.
  assign carry_in[1] = part_carry[0];
  for (genvar part = 2; part < 12; part++) begin : g_carry
    assign carry_in[part] = part_carry[part - 1] || (carry_in[part - 1] && (part_sum[part - 1] == 4'hF));
  end

  always_ff @(posedge clk) begin
    product_channel <= part_channel;
    product_value[3:0] <= part_sum[0];
    for (int part = 1; part < 12; part++) begin
      product_value[4 * part +: 4] <= part_sum[part] + {3'd0, carry_in[part]};
    end
    product_shift <= part_shift;
    product_min <= part_min;
    product_max <= part_max;
    product_index <= part_index;
  end

  // STAGE 5: SHIFT AND SATURATE
  assign shifted = product_value >> product_shift;

  always_ff @(posedge clk) begin
    mean_channel <= product_channel;
    mean_value <= (shifted[47:16] != 32'd0) ? 16'hFFFF : shifted[15:0];
    mean_min <= product_min;
    mean_max <= product_max;
    mean_index <= product_index;
  end

endmodule
