// Statistics: per-channel 64-bit counters in two register files.
module gfprx_stats #(
  parameter int N_TRIB = 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        burst_valid,
  input  logic [4:0]  burst_chan,
  input  logic [8:0]  burst_bytes,
  input  logic        burst_eop,
  input  logic        burst_error,
  input  logic        drop_valid,
  input  logic [4:0]  drop_chan,
  input  logic [2:0]  drop_count,
  input  logic        loss_valid,
  input  logic [4:0]  loss_chan,
  input  logic        cut_valid,
  input  logic [4:0]  cut_chan,
  input  logic        count_req,     // one cycle
  input  logic [4:0]  count_chan,
  input  logic [2:0]  count_index,   // k, 0 to 5
  output logic        count_ack,     // one cycle
  output logic [63:0] count_value
);

  localparam int ENTRIES = 3 * N_TRIB;

  // An accumulator is taken every 64 cycles, but the first take after reset
  // waits for the zeroing pass, so it can hold up to 63 + 3 * N_TRIB cycles
  // of events. Bytes come at most 16 a cycle at the output, plus 240 of a
  // burst whose first words were taken before the window.
  localparam int WINDOW = 63 + 3 * N_TRIB;
  localparam int EVENT_BITS = $clog2(WINDOW + 1);
  localparam int BYTE_BITS = $clog2(16 * (WINDOW + 15) + 1);
  localparam int DROP_BITS = $clog2(4 * WINDOW + 1);

  // EVENT REGISTERS
  logic       burst_valid_q;
  logic [4:0] burst_chan_q;
  logic [8:0] burst_bytes_q;
  logic       burst_eop_q;
  logic       burst_error_q;
  logic       drop_valid_q;
  logic [4:0] drop_chan_q;
  logic [2:0] drop_count_q;
  logic       loss_valid_q;
  logic [4:0] loss_chan_q;
  logic       cut_valid_q;
  logic [4:0] cut_chan_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid_q <= 1'b0;
      drop_valid_q <= 1'b0;
      loss_valid_q <= 1'b0;
      cut_valid_q <= 1'b0;
    end else begin
      burst_valid_q <= burst_valid;
      drop_valid_q <= drop_valid;
      loss_valid_q <= loss_valid;
      cut_valid_q <= cut_valid;
    end
    burst_chan_q <= burst_chan;
    burst_bytes_q <= burst_bytes;
    burst_eop_q <= burst_eop;
    burst_error_q <= burst_error;
    drop_chan_q <= drop_chan;
    drop_count_q <= drop_count;
    loss_chan_q <= loss_chan;
    cut_chan_q <= cut_chan;
  end

  // SWEEPER
  // Entry 3c + k holds counter k of channel c in RAM 0 and counter k + 3 in
  // RAM 1, so both RAMs are swept with one address.
  logic       zeroing;
  logic [5:0] sweep_entry;
  logic [4:0] sweep_chan;
  logic [1:0] sweep_k;
  logic       sweep_read;
  logic [5:0] next_entry;

  assign next_entry = sweep_entry + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      zeroing <= 1'b1;
      sweep_entry <= '0;
      sweep_chan <= '0;
      sweep_k <= '0;
      sweep_read <= 1'b0;
    end else begin
      sweep_entry <= next_entry;
      if (sweep_entry == 6'd63) begin
        zeroing <= 1'b0;
        sweep_chan <= '0;
        sweep_k <= '0;
      end else if (sweep_k == 2'd2) begin
        sweep_chan <= sweep_chan + 5'd1;
        sweep_k <= '0;
      end else begin
        sweep_k <= sweep_k + 2'd1;
      end
      sweep_read <= (!zeroing || sweep_entry == 6'd63) && next_entry < 6'(ENTRIES);
    end
  end

  // COUNTER REQUEST
  logic       req_pending;
  logic [5:0] req_entry;
  logic       req_upper;
  logic       req_match;

  assign req_match = req_pending && sweep_read && sweep_entry == req_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_pending <= 1'b0;
    end else if (count_req) begin
      req_pending <= 1'b1;
    end else if (req_match) begin
      req_pending <= 1'b0;
    end
    if (count_req) begin
      req_upper <= count_index > 3'd2;
      if (count_index > 3'd2) begin
        req_entry <= 6'(3 * count_chan) + 6'(count_index - 3'd3);
      end else begin
        req_entry <= 6'(3 * count_chan) + 6'(count_index);
      end
    end
  end

  // TAKE STAGE
  logic       take_valid;
  logic       take_zero;
  logic       take_ack;
  logic [5:0] take_entry;
  logic [4:0] take_chan;
  logic [1:0] take_k;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      take_zero <= 1'b0;
      take_ack <= 1'b0;
    end else begin
      take_valid <= sweep_read;
      take_zero <= zeroing;
      take_ack <= req_match;
    end
    take_entry <= sweep_entry;
    take_chan <= sweep_chan;
    take_k <= sweep_k;
  end

  // ACCUMULATORS
  // Each event kind updates at most one channel a cycle, so each has one
  // adder fed by a multiplexer of the accumulators. An accumulator that is
  // taken in the same cycle restarts from this cycle's event alone, which is
  // selected after the adder to keep the take decode off the carry path.
  logic [N_TRIB-1:0][EVENT_BITS-1:0] acc_packets;
  logic [N_TRIB-1:0][BYTE_BITS-1:0]  acc_bytes;
  logic [N_TRIB-1:0][EVENT_BITS-1:0] acc_errors;
  logic [N_TRIB-1:0][DROP_BITS-1:0]  acc_drops;
  logic [N_TRIB-1:0][EVENT_BITS-1:0] acc_losses;
  logic [N_TRIB-1:0][EVENT_BITS-1:0] acc_cuts;
  logic [N_TRIB-1:0][2:0]            take_hit;
  logic [N_TRIB-1:0]                 burst_hit;
  logic [N_TRIB-1:0]                 drop_hit;
  logic [N_TRIB-1:0]                 loss_hit;
  logic [N_TRIB-1:0]                 cut_hit;
  logic [EVENT_BITS-1:0]             packets_old;
  logic [BYTE_BITS-1:0]              bytes_old;
  logic [EVENT_BITS-1:0]             errors_old;
  logic [DROP_BITS-1:0]              drops_old;
  logic [EVENT_BITS-1:0]             losses_old;
  logic [EVENT_BITS-1:0]             cuts_old;
  logic [EVENT_BITS:0]               packets_sum;
  logic [BYTE_BITS:0]                bytes_sum;
  logic [EVENT_BITS:0]               errors_sum;
  logic [DROP_BITS:0]                drops_sum;
  logic [EVENT_BITS:0]               losses_sum;
  logic [EVENT_BITS:0]               cuts_sum;
  logic                              packet_event;
  logic                              error_event;

  assign packet_event = burst_valid_q && burst_eop_q;
  assign error_event = packet_event && burst_error_q;

  for (genvar c = 0; c < N_TRIB; c++) begin : g_hit
    assign burst_hit[c] = burst_valid_q && burst_chan_q == 5'(c);
    assign drop_hit[c] = drop_valid_q && drop_chan_q == 5'(c);
    assign loss_hit[c] = loss_valid_q && loss_chan_q == 5'(c);
    assign cut_hit[c] = cut_valid_q && cut_chan_q == 5'(c);

    for (genvar k = 0; k < 3; k++) begin : g_take
      assign take_hit[c][k] = take_valid && take_chan == 5'(c) && take_k == 2'(k);
    end
  end

  always_comb begin
    packets_old = '0;
    bytes_old = '0;
    errors_old = '0;
    drops_old = '0;
    losses_old = '0;
    cuts_old = '0;
    for (int c = 0; c < N_TRIB; c++) begin
      packets_old |= {EVENT_BITS{burst_hit[c]}} & acc_packets[c];
      bytes_old |= {BYTE_BITS{burst_hit[c]}} & acc_bytes[c];
      errors_old |= {EVENT_BITS{burst_hit[c]}} & acc_errors[c];
      drops_old |= {DROP_BITS{drop_hit[c]}} & acc_drops[c];
      losses_old |= {EVENT_BITS{loss_hit[c]}} & acc_losses[c];
      cuts_old |= {EVENT_BITS{cut_hit[c]}} & acc_cuts[c];
    end
  end

  assign packets_sum = packets_old + 1'b1;
  assign bytes_sum = bytes_old + (BYTE_BITS + 1)'(burst_bytes_q);
  assign errors_sum = errors_old + 1'b1;
  assign drops_sum = drops_old + (DROP_BITS + 1)'(drop_count_q);
  assign losses_sum = losses_old + 1'b1;
  assign cuts_sum = cuts_old + 1'b1;

  // Each channel's accumulators are clocked only in reset and in cycles with
  // one of its events or takes. Each accumulator keeps its own load
  // condition, because the gate also opens for the channel's other ones.
  logic [N_TRIB-1:0] acc_enable;
  logic [N_TRIB-1:0] acc_clk;

  for (genvar c = 0; c < N_TRIB; c++) begin : g_acc
    assign acc_enable[c] = rst || burst_hit[c] || drop_hit[c] || loss_hit[c] || cut_hit[c] ||
                           take_hit[c] != 3'b000;

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (acc_enable[c]),
      .scan_en (scan_en),
      .gclk    (acc_clk[c])
    );

    logic [EVENT_BITS-1:0] packets;
    logic [BYTE_BITS-1:0]  bytes;
    logic [EVENT_BITS-1:0] errors;
    logic [DROP_BITS-1:0]  drops;
    logic [EVENT_BITS-1:0] losses;
    logic [EVENT_BITS-1:0] cuts;

    always_ff @(posedge acc_clk[c]) begin
      if (rst) begin
        packets <= '0;
        bytes <= '0;
        errors <= '0;
        drops <= '0;
        losses <= '0;
        cuts <= '0;
      end else begin
        if (burst_hit[c] && packet_event) begin
          packets <= take_hit[c][0] ? EVENT_BITS'(1) : packets_sum[EVENT_BITS-1:0];
        end else if (take_hit[c][0]) begin
          packets <= '0;
        end
        if (burst_hit[c]) begin
          bytes <= take_hit[c][1] ? BYTE_BITS'(burst_bytes_q) : bytes_sum[BYTE_BITS-1:0];
        end else if (take_hit[c][1]) begin
          bytes <= '0;
        end
        if (burst_hit[c] && error_event) begin
          errors <= take_hit[c][2] ? EVENT_BITS'(1) : errors_sum[EVENT_BITS-1:0];
        end else if (take_hit[c][2]) begin
          errors <= '0;
        end
        if (drop_hit[c]) begin
          drops <= take_hit[c][0] ? DROP_BITS'(drop_count_q) : drops_sum[DROP_BITS-1:0];
        end else if (take_hit[c][0]) begin
          drops <= '0;
        end
        if (loss_hit[c]) begin
          losses <= take_hit[c][1] ? EVENT_BITS'(1) : losses_sum[EVENT_BITS-1:0];
        end else if (take_hit[c][1]) begin
          losses <= '0;
        end
        if (cut_hit[c]) begin
          cuts <= take_hit[c][2] ? EVENT_BITS'(1) : cuts_sum[EVENT_BITS-1:0];
        end else if (take_hit[c][2]) begin
          cuts <= '0;
        end
      end
    end

    assign acc_packets[c] = packets;
    assign acc_bytes[c] = bytes;
    assign acc_errors[c] = errors;
    assign acc_drops[c] = drops;
    assign acc_losses[c] = losses;
    assign acc_cuts[c] = cuts;
  end

  // An accumulator being taken restarts, so its sum may not overflow.
  logic [2:0] burst_taken;
  logic       drop_taken;
  logic       loss_taken;
  logic       cut_taken;

  always_comb begin
    burst_taken = '0;
    drop_taken = 1'b0;
    loss_taken = 1'b0;
    cut_taken = 1'b0;
    for (int c = 0; c < N_TRIB; c++) begin
      burst_taken |= {3{burst_hit[c]}} & take_hit[c];
      drop_taken |= drop_hit[c] && take_hit[c][0];
      loss_taken |= loss_hit[c] && take_hit[c][1];
      cut_taken |= cut_hit[c] && take_hit[c][2];
    end
  end

  // ASSERTION ARMING
  // Checks wait for a first reset, because the reset pipeline itself starts
  // unknown.
  logic assert_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      assert_armed <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !(packet_event && !burst_taken[0] && packets_sum[EVENT_BITS]) &&
    !(burst_valid_q && !burst_taken[1] && bytes_sum[BYTE_BITS]) &&
    !(error_event && !burst_taken[2] && errors_sum[EVENT_BITS]) &&
    !(drop_valid_q && !drop_taken && drops_sum[DROP_BITS]) &&
    !(loss_valid_q && !loss_taken && losses_sum[EVENT_BITS]) &&
    !(cut_valid_q && !cut_taken && cuts_sum[EVENT_BITS]));

  // TAKE MULTIPLEXER
  logic [BYTE_BITS-1:0] take_lower;
  logic [DROP_BITS-1:0] take_upper;

  always_comb begin
    take_lower = '0;
    take_upper = '0;
    for (int c = 0; c < N_TRIB; c++) begin
      if (take_hit[c][0]) begin
        take_lower = take_lower | BYTE_BITS'(acc_packets[c]);
        take_upper = take_upper | acc_drops[c];
      end
      if (take_hit[c][1]) begin
        take_lower = take_lower | acc_bytes[c];
        take_upper = take_upper | DROP_BITS'(acc_losses[c]);
      end
      if (take_hit[c][2]) begin
        take_lower = take_lower | BYTE_BITS'(acc_errors[c]);
        take_upper = take_upper | DROP_BITS'(acc_cuts[c]);
      end
    end
  end

  // ADD STAGE
  logic                 add_valid;
  logic                 add_zero;
  logic                 add_ack;
  logic [5:0]           add_entry;
  logic [BYTE_BITS-1:0] add_lower;
  logic [DROP_BITS-1:0] add_upper;
  logic                 add_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      add_zero <= 1'b0;
      add_ack <= 1'b0;
    end else begin
      add_valid <= take_valid || take_zero;
      add_zero <= take_zero;
      add_ack <= take_ack;
    end
    add_entry <= take_entry;
  end

  // The sums are read only after a take. A zeroing write ignores them.
  gfprx_clock_gate u_add_gate (
    .clk     (clk),
    .enable  (take_valid),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_lower <= take_lower;
    add_upper <= take_upper;
  end

  // WRITE-BACK STAGE
  logic [63:0] lower_rdata;
  logic [63:0] upper_rdata;
  logic        write_valid;
  logic [5:0]  write_entry;
  logic [63:0] lower_wdata;
  logic [63:0] upper_wdata;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      count_ack <= 1'b0;
    end else begin
      write_valid <= add_valid;
      count_ack <= add_ack;
    end
    write_entry <= add_entry;
  end

  // The write data is read only by the write that follows and by a counter
  // read, which comes with that write.
  gfprx_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (add_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (add_zero) begin
      lower_wdata <= '0;
      upper_wdata <= '0;
    end else begin
      lower_wdata <= lower_rdata + 64'(add_lower);
      upper_wdata <= upper_rdata + 64'(add_upper);
    end
  end

  assign count_value = req_upper ? upper_wdata : lower_wdata;

  // COUNTER RAMS
  gfprx_regfile_2p #(
    .DEPTH (64),
    .AW    (6)
  ) u_stat_ram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .wen   (write_valid),
    .waddr (write_entry),
    .wdata (lower_wdata),
    .ren   (sweep_read),
    .raddr (sweep_entry),
    .rdata (lower_rdata)
  );

  gfprx_regfile_2p #(
    .DEPTH (64),
    .AW    (6)
  ) u_stat_ram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .wen   (write_valid),
    .waddr (write_entry),
    .wdata (upper_wdata),
    .ren   (sweep_read),
    .raddr (sweep_entry),
    .rdata (upper_rdata)
  );

  // REQUEST CHECKS
  one_request: assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !count_req || !req_pending && !take_ack && !add_ack && !count_ack);

  valid_counter: assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !count_req || count_chan < 5'(N_TRIB) && count_index < 3'd6);

  drop_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !drop_valid || drop_count <= 3'd4);

endmodule
