// Two-port register file wrapper: falling-edge input registers and read capture.
module gfprx_regfile_2p #(
  parameter int DEPTH = 128,    // 128 or 64
  parameter int AW = 7,
  parameter bit CAPTURE_GATE = 1'b1   // 0 where fewer than 16 read bits are used
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          wen,
  input  logic [AW-1:0] waddr,
  input  logic [63:0]   wdata,
  input  logic          ren,
  input  logic [AW-1:0] raddr,
  output logic [63:0]   rdata    // two cycles after ren, held until the next read
);

  // FALLING-EDGE INPUT REGISTERS
  logic          wen_q;
  logic [AW-1:0] waddr_q;
  logic [63:0]   wdata_q;
  logic          ren_q;
  logic [AW-1:0] raddr_q;

  always_ff @(negedge clk) begin
    wen_q <= wen;
    waddr_q <= waddr;
    wdata_q <= wdata;
    ren_q <= ren;
    raddr_q <= raddr;
  end

  // MACRO CLOCK GATES
  // Each port is clocked only in cycles that use it, by the falling-edge
  // enable that the macro samples on the same edge.
  logic write_clk;
  logic read_clk;

  gfprx_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wen_q),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  gfprx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ren_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // MACRO
  logic [63:0] ram_rdata;

  if (DEPTH == 128) begin : g_128
    fakeregfile_128x64 u_ram (
      .wclk      (write_clk),
      .wen_in    (wen_q),
      .waddr_in  (waddr_q),
      .wdata_in  (wdata_q),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (ren_q),
      .raddr_in  (raddr_q),
      .rdata_out (ram_rdata)
    );
  end else begin : g_64
    fakeregfile_64x64 u_ram (
      .wclk      (write_clk),
      .wen_in    (wen_q),
      .waddr_in  (waddr_q),
      .wdata_in  (wdata_q),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (ren_q),
      .raddr_in  (raddr_q),
      .rdata_out (ram_rdata)
    );
  end

  // READ CAPTURE
  logic read_done;

  always_ff @(posedge clk) begin
    read_done <= ren_q;
  end

  if (CAPTURE_GATE) begin : g_capture_gate
    logic capture_clk;

    gfprx_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (read_done),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      rdata <= ram_rdata;
    end
  end else begin : g_capture_mux
    always_ff @(posedge clk) begin
      if (read_done) begin
        rdata <= ram_rdata;
      end
    end
  end

endmodule
