// Deskew: marker alignment of the four lanes into 128-bit words.
module gfprx_deskew (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       lane_empty,
  input  logic [3:0][32:0] lane_head,    // index N is lane N
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_overflow,
  output logic [3:0]       lane_pop,
  output logic             out_valid,
  output logic [127:0]     out_data,     // lane 0 in bits 127:96
  output logic             out_sof,
  output logic             out_rehunt,   // one cycle, alignment lost
  output logic             aligned,
  output logic             marker_error_event,
  output logic             overflow_event,
  output logic             lane_reset_event
);

  // HEAD STATUS
  logic [3:0] marker;
  logic [3:0] present;
  logic       all_present;
  logic       all_marker;
  logic       some_marker;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign marker[lane] = lane_head[lane][32];
    assign present[lane] = lane_ready[lane] & ~lane_empty[lane];
  end

  assign all_present = &present;
  assign all_marker = &marker;
  assign some_marker = |marker;

  // LOSS OF ALIGNMENT
  // One cause is counted per re-hunt, a lane reset ahead of an overflow
  // ahead of a marker mismatch.
  logic lost_reset;
  logic lost_overflow;
  logic lost_marker;
  logic lost;

  assign lost_reset = aligned & ~&lane_ready;
  assign lost_overflow = aligned & |lane_overflow;
  assign lost_marker = aligned & all_present & some_marker & ~all_marker;
  assign lost = lost_reset | lost_overflow | lost_marker;

  // POP
  // HUNT drains each lane up to its marker. ALIGNED reads all four lanes
  // together, and a mismatched set stays in place for the next hunt. A lane
  // that overflows while it holds a marker in HUNT drops that marker, because
  // its partner markers on the other lanes are then a frame away.
  logic read_all;

  assign read_all = aligned & all_present & ~lost;

  always_comb begin
    if (aligned) begin
      lane_pop = {4{read_all}};
    end else begin
      lane_pop = present & (~marker | lane_overflow);
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
    end else if (lost) begin
      aligned <= 1'b0;
    end else if (!aligned && all_present && all_marker) begin
      aligned <= 1'b1;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_rehunt <= 1'b0;
      marker_error_event <= 1'b0;
      overflow_event <= 1'b0;
      lane_reset_event <= 1'b0;
    end else begin
      out_valid <= read_all;
      out_sof <= read_all & all_marker;
      out_rehunt <= lost;
      lane_reset_event <= lost_reset;
      overflow_event <= lost_overflow & ~lost_reset;
      marker_error_event <= lost_marker & ~lost_reset & ~lost_overflow;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {lane_head[0][31:0], lane_head[1][31:0], lane_head[2][31:0], lane_head[3][31:0]};
  end

endmodule
