// Slot demultiplexer: ODUC frame, multiframe, calendar and GMP.
module gfprx_slot #(
  parameter int N_TRIB = 14
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [127:0]            in_data,
  input  logic                    in_sof,
  input  logic                    in_rehunt,
  output logic                    out_valid,
  output logic [4:0]              out_trib,
  output logic [127:0]            out_data,
  output logic [N_TRIB-1:0]       out_abort,
  input  logic                    cal_write,     // one cycle
  input  logic [4:0]              cal_slot,
  input  logic [4:0]              cal_trib,
  input  logic                    cal_enable,
  input  logic                    commit_write,  // one cycle, sets the commit bit
  output logic [19:0][5:0]        cal_standby,   // {enable, trib} per slot
  output logic [19:0][5:0]        cal_active,
  output logic                    commit_pending,
  output logic                    frame_sync,
  output logic                    mf_locked,
  output logic [4:0]              omfi,          // OMFI of the last frame
  output logic [3:0][127:0]       oh_words,      // index r is row r+1
  output logic                    frame_loss_event,
  output logic                    mf_loss_event,
  output logic [N_TRIB-1:0][14:0] cm_active
);

  localparam int SLOTS = 20;
  localparam logic [7:0] LAST_COL = 8'd238;

  function automatic logic [7:0] jc_crc(input logic [15:0] bits);
    logic [7:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h0D : 8'h00);
    end
    return crc;
  endfunction

  // First slot of the frame with OMFI m, 12m mod 20.
  function automatic logic [4:0] first_slot(input logic [4:0] m);
    case (m)
      5'd0, 5'd5, 5'd10, 5'd15: return 5'd0;
      5'd1, 5'd6, 5'd11, 5'd16: return 5'd12;
      5'd2, 5'd7, 5'd12, 5'd17: return 5'd4;
      5'd3, 5'd8, 5'd13, 5'd18: return 5'd16;
      default: return 5'd8;
    endcase
  endfunction

  // ODUC FRAME
  logic [1:0] row;
  logic [7:0] col;
  logic       frame_start;
  logic       frame_loss;
  logic       acquire;
  logic       take;
  logic [1:0] word_row;
  logic [7:0] word_col;
  logic       oh_word;
  logic       payload_word;

  assign frame_start = (row == 2'd0) & (col == 8'd0);
  assign frame_loss = frame_sync & ~in_rehunt & in_valid & (in_sof != frame_start);
  assign acquire = (~frame_sync | in_rehunt) & in_valid & in_sof;
  assign take = (frame_sync & ~in_rehunt & in_valid & ~frame_loss) | acquire;
  assign word_row = acquire ? 2'd0 : row;
  assign word_col = acquire ? 8'd0 : col;
  assign oh_word = take & (word_col == 8'd0);
  assign payload_word = take & (word_col != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_sync <= 1'b0;
      row <= '0;
      col <= '0;
    end else begin
      if (in_rehunt || frame_loss) begin
        frame_sync <= acquire;
      end else if (acquire) begin
        frame_sync <= 1'b1;
      end
      if (take) begin
        col <= (word_col == LAST_COL) ? 8'd0 : word_col + 8'd1;
        row <= (word_col == LAST_COL) ? word_row + 2'd1 : word_row;
      end
    end
  end

  // OVERHEAD CAPTURE
  logic [2:0][127:0] oh_capture;
  logic              row4_word;

  assign row4_word = oh_word & (word_row == 2'd3);

  always_ff @(posedge clk) begin
    if (oh_word && word_row != 2'd3) begin
      oh_capture[word_row] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oh_words <= '0;
    end else if (row4_word) begin
      oh_words <= {in_data, oh_capture[2], oh_capture[1], oh_capture[0]};
    end
  end

  // MULTIFRAME
  logic [7:0] omfi_byte;
  logic [4:0] omfi_last;
  logic       omfi_known;
  logic       omfi_step;
  logic [4:0] omfi_expected;
  logic       mf_loss;
  logic       mf_stepped;
  logic       lock_after;

  assign omfi_byte = in_data[7:0];
  assign omfi = omfi_last;
  assign omfi_expected = (omfi_last == 5'd19) ? 5'd0 : omfi_last + 5'd1;
  assign omfi_step = omfi_known & (omfi_byte == {3'b000, omfi_expected});
  assign mf_loss = row4_word & mf_locked & ~omfi_step;
  assign lock_after = omfi_step & (mf_locked | mf_stepped);

  // A lost frame breaks the run of frames, so the lock starts again from the
  // next row 4 word. A mismatch in lock keeps its OMFI as the first of a new
  // run.
  always_ff @(posedge clk) begin
    if (rst || in_rehunt || frame_loss) begin
      mf_locked <= 1'b0;
      mf_stepped <= 1'b0;
      omfi_known <= 1'b0;
    end else if (row4_word) begin
      omfi_known <= (omfi_byte < 8'd20);
      mf_stepped <= omfi_step;
      mf_locked <= lock_after;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      omfi_last <= '0;
    end else if (row4_word) begin
      omfi_last <= omfi_byte[4:0];
    end
  end

  // SLOT NUMBER
  logic [4:0] slot_next;
  logic [4:0] word_slot;
  logic       first_payload;
  logic       mf_start;

  assign first_payload = (word_row == 2'd0) & (word_col == 8'd1);
  assign word_slot = first_payload ? first_slot(omfi_expected) : slot_next;
  assign mf_start = payload_word & mf_locked & first_payload & (omfi_expected == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_next <= '0;
    end else if (payload_word) begin
      slot_next <= (word_slot == 5'd19) ? 5'd0 : word_slot + 5'd1;
    end
  end

  // MULTIFRAME PHASE
  // Word j of a multiframe is known only from its start to the next loss of
  // lock. After a relock in mid-multiframe the accumulators do not hold
  // (j x Cm) mod P_t, so a tributary whose Cm is below its period passes no
  // word until the next multiframe start. One whose Cm equals the period
  // has every word as data, and goes on.
  logic mf_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      mf_phase <= 1'b0;
    end else begin
      mf_phase <= mf_start | (mf_phase & mf_locked);
    end
  end

  // FRAME STAGE REGISTER
  logic         r1_valid;
  logic         r1_phase;
  logic [4:0]   r1_slot;
  logic [127:0] r1_data;
  logic         r1_mf_start;
  logic         r1_abort_all;
  logic         r1_jc;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_phase <= 1'b0;
      r1_mf_start <= 1'b0;
      r1_abort_all <= 1'b0;
      r1_jc <= 1'b0;
      frame_loss_event <= 1'b0;
      mf_loss_event <= 1'b0;
    end else begin
      r1_valid <= payload_word & mf_locked;
      r1_phase <= mf_start | mf_phase;
      r1_mf_start <= mf_start;
      r1_abort_all <= in_rehunt | frame_loss | mf_loss;
      r1_jc <= row4_word & lock_after;
      frame_loss_event <= frame_loss;
      mf_loss_event <= mf_loss;
    end
  end

  always_ff @(posedge clk) begin
    r1_slot <= word_slot;
    r1_data <= in_data;
  end

  // CALENDAR
  logic [SLOTS-1:0][5:0] standby;
  logic [SLOTS-1:0][5:0] active;
  logic                  swap;
  logic [5:0]            entry;
  logic [N_TRIB-1:0]     changed;

  assign cal_standby = standby;
  assign cal_active = active;
  assign swap = r1_mf_start & commit_pending;
  assign entry = swap ? standby[r1_slot] : active[r1_slot];

  // The standby copy is clocked only on a ring write or in reset. The
  // active copy loads straight from it, so it stays on the free clock.
  logic standby_enable;
  logic standby_clk;

  assign standby_enable = rst || cal_write;

  gfprx_clock_gate u_standby_gate (
    .clk     (clk),
    .enable  (standby_enable),
    .scan_en (scan_en),
    .gclk    (standby_clk)
  );

  always_ff @(posedge standby_clk) begin
    if (rst) begin
      standby <= '0;
    end else if (cal_slot < 5'(SLOTS)) begin
      standby[cal_slot] <= {cal_enable & (cal_trib < 5'(N_TRIB)), cal_trib};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else if (swap) begin
      active <= standby;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end else if (swap) begin
      commit_pending <= 1'b0;
    end
  end

  always_comb begin
    changed = '0;
    for (int t = 0; t < N_TRIB; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((standby[s] == {1'b1, 5'(t)}) != (active[s] == {1'b1, 5'(t)})) begin
          changed[t] = 1'b1;
        end
      end
    end
  end

  // TRIBUTARY SIZES
  // These follow the active calendar a few cycles late. Only a tributary
  // that the swap changed sees the old values, and its Cm is then 0.
  logic [N_TRIB-1:0][4:0]  slot_count;
  logic [N_TRIB-1:0][4:0]  slot_count_next;
  logic [N_TRIB-1:0][14:0] period;
  logic [N_TRIB-1:0][4:0]  lowest_slot;
  logic [N_TRIB-1:0][4:0]  lowest_slot_next;
  logic [N_TRIB-1:0]       has_slot;
  logic [N_TRIB-1:0]       has_slot_next;
  logic                    r2_mf_start;
  logic                    r3_mf_start;
  logic                    size_enable;
  logic                    size_clk;

  always_comb begin
    for (int t = 0; t < N_TRIB; t++) begin
      slot_count_next[t] = '0;
      lowest_slot_next[t] = '0;
      has_slot_next[t] = 1'b0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (active[s] == {1'b1, 5'(t)}) begin
          slot_count_next[t] = slot_count_next[t] + 5'd1;
          lowest_slot_next[t] = 5'(s);
          has_slot_next[t] = 1'b1;
        end
      end
    end
  end

  // The active calendar changes only on the edge that takes a multiframe
  // start into the calendar stage register. The counts are clocked in the
  // next cycle and the periods in the one after, since a load in any other
  // cycle would give the values already held.
  assign size_enable = rst || r2_mf_start || r3_mf_start;

  gfprx_clock_gate u_size_gate (
    .clk     (clk),
    .enable  (size_enable),
    .scan_en (scan_en),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (rst) begin
      slot_count <= '0;
      period <= '0;
      lowest_slot <= '0;
      has_slot <= '0;
    end else begin
      slot_count <= slot_count_next;
      lowest_slot <= lowest_slot_next;
      has_slot <= has_slot_next;
      for (int t = 0; t < N_TRIB; t++) begin
        period[t] <= 15'(slot_count[t]) * 15'd952;
      end
    end
  end

  // JUSTIFICATION CONTROL
  // JC1 to JC3 are byte 15 of the row 1 to 3 words, which oh_words holds
  // from the edge that took the row 4 word. JC is taken only from a frame
  // whose OMFI leaves the multiframe locked, since a frame with a bad OMFI
  // would hand its JC to another tributary.
  logic [N_TRIB-1:0][14:0] cm_pending;
  logic [7:0]              omfi_r1;
  logic [14:0]             jc_cm;
  logic                    jc_good;
  logic [N_TRIB-1:0]       jc_owner;
  logic [14:0]             jc_period;
  logic                    jc_accept;

  assign omfi_r1 = r1_data[7:0];
  assign jc_cm = {oh_words[0][6:0], oh_words[1][7:0]};
  assign jc_good = (jc_crc({oh_words[0][7:0], oh_words[1][7:0]}) == oh_words[2][7:0]);

  always_comb begin
    jc_period = '0;
    for (int t = 0; t < N_TRIB; t++) begin
      jc_owner[t] = has_slot[t] & (omfi_r1 == {3'b000, lowest_slot[t]});
      if (jc_owner[t]) begin
        jc_period = period[t];
      end
    end
  end

  assign jc_accept = r1_jc & jc_good & (jc_cm <= jc_period);

  // CALENDAR STAGE REGISTER
  logic               r2_valid;
  logic               r2_phase;
  logic [4:0]         r2_trib;
  logic [127:0]       r2_data;
  logic [N_TRIB-1:0]  r2_changed;
  logic [N_TRIB-1:0]  r2_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      r2_phase <= 1'b0;
      r2_mf_start <= 1'b0;
      r2_changed <= '0;
      r2_abort <= '0;
    end else begin
      r2_valid <= r1_valid & entry[5];
      r2_phase <= r1_phase;
      r2_mf_start <= r1_mf_start;
      r2_changed <= swap ? changed : '0;
      r2_abort <= {N_TRIB{r1_abort_all}} | (swap ? changed : '0);
    end
  end

  always_ff @(posedge clk) begin
    r2_trib <= entry[4:0];
    r2_data <= r1_data;
  end

  // GMP STATE
  // The multiframe start loads every pending Cm and clears every
  // accumulator. It lands on the edge that takes its first word into the
  // update register, so the last word of the old multiframe, written back
  // on the same edge, is overridden.
  logic [N_TRIB-1:0][14:0] accumulator;
  logic [14:0]             accumulator_next;
  logic                    r3_valid;
  logic                    r3_phase;
  logic [4:0]              r3_trib;
  logic                    cm_enable;
  logic                    cm_clk;

  // Cm is clocked in reset, at a multiframe start and in the cycle after a
  // row 4 word, when JC can be accepted. The active and pending values share
  // one gate, so that the copy between them stays on one clock branch.
  assign cm_enable = rst || r2_mf_start || r1_jc;

  gfprx_clock_gate u_cm_gate (
    .clk     (clk),
    .enable  (cm_enable),
    .scan_en (scan_en),
    .gclk    (cm_clk)
  );

  always_ff @(posedge cm_clk) begin
    if (rst) begin
      cm_active <= '0;
      cm_pending <= '0;
    end else if (r2_mf_start) begin
      for (int t = 0; t < N_TRIB; t++) begin
        cm_active[t] <= r2_changed[t] ? 15'd0 : cm_pending[t];
        cm_pending[t] <= r2_changed[t] ? 15'd0 : cm_pending[t];
      end
    end else begin
      for (int t = 0; t < N_TRIB; t++) begin
        if (jc_accept && jc_owner[t]) begin
          cm_pending[t] <= jc_cm;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
    end else if (r2_mf_start) begin
      accumulator <= '0;
    end else begin
      for (int t = 0; t < N_TRIB; t++) begin
        if (r3_valid && r3_trib == 5'(t)) begin
          accumulator[t] <= accumulator_next;
        end
      end
    end
  end

  // GMP READ
  logic [14:0] read_cm;
  logic [14:0] read_period;
  logic [14:0] read_accumulator;
  logic [14:0] load_cm;
  logic [14:0] load_accumulator;

  always_comb begin
    read_cm = '0;
    read_period = '0;
    read_accumulator = '0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (r2_trib == 5'(t)) begin
        read_cm = r2_mf_start ? (r2_changed[t] ? 15'd0 : cm_pending[t]) : cm_active[t];
        read_period = period[t];
        read_accumulator = accumulator[t];
      end
    end
  end

  always_comb begin
    load_cm = read_cm;
    if (r2_mf_start) begin
      load_accumulator = '0;
    end else if (r3_valid && r3_trib == r2_trib) begin
      load_accumulator = accumulator_next;
    end else begin
      load_accumulator = read_accumulator;
    end
  end

  // UPDATE STAGE REGISTER
  logic [127:0]      r3_data;
  logic [N_TRIB-1:0] r3_abort;
  logic [14:0]       r3_cm;
  logic [15:0]       r3_cm_minus_period;
  logic [14:0]       r3_accumulator;

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
      r3_phase <= 1'b0;
      r3_mf_start <= 1'b0;
      r3_abort <= '0;
    end else begin
      r3_valid <= r2_valid;
      r3_phase <= r2_phase;
      r3_mf_start <= r2_mf_start;
      r3_abort <= r2_abort;
    end
  end

  always_ff @(posedge clk) begin
    r3_trib <= r2_trib;
    r3_data <= r2_data;
    r3_cm <= load_cm;
    r3_cm_minus_period <= {1'b0, load_cm} - {1'b0, read_period};
    r3_accumulator <= load_accumulator;
  end

  // DATA OR STUFF
  // The sum is kept only while it is below the period, so 15 bits do.
  logic [14:0] sum;
  logic [15:0] excess;
  logic        data_word;
  logic        pass_word;

  assign sum = r3_accumulator + r3_cm;
  assign excess = {1'b0, r3_accumulator} + r3_cm_minus_period;
  assign data_word = ~excess[15] & (r3_cm != 15'd0);
  assign accumulator_next = data_word ? excess[14:0] : sum;
  assign pass_word = data_word & (r3_phase | (r3_cm_minus_period == 16'd0));

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= '0;
    end else begin
      out_valid <= r3_valid & pass_word;
      out_abort <= r3_abort;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= r3_trib;
    out_data <= r3_data;
  end

endmodule
