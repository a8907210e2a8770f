// Request and capture registers placed beside one SRAM bank.
module bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_on,      // override tie, low unless a metal change moves it
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,   // from the drain issue register
  input  logic [7:0]  read_addr_n,   // from the drain issue register
  output logic [31:0] read_data
);

  logic        write_q;
  logic        write_closing;
  logic [7:0]  addr0_n_q;
  logic [31:0] din0_q;
  logic        read_q;
  logic [31:0] dout1;
  logic        checks_on;
  logic        clock_enable0;
  logic        clock_enable1;

  // PORT 0 REQUEST
  // The enables are stored active high so that an all-zero start state
  // neither writes nor reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      addr0_n_q <= ~write_addr;
      din0_q <= write_data;
    end
  end

  // SRAM CLOCK ENABLES
  // The macro registers its select at the rising edge and keeps the word line
  // on through the low phase, so a port's clock also passes the edge after
  // each select, which registers the deselect. Reset and the override tie
  // force both clocks on, so the macro leaves reset deselected.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_closing <= 1'b0;
    end else begin
      write_closing <= write_q;
    end
  end

  assign clock_enable0 = write_q || write_closing || !rst_n || clock_on;
  assign clock_enable1 = read_enable || read_q || !rst_n || clock_on;

  // PORT 1 CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data <= dout1;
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

  // no read and write of one word
  assert property (@(posedge clk) disable iff (!checks_on)
    !write_q || !read_enable || (addr0_n_q != read_addr_n));

  // MACRO
  sram_256x32 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .clock_enable0 (clock_enable0),
    .clock_enable1 (clock_enable1),
    .csb0          (!write_q),
    .web0          (!write_q),
    .wmask0_n      ({4{!write_q}}),
    .addr0_n       (addr0_n_q),
    .din0          (din0_q),
    .csb1          (!read_enable),
    .addr1_n       (read_addr_n),
    .dout1         (dout1)
  );

endmodule
