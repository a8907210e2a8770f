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

  logic [47:0] count;
  logic [3:1]  lower_full;          // every part below part k is all ones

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
  // Four 12-bit parts. A part steps when every part below it is all ones,
  // which registered flags tell a cycle ahead, so no carry crosses a part.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      lower_full <= '0;
    end else if (acq_run) begin
      count[11:0] <= count[11:0] + 12'd1;
      for (int part = 1; part < 4; part++) begin
        if (lower_full[part]) begin
          count[12 * part +: 12] <= count[12 * part +: 12] + 12'd1;
        end
      end
      lower_full[1] <= (count[11:0] == 12'hFFE);
      lower_full[2] <= (count[11:0] == 12'hFFE) && (count[23:12] == 12'hFFF);
      lower_full[3] <= (count[11:0] == 12'hFFE) && (count[35:12] == 24'hFF_FFFF);
    end
  end

  assign vector_count = count;

endmodule
