// Sample input registers and the vector count.
module acq_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] adc_data,
  input  logic [1:0]  adc_trig,
  output logic [63:0] vector_data,
  output logic [1:0]  vector_trig,
  output logic        acq_run,        // the register holds a counted vector
  output logic [47:0] vector_count
);

  logic [23:0] count_low;
  logic [23:0] count_high;
  logic        count_low_full;      // count_low is all ones

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    vector_data <= adc_data;
    vector_trig <= adc_trig;
  end

  // RUN FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_run <= 1'b0;
    end else begin
      acq_run <= 1'b1;
    end
  end

  // VECTOR COUNT
  // The carry into the upper half is registered to keep the increment short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      count_low_full <= 1'b0;
    end else if (acq_run) begin
      count_low <= count_low + 24'd1;
      count_low_full <= (count_low == 24'hFF_FFFE);
      if (count_low_full) begin
        count_high <= count_high + 24'd1;
      end
    end
  end

  assign vector_count = {count_high, count_low};

endmodule
