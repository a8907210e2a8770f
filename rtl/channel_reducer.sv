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
  always_comb begin
    if (bin_first) begin
      next_min = pair_min;
      next_max = pair_max;
      next_sum = {20'd0, pair_sum};
    end else begin
      next_min = (pair_min < run_min) ? pair_min : run_min;
      next_max = (pair_max > run_max) ? pair_max : run_max;
      next_sum = run_sum + {20'd0, pair_sum};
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
