// Receive mapper: one 100G ODUC slice to per-tributary client bursts.

// Default size. A bench may set it to build the block at another N_TRIB.
`ifndef GFPRX_N_TRIB
`define GFPRX_N_TRIB 8
`endif

module gfprx
  import gfprx_pkg::*;
#(
  parameter int N_TRIB = `GFPRX_N_TRIB
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         lane0_clk,
  input  logic [31:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_marker,
  input  logic         lane1_clk,
  input  logic [31:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_marker,
  input  logic         lane2_clk,
  input  logic [31:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_marker,
  input  logic         lane3_clk,
  input  logic [31:0]  lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_marker,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_channel,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_error,
  output logic [8:0]   out_bytes,
  input  logic         ring_clk,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // CORE RESET
  // rst_n is timed on core_clk at the south edge, then spread as a
  // pipelined synchronous reset.
  logic       rst_n_pin;
  logic [2:0] rst_pipe;
  logic       core_rst;

  always_ff @(posedge core_clk) begin
    rst_n_pin <= rst_n;
    rst_pipe <= {rst_pipe[1:0], ~rst_n_pin};
  end

  assign core_rst = rst_pipe[2];

  // Chains are stitched after placement.
  assign scan_out = '0;

  // LANE RECEIVERS
  logic [3:0]       lane_clk;
  logic [3:0][31:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_marker;
  logic [3:0]       lane_pop;
  logic [3:0][32:0] lane_head;
  logic [3:0]       lane_empty;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_overflow;

  assign lane_clk = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  gfprx_lane_rx u_lane0 (
    .lane_clk    (lane_clk[0]),
    .rst_n       (rst_n),
    .lane_data   (lane_data[0]),
    .lane_valid  (lane_valid[0]),
    .lane_marker (lane_marker[0]),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .pop         (lane_pop[0]),
    .head        (lane_head[0]),
    .empty       (lane_empty[0]),
    .ready       (lane_ready[0]),
    .overflow    (lane_overflow[0])
  );

  gfprx_lane_rx u_lane1 (
    .lane_clk    (lane_clk[1]),
    .rst_n       (rst_n),
    .lane_data   (lane_data[1]),
    .lane_valid  (lane_valid[1]),
    .lane_marker (lane_marker[1]),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .pop         (lane_pop[1]),
    .head        (lane_head[1]),
    .empty       (lane_empty[1]),
    .ready       (lane_ready[1]),
    .overflow    (lane_overflow[1])
  );

  gfprx_lane_rx u_lane2 (
    .lane_clk    (lane_clk[2]),
    .rst_n       (rst_n),
    .lane_data   (lane_data[2]),
    .lane_valid  (lane_valid[2]),
    .lane_marker (lane_marker[2]),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .pop         (lane_pop[2]),
    .head        (lane_head[2]),
    .empty       (lane_empty[2]),
    .ready       (lane_ready[2]),
    .overflow    (lane_overflow[2])
  );

  gfprx_lane_rx u_lane3 (
    .lane_clk    (lane_clk[3]),
    .rst_n       (rst_n),
    .lane_data   (lane_data[3]),
    .lane_valid  (lane_valid[3]),
    .lane_marker (lane_marker[3]),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .pop         (lane_pop[3]),
    .head        (lane_head[3]),
    .empty       (lane_empty[3]),
    .ready       (lane_ready[3]),
    .overflow    (lane_overflow[3])
  );

  // DESKEW
  logic         dsk_valid;
  logic [127:0] dsk_data;
  logic         dsk_sof;
  logic         dsk_rehunt;
  logic         aligned;
  logic         marker_error_event;
  logic         overflow_event;
  logic         lane_reset_event;

  gfprx_deskew u_deskew (
    .clk                (core_clk),
    .rst                (core_rst),
    .lane_empty         (lane_empty),
    .lane_head          (lane_head),
    .lane_ready         (lane_ready),
    .lane_overflow      (lane_overflow),
    .lane_pop           (lane_pop),
    .out_valid          (dsk_valid),
    .out_data           (dsk_data),
    .out_sof            (dsk_sof),
    .out_rehunt         (dsk_rehunt),
    .aligned            (aligned),
    .marker_error_event (marker_error_event),
    .overflow_event     (overflow_event),
    .lane_reset_event   (lane_reset_event)
  );

  // SLOT DEMULTIPLEXER
  logic                    slot_valid;
  logic [4:0]              slot_trib;
  logic [127:0]            slot_data;
  logic [N_TRIB-1:0]       slot_abort;
  logic                    cal_write;
  logic [4:0]              cal_slot;
  logic [4:0]              cal_trib;
  logic                    cal_enable;
  logic                    commit_write;
  logic [19:0][5:0]        cal_standby;
  logic [19:0][5:0]        cal_active;
  logic                    commit_pending;
  logic                    frame_sync;
  logic                    mf_locked;
  logic [4:0]              omfi;
  logic [3:0][127:0]       oh_words;
  logic                    frame_loss_event;
  logic                    mf_loss_event;
  logic [N_TRIB-1:0][14:0] cm_active;

  gfprx_slot #(
    .N_TRIB (N_TRIB)
  ) u_slot (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (dsk_valid),
    .in_data          (dsk_data),
    .in_sof           (dsk_sof),
    .in_rehunt        (dsk_rehunt),
    .out_valid        (slot_valid),
    .out_trib         (slot_trib),
    .out_data         (slot_data),
    .out_abort        (slot_abort),
    .cal_write        (cal_write),
    .cal_slot         (cal_slot),
    .cal_trib         (cal_trib),
    .cal_enable       (cal_enable),
    .commit_write     (commit_write),
    .cal_standby      (cal_standby),
    .cal_active       (cal_active),
    .commit_pending   (commit_pending),
    .frame_sync       (frame_sync),
    .mf_locked        (mf_locked),
    .omfi             (omfi),
    .oh_words         (oh_words),
    .frame_loss_event (frame_loss_event),
    .mf_loss_event    (mf_loss_event),
    .cm_active        (cm_active)
  );

  // ODUFLEX FRAMER
  logic              frm_valid;
  logic [4:0]        frm_trib;
  logic [127:0]      frm_data;
  logic [N_TRIB-1:0] frm_abort;
  logic [N_TRIB-1:0] in_frame;

  gfprx_framer #(
    .N_TRIB (N_TRIB)
  ) u_framer (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (slot_valid),
    .in_trib   (slot_trib),
    .in_data   (slot_data),
    .in_abort  (slot_abort),
    .out_valid (frm_valid),
    .out_trib  (frm_trib),
    .out_data  (frm_data),
    .out_abort (frm_abort),
    .in_frame  (in_frame)
  );

  // GFP-F DELINEATOR
  logic                   gfp_valid;
  logic [4:0]             gfp_trib;
  logic [127:0]           gfp_data;
  logic [4:0]             gfp_len_a;
  logic                   gfp_eop_a;
  logic                   gfp_sop_b;
  logic [4:0]             gfp_len_b;
  logic                   gfp_eop_b;
  logic [N_TRIB-1:0]      gfp_abort;
  logic [N_TRIB-1:0][1:0] gfp_state;
  logic                   drop_valid;
  logic [4:0]             drop_chan;
  logic [2:0]             drop_count;
  logic                   loss_valid;
  logic [4:0]             loss_chan;

  gfprx_gfp #(
    .N_TRIB (N_TRIB)
  ) u_gfp (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (frm_valid),
    .in_trib    (frm_trib),
    .in_data    (frm_data),
    .in_abort   (frm_abort),
    .out_valid  (gfp_valid),
    .out_trib   (gfp_trib),
    .out_data   (gfp_data),
    .out_len_a  (gfp_len_a),
    .out_eop_a  (gfp_eop_a),
    .out_sop_b  (gfp_sop_b),
    .out_len_b  (gfp_len_b),
    .out_eop_b  (gfp_eop_b),
    .out_abort  (gfp_abort),
    .state      (gfp_state),
    .drop_valid (drop_valid),
    .drop_chan  (drop_chan),
    .drop_count (drop_count),
    .loss_valid (loss_valid),
    .loss_chan  (loss_chan)
  );

  // PACKET ASSEMBLER
  buffer_write_t     wr0;
  buffer_write_t     wr1;
  logic              join0_valid;
  page_join_t        join0;
  logic              join1_valid;
  page_join_t        join1;
  logic              free_valid;
  logic [6:0]        free_page;
  logic              cut_valid;
  logic [4:0]        cut_chan;
  logic              enable_write;
  logic [N_TRIB-1:0] enable_data;
  logic [N_TRIB-1:0] channel_enable;
  logic              discard;

  gfprx_assembler #(
    .N_TRIB (N_TRIB)
  ) u_assembler (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (gfp_valid),
    .in_trib        (gfp_trib),
    .in_data        (gfp_data),
    .in_len_a       (gfp_len_a),
    .in_eop_a       (gfp_eop_a),
    .in_sop_b       (gfp_sop_b),
    .in_len_b       (gfp_len_b),
    .in_eop_b       (gfp_eop_b),
    .in_abort       (gfp_abort),
    .wr0            (wr0),
    .wr1            (wr1),
    .join0_valid    (join0_valid),
    .join0          (join0),
    .join1_valid    (join1_valid),
    .join1          (join1),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .cut_valid      (cut_valid),
    .cut_chan       (cut_chan),
    .enable_write   (enable_write),
    .enable_data    (enable_data),
    .channel_enable (channel_enable),
    .discard        (discard)
  );

  // PACKET BUFFER
  logic             rd_en;
  logic [2:0]       rd_bank;
  logic [7:0]       rd_addr;
  logic [7:0][127:0] rd_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    gfprx_buffer_bank #(
      .BANK (bank)
    ) u_bank (
      .clk     (core_clk),
      .scan_en (scan_en),
      .wr0     (wr0),
      .wr1     (wr1),
      .rd_en   (rd_en),
      .rd_bank (rd_bank),
      .rd_addr (rd_addr),
      .rd_data (rd_data[bank])
    );
  end

  // PAGE LINKS AND BURST DESCRIPTORS
  logic        link_wen;
  logic [6:0]  link_waddr;
  logic [63:0] link_wdata;
  logic        link_ren;
  logic [6:0]  link_raddr;
  logic [63:0] link_rdata;
  logic        desc_wen;
  logic [6:0]  desc_waddr;
  logic [63:0] desc_wdata;
  logic        desc_ren;
  logic [6:0]  desc_raddr;
  logic [63:0] desc_rdata;

  gfprx_regfile_2p #(
    .DEPTH        (128),
    .AW           (7),
    .CAPTURE_GATE (1'b0)
  ) u_page_link (
    .clk   (core_clk),
    .scan_en (scan_en),
    .wen   (link_wen),
    .waddr (link_waddr),
    .wdata (link_wdata),
    .ren   (link_ren),
    .raddr (link_raddr),
    .rdata (link_rdata)
  );

  gfprx_regfile_2p #(
    .DEPTH (128),
    .AW    (7)
  ) u_burst_desc (
    .clk   (core_clk),
    .scan_en (scan_en),
    .wen   (desc_wen),
    .waddr (desc_waddr),
    .wdata (desc_wdata),
    .ren   (desc_ren),
    .raddr (desc_raddr),
    .rdata (desc_rdata)
  );

  // BURST SCHEDULER
  logic       burst_valid;
  logic [4:0] burst_chan;
  logic [8:0] burst_bytes;
  logic       burst_eop;
  logic       burst_error;

  gfprx_scheduler #(
    .N_TRIB (N_TRIB)
  ) u_scheduler (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .rst         (core_rst),
    .join0_valid (join0_valid),
    .join0       (join0),
    .join1_valid (join1_valid),
    .join1       (join1),
    .free_valid  (free_valid),
    .free_page   (free_page),
    .wr0         (wr0),
    .wr1         (wr1),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .link_wen    (link_wen),
    .link_waddr  (link_waddr),
    .link_wdata  (link_wdata),
    .link_ren    (link_ren),
    .link_raddr  (link_raddr),
    .link_rdata  (link_rdata),
    .desc_wen    (desc_wen),
    .desc_waddr  (desc_waddr),
    .desc_wdata  (desc_wdata),
    .desc_ren    (desc_ren),
    .desc_raddr  (desc_raddr),
    .desc_rdata  (desc_rdata),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_channel (out_channel),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_error   (out_error),
    .out_bytes   (out_bytes),
    .burst_valid (burst_valid),
    .burst_chan  (burst_chan),
    .burst_bytes (burst_bytes),
    .burst_eop   (burst_eop),
    .burst_error (burst_error)
  );

  // STATISTICS
  logic        count_req;
  logic [4:0]  count_chan;
  logic [2:0]  count_index;
  logic        count_ack;
  logic [63:0] count_value;

  gfprx_stats #(
    .N_TRIB (N_TRIB)
  ) u_stats (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .rst         (core_rst),
    .burst_valid (burst_valid),
    .burst_chan  (burst_chan),
    .burst_bytes (burst_bytes),
    .burst_eop   (burst_eop),
    .burst_error (burst_error),
    .drop_valid  (drop_valid),
    .drop_chan   (drop_chan),
    .drop_count  (drop_count),
    .loss_valid  (loss_valid),
    .loss_chan   (loss_chan),
    .cut_valid   (cut_valid),
    .cut_chan    (cut_chan),
    .count_req   (count_req),
    .count_chan  (count_chan),
    .count_index (count_index),
    .count_ack   (count_ack),
    .count_value (count_value)
  );

  // RING NODE AND REGISTERS
  gfprx_ring #(
    .N_TRIB (N_TRIB)
  ) u_ring (
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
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
