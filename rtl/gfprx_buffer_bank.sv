// One packet buffer bank: write select, falling-edge input registers and read capture.
module gfprx_buffer_bank
  import gfprx_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic          clk,
  input  logic          scan_en,
  input  buffer_write_t wr0,
  input  buffer_write_t wr1,
  input  logic          rd_en,
  input  logic [2:0]    rd_bank,
  input  logic [7:0]    rd_addr,
  output logic [127:0]  rd_data   // holds the last read of this bank
);

  // WRITE SELECT
  // wr0 and wr1 are consecutive words of one packet, so at most one of
  // them names this bank. A write takes the bank from a read.
  logic write0;
  logic write1;
  logic read;

  assign write0 = wr0.en && (wr0.bank == 3'(BANK));
  assign write1 = wr1.en && (wr1.bank == 3'(BANK));
  assign read = rd_en && (rd_bank == 3'(BANK));

  // FALLING-EDGE INPUT REGISTERS
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wd_q;
  logic         read_q;

  always_ff @(negedge clk) begin
    ce_q <= write0 || write1 || read;
    we_q <= write0 || write1;
    addr_q <= write0 ? wr0.addr : (write1 ? wr1.addr : rd_addr);
    wd_q <= write1 ? wr1.data : wr0.data;
    read_q <= read && !write0 && !write1;
  end

  // MACRO CLOCK GATE
  // The macro is clocked only in cycles that access it. The gate latches
  // ce_q, which the falling edge has already set, before the rising edge.
  logic ram_clk;

  gfprx_clock_gate u_ram_gate (
    .clk     (clk),
    .enable  (ce_q),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  // MACRO
  logic [127:0] ram_rd_out;

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wd_q),
    .rd_out  (ram_rd_out)
  );

  // READ CAPTURE
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_done <= read_q;
  end

  gfprx_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= ram_rd_out;
  end

endmodule
