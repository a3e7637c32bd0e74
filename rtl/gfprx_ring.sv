// Register ring node and the core-side register file.
module gfprx_ring #(
  parameter int N_TRIB = 14
) (
  input  logic                    ring_clk,
  input  logic                    rst_n,          // raw reset pin, asynchronous here
  input  logic                    ring_in_valid,
  input  logic [7:0]              ring_in_data,
  output logic                    ring_out_valid,
  output logic [7:0]              ring_out_data,
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    scan_en,
  input  logic                    aligned,
  input  logic [3:0]              lane_ready,
  input  logic                    marker_error_event,
  input  logic                    overflow_event,
  input  logic                    lane_reset_event,
  input  logic                    frame_sync,
  input  logic                    mf_locked,
  input  logic [4:0]              omfi,
  input  logic [3:0][127:0]       oh_words,
  input  logic                    frame_loss_event,
  input  logic                    mf_loss_event,
  input  logic [19:0][5:0]        cal_standby,
  input  logic [19:0][5:0]        cal_active,
  input  logic                    commit_pending,
  input  logic [N_TRIB-1:0][14:0] cm_active,
  input  logic [N_TRIB-1:0]       in_frame,
  input  logic [N_TRIB-1:0][1:0]  gfp_state,
  output logic                    cal_write,
  output logic [4:0]              cal_slot,
  output logic [4:0]              cal_trib,
  output logic                    cal_enable,
  output logic                    commit_write,
  output logic                    count_req,
  output logic [4:0]              count_chan,
  output logic [2:0]              count_index,
  input  logic                    count_ack,
  input  logic [63:0]             count_value,
  output logic                    enable_write,
  output logic [N_TRIB-1:0]       enable_data,
  input  logic [N_TRIB-1:0]       channel_enable,
  input  logic                    discard
);

  // RING DOMAIN RESET
  logic ring_rst_n;
  logic ring_rst;

  gfprx_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .rst_n_sync (ring_rst_n)
  );

  assign ring_rst = !ring_rst_n;

  // RING NODE
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  gfprx_ring_node u_node (
    .clk        (ring_clk),
    .rst        (ring_rst),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  // REGISTERS
  gfprx_regs #(
    .N_TRIB (N_TRIB)
  ) u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .ring_ready         (ring_rst_n),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .ack_rdata          (ack_rdata),
    .aligned            (aligned),
    .lane_ready         (lane_ready),
    .marker_error_event (marker_error_event),
    .overflow_event     (overflow_event),
    .lane_reset_event   (lane_reset_event),
    .frame_sync         (frame_sync),
    .mf_locked          (mf_locked),
    .omfi               (omfi),
    .oh_words           (oh_words),
    .frame_loss_event   (frame_loss_event),
    .mf_loss_event      (mf_loss_event),
    .cal_standby        (cal_standby),
    .cal_active         (cal_active),
    .commit_pending     (commit_pending),
    .cm_active          (cm_active),
    .in_frame           (in_frame),
    .gfp_state          (gfp_state),
    .cal_write          (cal_write),
    .cal_slot           (cal_slot),
    .cal_trib           (cal_trib),
    .cal_enable         (cal_enable),
    .commit_write       (commit_write),
    .count_req          (count_req),
    .count_chan         (count_chan),
    .count_index        (count_index),
    .count_ack          (count_ack),
    .count_value        (count_value),
    .enable_write       (enable_write),
    .enable_data        (enable_data),
    .channel_enable     (channel_enable),
    .discard            (discard)
  );

endmodule
