`timescale 1ns/1ps

package acq_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_COMMAND    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_TRIGGER    = 12'h00C;
  localparam logic [11:0] ADDR_SHADOW_L   = 12'h010;
  localparam logic [11:0] ADDR_SHADOW_RS  = 12'h014;
  localparam logic [11:0] ADDR_POST_COUNT = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_REVISION   = 12'h020;

  localparam logic [31:0] ID_VALUE        = 32'h4143_5144;
  localparam logic [31:0] SHADOW_L_RESET  = 32'd4;
  localparam logic [31:0] SHADOW_RS_RESET = 32'h0C02_0000;
  localparam logic [31:0] SHADOW_RS_MASK  = 32'h9F03_FFFF;
  // The REVISION value of the release under test. It is not held here: each run sets it at its start
  // from the bench setting ACQ_REVISION of the design file (set_revision), and fails without it.
  logic [31:0] REVISION_VALUE;

  localparam logic [31:0] CMD_COMMIT = 32'd1;
  localparam logic [31:0] CMD_ARM    = 32'd2;

  // STATUS bits
  localparam int ST_ACQ_RUN     = 0;
  localparam int ST_COMMIT_BUSY = 1;
  localparam int ST_ARM_BUSY    = 2;
  localparam int ST_ARMED       = 3;
  localparam int ST_TRIGGERED   = 4;
  localparam int ST_STOPPED     = 5;
  localparam int ST_ARM_WAIT    = 6;
  localparam int ST_RUNNING     = 7;

  // DRAIN TAGS
  localparam logic [1:0] TAG_BIN    = 2'd0;
  localparam logic [1:0] TAG_MARKER = 2'd1;
  localparam logic [1:0] TAG_RING   = 2'd2;

  localparam int RING_VECTORS = 512;
  localparam int RING_WORDS   = 256;
  localparam int MAX_LENGTH   = 1 << 20;

  localparam longint DROP_COUNT_MAX = 65535;  // DROP_COUNT holds here until an acquisition reset

  // Latency bounds of the interface, in acq_clk cycles
  localparam int BIN_LATENCY_MAX  = 24;
  localparam int RING_LATENCY_MAX = 16;

  // R and S of a timebase: R = round(2^S x 128 / L) with R in [2^17, 2^18)
  function automatic void timebase(input int length, output int recip, output int shift);
    recip = 131072;
    shift = 12;
    for (int s = 0; s < 32; s++) begin
      longint unsigned scaled = (64'd1 << (s + 8)) + 64'(length);
      longint unsigned value = scaled / (64'(length) * 2);
      if (value >= 64'd131072 && value < 64'd262144) begin
        recip = int'(value);
        shift = s;
        return;
      end
    end
  endfunction

  function automatic logic [15:0] scaled_mean(longint unsigned sum, int unsigned recip, int unsigned shift);
    longint unsigned product = sum * 64'(recip);
    longint unsigned value;
    if (shift == 0) value = product;
    else value = (product + (64'd1 << (shift - 1))) >> shift;
    return value > 64'd65535 ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [15:0] saturated_drops(longint drops);
    return drops >= DROP_COUNT_MAX ? 16'hFFFF : 16'(drops);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] marker_word(longint unsigned index, longint unsigned vstart, int length,
                                               int recip, int shift, bit rate, bit drop);
    logic [127:0] word = '0;
    word[31:0]    = index[31:0];
    word[79:32]   = vstart[47:0];
    word[100:80]  = length[20:0];
    word[118:101] = recip[17:0];
    word[123:119] = shift[4:0];
    word[124]     = rate;
    word[125]     = drop;
    return word;
  endfunction

  // Reads a bench setting as a 32-bit value: 0x and 1 to 8 hexadecimal digits, with underscores
  // allowed between digits. Returns 0 for anything else.
  function automatic bit parse_revision(string text, output logic [31:0] value);
    int digits = 0;
    value = '0;
    if (text.len() < 3 || text.substr(0, 1) != "0x") return 0;
    for (int i = 2; i < text.len(); i++) begin
      byte c = text[i];
      logic [3:0] nibble;
      if (c == "_" && digits > 0 && i < text.len() - 1) continue;
      if (c >= "0" && c <= "9") nibble = 4'(c - "0");
      else if (c >= "a" && c <= "f") nibble = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F") nibble = 4'(c - "A" + 10);
      else return 0;
      digits++;
      if (digits > 8) return 0;
      value = {value[27:0], nibble};
    end
    return digits > 0;
  endfunction

endpackage
