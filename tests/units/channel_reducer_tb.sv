`timescale 1ns/1ps

module channel_reducer_tb;

  localparam int RANDOM_BINS = 3000;
  localparam int FULL_SCALE_LENGTH = 1 << 20;

  logic        clk = 1'b0;
  logic [15:0] samples = '0;
  logic        bin_valid = 1'b0;
  logic        bin_first = 1'b0;
  logic        bin_last = 1'b0;
  logic [7:0]  bin_min;
  logic [7:0]  bin_max;
  logic [28:0] bin_sum;

  channel_reducer dut (
    .clk       (clk),
    .samples   (samples),
    .bin_valid (bin_valid),
    .bin_first (bin_first),
    .bin_last  (bin_last),
    .bin_min   (bin_min),
    .bin_max   (bin_max),
    .bin_sum   (bin_sum)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int bins_checked = 0;
  int longest_bin = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, text);
  endfunction

  // REFERENCE MODEL
  logic [7:0]  model_min;
  logic [7:0]  model_max;
  longint      model_sum;
  int          model_length;
  logic [7:0]  expect_min;
  logic [7:0]  expect_max;
  longint      expect_sum;
  int          expect_length;
  bit          expect_known = 0;
  int          expect_index = 0;

  logic [15:0] pending_samples = '0;
  logic [2:0]  pending_flags = '0;  // valid, first, last

  // One vector: its samples go out now and its flags a cycle later, with the
  // samples of the next vector.
  task automatic drive(bit valid, bit first, bit last, logic [15:0] vector_samples);
    @(negedge clk);
    {bin_valid, bin_first, bin_last} = pending_flags;
    if (bin_valid) begin
      logic [7:0] low = pending_samples[7:0];
      logic [7:0] high = pending_samples[15:8];
      logic [7:0] pair_min = (low < high) ? low : high;
      logic [7:0] pair_max = (low < high) ? high : low;
      if (bin_first) begin
        model_min = pair_min;
        model_max = pair_max;
        model_sum = 0;
        model_length = 0;
      end else begin
        if (pair_min < model_min) model_min = pair_min;
        if (pair_max > model_max) model_max = pair_max;
      end
      model_sum += longint'(low) + longint'(high);
      model_length++;
      if (bin_last) begin
        expect_min = model_min;
        expect_max = model_max;
        expect_sum = model_sum;
        expect_length = model_length;
        expect_known = 1;
        expect_index++;
      end
    end
    samples = vector_samples;
    pending_samples = vector_samples;
    pending_flags = {valid, first, last};
  endtask

  // CHECKER
  // The snapshot must change only at a bin's last vector and then hold.
  always @(posedge clk) begin
    #1;
    if (expect_known) begin
      if (bin_min !== expect_min || bin_max !== expect_max || bin_sum !== 29'(expect_sum)) begin
        fail($sformatf("bin %0d of %0d vectors: min %0d max %0d sum %0d, expected %0d %0d %0d",
                       expect_index, expect_length, bin_min, bin_max, bin_sum, expect_min, expect_max, expect_sum));
      end
    end
  end

  always @(posedge clk) begin
    if (bin_valid && bin_last) begin
      bins_checked++;
      if (expect_length > longest_bin) longest_bin = expect_length;
    end
  end

  // STIMULUS
  function automatic logic [15:0] random_pair(int kind);
    case (kind)
      0: return 16'($urandom);
      1: return {8'($urandom_range(255, 240)), 8'($urandom_range(255, 240))};
      2: return {8'($urandom_range(15, 0)), 8'($urandom_range(15, 0))};
      default: return 16'hFFFF;
    endcase
  endfunction

  // One bin of the given length. Gaps with bin_valid low carry junk flags
  // that must be ignored.
  task automatic send_bin(int length, int kind, int gap_odds);
    for (int vector = 0; vector < length; vector++) begin
      while (gap_odds > 0 && $urandom_range(gap_odds - 1, 0) == 0) begin
        drive(0, $urandom_range(1, 0), $urandom_range(1, 0), random_pair(kind));
      end
      drive(1, vector == 0, vector == length - 1, random_pair(kind));
    end
  endtask

  function automatic int random_length();
    case ($urandom_range(9, 0))
      0: return 1;
      1: return 2;
      2: return $urandom_range(3000, 500);
      default: return $urandom_range(40, 3);
    endcase
  endfunction

  // MAIN
  initial begin
    // Vectors outside a bin before the first one
    repeat (4) drive(1, 0, 0, random_pair(0));

    // The largest sum, 510 x 2^20, steps the upper bits about half a
    // million times.
    send_bin(FULL_SCALE_LENGTH, 3, 0);
    send_bin(1, 3, 0);
    send_bin(2, 3, 0);
    send_bin(5000, 1, 0);

    for (int bin = 0; bin < RANDOM_BINS; bin++) begin
      if ($urandom_range(19, 0) == 0) repeat ($urandom_range(5, 1)) drive(1, 0, 0, random_pair(0));
      send_bin(random_length(), $urandom_range(3, 0), ($urandom_range(3, 0) == 0) ? 4 : 0);
    end

    repeat (3) drive(0, 0, 0, 16'h0000);

    $display("%0d bins checked, longest %0d vectors", bins_checked, longest_bin);
    if (errors == 0 && bins_checked == RANDOM_BINS + 4) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("channel_reducer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("UNIT FAIL watchdog");
    $error("channel_reducer_tb: watchdog");
    $finish;
  end

endmodule
