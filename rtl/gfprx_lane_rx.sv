// Lane receiver: pin capture and dual-clock FIFO of one lane.
module gfprx_lane_rx (
  input  logic        lane_clk,
  input  logic        rst_n,         // raw reset pin, asynchronous here
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_marker,
  input  logic        core_clk,
  input  logic        core_rst,      // core synchronous reset, active high
  input  logic        scan_en,
  input  logic        pop,           // core_clk: take the head entry
  output logic [32:0] head,          // {marker, data} of the head entry
  output logic        empty,
  output logic        ready,         // lane out of reset, as seen in core_clk
  output logic        overflow       // one core_clk cycle per overflow seen
);

  localparam int DEPTH = 16;

  // POINTERS
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] read_bin;
  logic [4:0] read_gray;

  // LANE RESET
  logic lane_rst_n;
  logic lane_rst;

  gfprx_reset_sync u_lane_reset (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .rst_n_sync (lane_rst_n)
  );

  assign lane_rst = ~lane_rst_n;

  // PIN CAPTURE
  // These flops take the pins directly and have no reset, so that nothing
  // stands between the pad and the D pin. The write below qualifies them.
  logic [31:0] capture_data;
  logic        capture_valid;
  logic        capture_marker;

  always_ff @(posedge lane_clk) begin
    capture_data <= lane_data;
    capture_valid <= lane_valid;
    capture_marker <= lane_marker;
  end

  // WRITE SIDE
  // After its reset the lane starts writing once the core's read pointer is
  // at zero and the core has clocked since it saw the lane reset, or has
  // seen the release: with core_clk running that holds at the release, and
  // after a lane reset inside a hold of core_clk only once core_clk runs
  // again, whatever pointer the hold left. The synchronizers run through
  // the lane reset, so that they show the core as it is at the release.
  logic [4:0] read_gray_lane;
  logic [1:0] core_state;
  logic       hold_seen;
  logic       core_seen;
  logic       core_ready;
  logic       in_step;
  logic       started;
  logic       lane_on;
  logic       full;
  logic       write;
  logic       overflow_toggle;

  gfprx_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk (lane_clk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  gfprx_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (lane_clk),
    .rst (1'b0),
    .d   ({hold_seen, ready}),
    .q   (core_state)
  );

  assign {core_seen, core_ready} = core_state;
  assign in_step = (read_gray_lane == 5'd0) & (core_seen | core_ready);
  assign lane_on = started | in_step;
  assign full = (write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]});
  assign write = capture_valid & lane_rst_n & lane_on & ~full;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      write_bin <= '0;
      write_gray <= '0;
      started <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      started <= lane_on;
      if (write) begin
        write_bin <= write_bin + 5'd1;
        write_gray <= (write_bin + 5'd1) ^ ((write_bin + 5'd1) >> 1);
      end
      if (capture_valid && lane_on && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // FIFO ENTRIES
  logic [DEPTH-1:0][32:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [32:0] word;

    gfprx_clock_gate u_gate (
      .clk     (lane_clk),
      .enable  (write && write_bin[3:0] == 4'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {capture_marker, capture_data};
    end

    assign entry[i] = word;
  end

  // CORE SIDE STATE
  logic core_hold;

  gfprx_release_sync u_ready_sync (
    .clk      (core_clk),
    .rst_n    (lane_rst_n),
    .clear    (core_rst),
    .released (ready)
  );

  // Pointers stay at zero from the lane reset until its release has been
  // seen, so a lane whose clock stopped over stale entries is never read,
  // and a lane reset inside a hold of core_clk restarts both pointers.
  assign core_hold = core_rst | ~ready;

  // Set by a core_clk edge that finds the lane reset seen and its release
  // not yet, at which the read pointer is held at zero.
  always_ff @(posedge core_clk) begin
    hold_seen <= ~ready;
  end

  // READ SIDE
  logic [4:0] write_gray_core;

  gfprx_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign empty = core_hold | (read_gray == write_gray_core);
  assign head = entry[read_bin[3:0]];

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop && !empty) begin
      read_bin <= read_bin + 5'd1;
      read_gray <= (read_bin + 5'd1) ^ ((read_bin + 5'd1) >> 1);
    end
  end

  // OVERFLOW EVENT
  logic overflow_core;
  logic overflow_seen;

  gfprx_sync u_overflow_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (overflow_toggle),
    .q   (overflow_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
    end
  end

  assign overflow = overflow_core ^ overflow_seen;

endmodule
