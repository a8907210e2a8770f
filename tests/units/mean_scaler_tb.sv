`timescale 1ns/1ps

module mean_scaler_tb;

  localparam longint MAX_SUM = 510 * 64'd1048576;
  localparam int RANDOM_BINS = 20000;
  localparam int LATENCY = 5;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             bin_done = 1'b0;
  logic [3:0][28:0] bin_sum = '0;
  logic [3:0][7:0]  bin_min = '0;
  logic [3:0][7:0]  bin_max = '0;
  logic [17:0]      bin_recip = 18'h20000;
  logic [4:0]       bin_shift = '0;
  logic [31:0]      bin_index = '0;
  logic             mean_valid;
  logic [1:0]       mean_channel;
  logic [15:0]      mean_value;
  logic [7:0]       mean_min;
  logic [7:0]       mean_max;
  logic [31:0]      mean_index;

  mean_scaler dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bin_done     (bin_done),
    .bin_sum      (bin_sum),
    .bin_min      (bin_min),
    .bin_max      (bin_max),
    .bin_recip    (bin_recip),
    .bin_shift    (bin_shift),
    .bin_index    (bin_index),
    .mean_valid   (mean_valid),
    .mean_channel (mean_channel),
    .mean_value   (mean_value),
    .mean_min     (mean_min),
    .mean_max     (mean_max),
    .mean_index   (mean_index)
  );

  always #5 clk = ~clk;

  typedef struct {
    longint      due;
    logic [1:0]  channel;
    logic [15:0] value;
    logic [7:0]  min;
    logic [7:0]  max;
    logic [31:0] index;
    longint      sum;
    longint      recip;
    int          shift;
  } expect_t;

  expect_t expected [$];
  longint  edge_count = 0;
  int      errors = 0;
  int      checked = 0;
  int      saturated = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic logic [15:0] scaled_mean(longint sum, longint recip, int shift);
    longint product = sum * recip + rounding(shift);
    longint mean = product >> shift;
    return (mean > 65535) ? 16'hFFFF : 16'(mean);
  endfunction

  // CHECKER
  // Outputs are sampled before the edge updates them, so a bin whose bin_done
  // is seen at edge k shows channel c at edge k + 5 + c.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n && bin_done) begin
      for (int channel = 0; channel < 4; channel++) begin
        expect_t item;
        item.due = edge_count + LATENCY + channel;
        item.channel = 2'(channel);
        item.sum = longint'(bin_sum[channel]);
        item.recip = longint'(bin_recip);
        item.shift = int'(bin_shift);
        item.value = scaled_mean(item.sum, item.recip, item.shift);
        item.min = bin_min[channel];
        item.max = bin_max[channel];
        item.index = bin_index;
        expected.push_back(item);
      end
    end

    while (expected.size() > 0 && expected[0].due < edge_count) begin
      fail($sformatf("bin %0d channel %0d never left", expected[0].index, expected[0].channel));
      void'(expected.pop_front());
    end

    if (expected.size() > 0 && expected[0].due == edge_count) begin
      expect_t item;
      item = expected.pop_front();
      checked++;
      if (item.value == 16'hFFFF) saturated++;
      if (mean_valid !== 1'b1)
        fail($sformatf("bin %0d channel %0d: mean_valid is %b at its cycle", item.index, item.channel, mean_valid));
      else begin
        if (mean_channel !== item.channel)
          fail($sformatf("bin %0d: mean_channel %0d, expected %0d", item.index, mean_channel, item.channel));
        if (mean_value !== item.value)
          fail($sformatf("bin %0d channel %0d: mean %0d, expected %0d (sum %0d, R %0d, S %0d)",
                         item.index, item.channel, mean_value, item.value, item.sum, item.recip, item.shift));
        if (mean_min !== item.min || mean_max !== item.max)
          fail($sformatf("bin %0d channel %0d: min %0d max %0d, expected %0d %0d",
                         item.index, item.channel, mean_min, mean_max, item.min, item.max));
        if (mean_index !== item.index)
          fail($sformatf("channel %0d: mean_index %0d, expected %0d", item.channel, mean_index, item.index));
      end
    end else if (rst_n && mean_valid !== 1'b0) begin
      fail($sformatf("mean_valid is %b with no channel due", mean_valid));
    end
  end

  // STIMULUS
  int next_index = 0;

  function automatic longint random_sum();
    int width = $urandom_range(29, 0);
    longint value = {$urandom, $urandom} & ((64'd1 << width) - 1);
    return (value > MAX_SUM) ? MAX_SUM : value;
  endfunction

  function automatic longint bit_length(longint value);
    longint length = 0;
    while (value > 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  // Shift that brings the product into the 16-bit range, give or take a bit,
  // so that most random bins are not saturated.
  function automatic int fitting_shift(longint sum, longint recip);
    int shift = int'(bit_length(sum * recip)) - 16 + $urandom_range(2, 0) - 1;
    return (shift < 0) ? 0 : (shift > 31) ? 31 : shift;
  endfunction

  function automatic longint rounding(int shift);
    return (shift > 0) ? (64'd1 << (shift - 1)) : 64'd0;
  endfunction

  // Inverse of an odd value modulo 2^64 by Newton steps
  function automatic longint odd_inverse(longint value);
    longint inverse = value;
    for (int step = 0; step < 6; step++) inverse = inverse * (64'd2 - value * inverse);
    return inverse;
  endfunction

  // Idle cycles hold scrambled inputs, so that an operand taken in the wrong
  // cycle shows up as a mismatch.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bin_done = 1'b0;
      for (int channel = 0; channel < 4; channel++) begin
        bin_sum[channel] = 29'($urandom);
        bin_min[channel] = 8'($urandom);
        bin_max[channel] = 8'($urandom);
      end
      bin_recip = 18'($urandom);
      bin_shift = 5'($urandom);
      bin_index = $urandom;
    end
  endtask

  // One bin: bin_done for one cycle, inputs held for the four channel cycles
  task automatic send_bin(longint sums [4], longint recip, int shift, int gap);
    @(negedge clk);
    bin_done = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      bin_sum[channel] = 29'(sums[channel]);
      bin_min[channel] = 8'($urandom);
      bin_max[channel] = 8'($urandom);
    end
    bin_recip = 18'(recip);
    bin_shift = 5'(shift);
    bin_index = next_index;
    next_index++;
    @(negedge clk);
    bin_done = 1'b0;
    repeat (2) @(negedge clk);
    if (gap > 4) idle(gap - 4);
  endtask

  task automatic send_one(longint sum, longint recip, int shift);
    longint sums [4];
    for (int channel = 0; channel < 4; channel++) sums[channel] = random_sum();
    sums[$urandom_range(3, 0)] = sum;
    send_bin(sums, recip, shift, 4 + $urandom_range(1, 0));
  endtask

  function automatic longint random_recip();
    return 64'h20000 + longint'($urandom_range(32'h1FFFF, 0));
  endfunction

  // CARRY CHAIN CASES
  // Products that end just below, at and just above a multiple of 2^(4k), so
  // that the carry into every 4-bit part has to run through the parts below.
  // Below 2^29 an odd R has an inverse, which gives exact residues. Above, the
  // sum is the nearest one on either side of the multiple.
  task automatic carry_cases();
    for (int part = 1; part < 12; part++) begin
      int width = 4 * part;
      longint modulus = 64'd1 << width;
      for (int trial = 0; trial < 24; trial++) begin
        longint recip = random_recip() | 64'd1;
        longint sum;
        int shift;
        if (width < 29) begin
          longint residue = longint'($urandom_range(2, 0)) - 1;
          longint magnitude = random_sum();
          shift = $urandom_range(1, 0) ? $urandom_range(31, 0) : fitting_shift(magnitude, recip);
          sum = ((residue - rounding(shift)) * odd_inverse(recip)) & (modulus - 1);
          sum += magnitude & ~(modulus - 1);
          if (sum > MAX_SUM) sum -= modulus;
          send_one(sum, recip, shift);
        end else begin
          longint multiple = modulus * (longint'($urandom) % (MAX_SUM * recip / modulus) + 1);
          shift = int'(bit_length(multiple)) - 16 + $urandom_range(1, 0);
          sum = (multiple - rounding(shift)) / recip;
          if (sum > MAX_SUM) sum = MAX_SUM;
          send_one(sum, recip, shift);
          if (sum < MAX_SUM) send_one(sum + 1, recip, shift);
          if (sum > 0) send_one(sum - 1, recip, shift);
        end
      end
    end
  endtask

  // Largest products and the full rounding term
  task automatic edge_cases();
    longint recips [3] = '{64'h20000, 64'h3FFFF, 64'h2AAAB};
    for (int item = 0; item < 3; item++) begin
      for (int shift = 0; shift < 32; shift++) begin
        send_one(MAX_SUM, recips[item], shift);
        send_one(MAX_SUM - 1, recips[item], shift);
        send_one(0, recips[item], shift);
        send_one(1, recips[item], shift);
      end
    end

    // 2^44 and 2^47
    for (int trial = 0; trial < 64; trial++) begin
      longint recip = random_recip();
      longint sum = (64'd1 << 44) / recip + longint'($urandom_range(4, 0)) - 2;
      send_one(sum, recip, 28 + $urandom_range(3, 0));
      sum = MAX_SUM - longint'($urandom_range(1000, 0));
      recip = 64'h3FFFF - longint'($urandom_range(1000, 0));
      send_one(sum, recip, 31);
    end
  endtask

  task automatic random_bins(int count);
    for (int bin = 0; bin < count; bin++) begin
      longint sums [4];
      longint recip = random_recip();
      int shift;
      for (int channel = 0; channel < 4; channel++) sums[channel] = random_sum();
      shift = $urandom_range(1, 0) ? $urandom_range(31, 0) : fitting_shift(sums[$urandom_range(3, 0)], recip);
      send_bin(sums, recip, shift, ($urandom_range(3, 0) == 0) ? $urandom_range(12, 5) : 4);
    end
  endtask

  // MAIN
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    carry_cases();
    edge_cases();
    random_bins(RANDOM_BINS);
    idle(12);

    if (expected.size() != 0) fail($sformatf("%0d channels still expected at the end", expected.size()));
    $display("%0d bins, %0d channels checked, %0d saturated", next_index, checked, saturated);
    if (errors == 0 && checked == 4 * next_index) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("mean_scaler_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL watchdog");
    $error("mean_scaler_tb: watchdog");
    $finish;
  end

endmodule
