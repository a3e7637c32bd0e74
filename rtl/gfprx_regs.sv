// Core-side register file, reached from the ring node by a toggle handshake.
module gfprx_regs #(
  parameter int N_TRIB = 14
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    ring_ready,   // ring domain out of reset, ring_clk domain
  input  logic                    req_toggle,   // ring_clk domain
  input  logic                    req_write,    // ring_clk domain, held
  input  logic [15:0]             req_addr,
  input  logic [31:0]             req_wdata,
  output logic                    ack_toggle,
  output logic [31:0]             ack_rdata,    // held until the next access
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

  localparam logic [31:0] ID = 32'h4750_5258;
  // CONFIG bits 11:8: 0 before release 1.5, 1 for its metal revision of
  // the 1.4.1 base layers, 2 for the base layers of release 2.0.
  localparam logic [3:0]  REVISION = 4'd2;

  // REQUEST HANDSHAKE
  // A request is pending while the synchronized toggle differs from the
  // acknowledge. Address and data are held by the ring node until the
  // acknowledge, and are copied here once the toggle has been seen.
  // The toggle is ignored from a reset of the ring domain until its release
  // has been seen, because a ring_clk that stopped during reset leaves the
  // node's toggle and held access stale until its flops are cleared. That
  // reset also returns the acknowledge to 0, the node's toggle after reset,
  // and ends an access in progress, even when it came while core_clk was
  // held.
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COUNT
  } state_t;

  state_t      state;
  logic        ring_ready_sync;
  logic        req_sync;
  logic        req_pending;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  gfprx_release_sync u_ring_ready_sync (
    .clk      (clk),
    .rst_n    (ring_ready),
    .clear    (rst),
    .released (ring_ready_sync)
  );

  gfprx_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_toggle),
    .q   (req_sync)
  );

  logic        access_start;
  logic        access_clk;

  assign req_pending = ring_ready_sync && req_sync != ack_toggle;
  assign access_start = state == IDLE && req_pending;

  gfprx_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (access_start),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= req_write;
    access_addr <= req_addr;
    access_wdata <= req_wdata;
  end

  // ADDRESS DECODE
  logic       low_page;
  logic [7:0] offset;
  logic       scratch_hit;
  logic       config_hit;
  logic       status_hit;
  logic       commit_hit;
  logic       standby_hit;
  logic       counter_hit;

  assign low_page = access_addr[15:8] == 8'h00;
  assign offset = access_addr[7:0];
  assign scratch_hit = low_page && offset == 8'h02;
  assign config_hit = low_page && offset == 8'h01;
  assign status_hit = low_page && offset == 8'h03;
  assign commit_hit = low_page && offset == 8'h20;
  assign standby_hit = low_page && offset[7:5] == 3'b010 && offset[4:0] < 5'd20;
  assign counter_hit = access_addr[15:9] == 7'h08 && access_addr[8:4] < 5'(N_TRIB) &&
                       access_addr[3:1] < 3'd6;

  // GLOBAL COUNTERS
  // The event pulses are registered first, so that each 32-bit increment
  // starts at a flop of this unit. Each counter is clocked only in reset and
  // by its own registered event.
  logic [4:0]       event_q;
  logic             discard_q;
  logic [5:0]       count_event;
  logic [5:0]       counter_enable;
  logic [5:0]       counter_clk;
  logic [5:0][31:0] counters;
  logic [31:0]      marker_errors;
  logic [31:0]      overflows;
  logic [31:0]      lane_resets;
  logic [31:0]      frame_losses;
  logic [31:0]      mf_losses;
  logic [31:0]      discards;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
      discard_q <= 1'b0;
    end else begin
      event_q <= {mf_loss_event, frame_loss_event, lane_reset_event, overflow_event, marker_error_event};
      discard_q <= discard;
    end
  end

  assign count_event = {discard_q, event_q};

  for (genvar e = 0; e < 6; e++) begin : g_counter
    assign counter_enable[e] = rst || count_event[e];

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (counter_enable[e]),
      .scan_en (scan_en),
      .gclk    (counter_clk[e])
    );

    always_ff @(posedge counter_clk[e]) begin
      if (rst) begin
        counters[e] <= '0;
      end else begin
        counters[e] <= counters[e] + 32'd1;
      end
    end
  end

  assign marker_errors = counters[0];
  assign overflows = counters[1];
  assign lane_resets = counters[2];
  assign frame_losses = counters[3];
  assign mf_losses = counters[4];
  assign discards = counters[5];

  // ALIGNMENT LOST
  // A re-hunt counted in the cycle of a clearing write leaves the bit set.
  // The lane reset event is left out: a lane goes into reset with the
  // core, which clears the bit, or with the ring domain alone, which leaves
  // it.
  logic alignment_set;
  logic alignment_clear;
  logic alignment_lost;

  assign alignment_set = event_q[0] || event_q[1];
  assign alignment_clear = state == ACCESS && ring_ready_sync && access_write && status_hit && access_wdata[21];

  always_ff @(posedge clk) begin
    if (rst) begin
      alignment_lost <= 1'b0;
    end else if (alignment_set) begin
      alignment_lost <= 1'b1;
    end else if (alignment_clear) begin
      alignment_lost <= 1'b0;
    end
  end

  // READ MULTIPLEXER
  logic [31:0] scratch;
  logic [31:0] count_high;
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {10'b0, alignment_lost, commit_pending, lane_ready, 3'b0, omfi, 5'b0, mf_locked,
                   frame_sync, aligned};

  always_comb begin
    read_value = '0;
    read_value |= {32{low_page && offset == 8'h00}} & ID;
    read_value |= {32{config_hit}} & {20'b0, REVISION, 8'(N_TRIB)};
    read_value |= {32{low_page && offset == 8'h02}} & scratch;
    read_value |= {32{status_hit}} & status;
    read_value |= {32{low_page && offset == 8'h08}} & marker_errors;
    read_value |= {32{low_page && offset == 8'h09}} & overflows;
    read_value |= {32{low_page && offset == 8'h0A}} & lane_resets;
    read_value |= {32{low_page && offset == 8'h0B}} & frame_losses;
    read_value |= {32{low_page && offset == 8'h0C}} & mf_losses;
    read_value |= {32{low_page && offset == 8'h0D}} & discards;
    read_value |= {32{low_page && offset == 8'h21}} & 32'(channel_enable);
    read_value |= {32{commit_hit}} & 32'(commit_pending);
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        read_value |= {32{low_page && offset == 8'(16 + 4 * r + i)}} & oh_words[r][127 - 32 * i -: 32];
      end
    end
    for (int s = 0; s < 20; s++) begin
      read_value |= {32{low_page && offset == 8'(64 + s)}} &
                    {23'b0, cal_standby[s][5], 3'b0, cal_standby[s][4:0]};
      read_value |= {32{low_page && offset == 8'(96 + s)}} &
                    {23'b0, cal_active[s][5], 3'b0, cal_active[s][4:0]};
    end
    for (int t = 0; t < N_TRIB; t++) begin
      read_value |= {32{low_page && offset == 8'(128 + t)}} &
                    {1'b0, cm_active[t], 10'b0, gfp_state[t], 3'b0, in_frame[t]};
    end
    read_value |= {32{counter_hit && access_addr[0]}} & count_high;
  end

  // ACCESS
  // COUNT_LO waits for the counter's next write-back in the statistics
  // unit (up to about 70 cycles, twice that just after reset) and latches
  // the high half for COUNT_HI.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack_toggle <= 1'b0;
      scratch <= '0;
      count_req <= 1'b0;
      cal_write <= 1'b0;
      commit_write <= 1'b0;
    end else if (!ring_ready_sync) begin
      state <= IDLE;
      ack_toggle <= 1'b0;
      count_req <= 1'b0;
      cal_write <= 1'b0;
      commit_write <= 1'b0;
    end else begin
      count_req <= 1'b0;
      cal_write <= 1'b0;
      commit_write <= 1'b0;
      case (state)
        IDLE: begin
          if (req_pending) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_write) begin
            state <= IDLE;
            ack_toggle <= !ack_toggle;
            cal_write <= standby_hit;
            commit_write <= commit_hit && access_wdata[0];
            if (scratch_hit) begin
              scratch <= access_wdata;
            end
          end else if (counter_hit && !access_addr[0]) begin
            state <= COUNT;
            count_req <= 1'b1;
          end else begin
            state <= IDLE;
            ack_toggle <= !ack_toggle;
          end
        end
        default: begin
          if (count_ack) begin
            state <= IDLE;
            ack_toggle <= !ack_toggle;
          end
        end
      endcase
    end
  end

  // ACCESS REGISTERS
  // The latched high half and the read data are clocked only in the cycles
  // in which they load. The high half loads in every state of the default
  // branch above. Scratch stays on the free clock, because it is a bare copy
  // of the access data.
  logic high_enable;
  logic high_clk;
  logic rdata_enable;
  logic rdata_clk;

  assign high_enable = rst || (state != IDLE && state != ACCESS && count_ack);
  assign rdata_enable = (state == ACCESS && !access_write) || (state == COUNT && count_ack);

  gfprx_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (high_enable),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (rst) begin
      count_high <= '0;
    end else begin
      count_high <= count_value[63:32];
    end
  end

  gfprx_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_enable),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == COUNT) begin
      ack_rdata <= count_value[31:0];
    end else begin
      ack_rdata <= read_value;
    end
  end

  // SLOT DEMULTIPLEXER AND STATISTICS REQUESTS
  assign cal_slot = access_addr[4:0];
  assign cal_trib = access_wdata[4:0];
  assign cal_enable = access_wdata[8];
  assign count_chan = access_addr[8:4];
  assign count_index = access_addr[3:1];

  // CHANNEL ENABLE
  // The assembler holds the register, so that it sits beside the input
  // register that it masks.
  assign enable_write = (state == ACCESS) && ring_ready_sync && access_write && low_page && offset == 8'h21;
  assign enable_data = access_wdata[N_TRIB-1:0];

endmodule
