// Min, max and sum of one channel over a bin.
module channel_reducer (
  input  logic        clk,
  input  logic [15:0] samples,     // two 8-bit samples of one vector
  input  logic        bin_valid,   // aligned with the pair registers
  input  logic        bin_first,
  input  logic        bin_last,
  output logic [7:0]  bin_min,
  output logic [7:0]  bin_max,
  output logic [28:0] bin_sum
);

  logic [7:0]  pair_min;
  logic [7:0]  pair_max;
  logic [8:0]  pair_sum;
  logic [7:0]  run_min;
  logic [7:0]  run_max;
  logic [28:0] run_sum;
  logic [7:0]  next_min;
  logic [7:0]  next_max;
  logic [28:0] next_sum;
  logic [10:0] low_sum;            // low ten bits of the sum and their carry
  logic [5:0]  low_lower;          // bits 4:0 and their carry
  logic [5:0]  low_upper_plain;    // bits 9:5 and their carry, without a carry in
  logic [5:0]  low_upper_carry;    // the same with a carry in
  logic [18:0] run_high_more;      // upper bits of the sum plus one

  // PAIR STAGE
  always_ff @(posedge clk) begin
    if (samples[7:0] < samples[15:8]) begin
      pair_min <= samples[7:0];
      pair_max <= samples[15:8];
    end else begin
      pair_min <= samples[15:8];
      pair_max <= samples[7:0];
    end
    pair_sum <= {1'b0, samples[7:0]} + {1'b0, samples[15:8]};
  end

  // RUNNING VALUES
  // The pair sum goes into the low ten bits, and a carry out of them selects
  // the upper bits plus one, built a cycle ahead. A pair sum is at most 510,
  // so after a carry the low bits hold less than 510 and the next vector
  // cannot carry. The upper increment is therefore always up to date.
  // The low add is a carry select of two 5-bit halves, so that no carry
  // ripples through more than five bits in this cycle.
  assign low_lower = {1'b0, run_sum[4:0]} + {1'b0, pair_sum[4:0]};
  assign low_upper_plain = {1'b0, run_sum[9:5]} + {2'b00, pair_sum[8:5]};
  assign low_upper_carry = {1'b0, run_sum[9:5]} + {2'b00, pair_sum[8:5]} + 6'd1;
  assign low_sum = low_lower[5] ? {low_upper_carry, low_lower[4:0]} : {low_upper_plain, low_lower[4:0]};

  always_ff @(posedge clk) begin
    run_high_more <= run_sum[28:10] + 19'd1;
  end

  always_comb begin
    if (bin_first) begin
      next_min = pair_min;
      next_max = pair_max;
      next_sum = {20'd0, pair_sum};
    end else begin
      next_min = (pair_min < run_min) ? pair_min : run_min;
      next_max = (pair_max > run_max) ? pair_max : run_max;
      next_sum = {low_sum[10] ? run_high_more : run_sum[28:10], low_sum[9:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      run_min <= next_min;
      run_max <= next_max;
      run_sum <= next_sum;
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (bin_valid && bin_last) begin
      bin_min <= next_min;
      bin_max <= next_max;
      bin_sum <= next_sum;
    end
  end

endmodule
