// ODUflex framer: FAS hunt, realignment and overhead removal per tributary.
module gfprx_framer #(
  parameter int N_TRIB = 14
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [4:0]        in_trib,
  input  logic [127:0]      in_data,
  input  logic [N_TRIB-1:0] in_abort,
  output logic              out_valid,
  output logic [4:0]        out_trib,
  output logic [127:0]      out_data,
  output logic [N_TRIB-1:0] out_abort,
  output logic [N_TRIB-1:0] in_frame
);

  localparam logic [7:0] LAST_COL = 8'd238;

  // Context of one tributary. The previous word is kept whole because the
  // realigned output takes up to 15 of its bytes. offset is the byte index
  // in the current word of the last FAS byte, and row and col give the
  // frame position of the realigned word completed by the last word.
  typedef struct packed {
    logic [127:0] prev;
    logic         seen;       // prev holds a word since reset or abort
    logic         locked;     // in frame
    logic         candidate;  // a FAS awaits its check
    logic [3:0]   offset;
    logic [1:0]   row;
    logic [7:0]   col;
    logic [2:0]   misses;
  } context_t;

  // BYTE FLAGS OF THE INPUT
  // A FAS ends in the word it is found in, so its F6 bytes are never among
  // the last three of the word.
  logic [12:0] in_f6;
  logic [15:0] in_28;

  for (genvar b = 0; b < 16; b++) begin : g_flag
    if (b < 13) begin : g_f6
      assign in_f6[b] = (in_data[127 - 8 * b -: 8] == 8'hF6);
    end
    assign in_28[b] = (in_data[127 - 8 * b -: 8] == 8'h28);
  end

  // INPUT REGISTER
  logic              r0_valid;
  logic [4:0]        r0_trib;
  logic [127:0]      r0_data;
  logic [N_TRIB-1:0] r0_abort;
  logic [12:0]       r0_f6;
  logic [15:0]       r0_28;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      r0_abort <= '0;
    end else begin
      r0_valid <= in_valid;
      r0_abort <= in_abort;
    end
  end

  always_ff @(posedge clk) begin
    r0_trib <= in_trib;
    r0_data <= in_data;
    r0_f6 <= in_f6;
    r0_28 <= in_28;
  end

  // CONTEXT READ
  context_t [N_TRIB-1:0] context_q;
  context_t              context_read;
  context_t              context_next;
  logic                  r1_valid;
  logic [4:0]            r1_trib;
  logic [127:0]          r1_data;
  logic [N_TRIB-1:0]     r1_abort;
  logic [12:0]           r1_f6;
  logic [15:0]           r1_28;
  logic                  r1_own_abort;
  logic                  forward;
  logic                  abort_pending;
  logic [4:0]            tail_f6;
  logic [4:3]            tail_28;

  logic own_abort_next;

  always_comb begin
    context_read = '0;
    abort_pending = 1'b0;
    own_abort_next = 1'b0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (r0_trib == 5'(t)) begin
        context_read = context_q[t];
        abort_pending = r1_abort[t];
        own_abort_next = r0_abort[t];
      end
    end
  end

  // Back-to-back words of one tributary take the update in flight. An abort
  // in the update stage for another word's tributary has not reached that
  // tributary's entry yet, so it is applied here.
  assign forward = r1_valid & (r1_trib == r0_trib);

  context_t context_load;

  always_comb begin
    if (forward) begin
      context_load = context_next;
    end else begin
      context_load = context_read;
      if (abort_pending) begin
        context_load.seen = 1'b0;
        context_load.locked = 1'b0;
        context_load.candidate = 1'b0;
      end
    end
  end

  context_t     current;
  logic [4:0]   current_tail_f6;
  logic [4:3]   current_tail_28;

  for (genvar b = 0; b < 5; b++) begin : g_tail
    assign tail_f6[b] = context_load.seen & (context_load.prev[39 - 8 * b -: 8] == 8'hF6);
    if (b >= 3) begin : g_28
      assign tail_28[b] = context_load.seen & (context_load.prev[39 - 8 * b -: 8] == 8'h28);
    end
  end

  always_ff @(posedge clk) begin
    current <= context_load;
    current_tail_f6 <= tail_f6;
    current_tail_28 <= tail_28;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_abort <= '0;
      r1_own_abort <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r1_abort <= r0_abort;
      r1_own_abort <= own_abort_next;
    end
  end

  always_ff @(posedge clk) begin
    r1_trib <= r0_trib;
    r1_data <= r0_data;
    r1_f6 <= r0_f6;
    r1_28 <= r0_28;
  end

  // FAS SEARCH
  // Bit k of a window is byte k of the last 5 bytes of the previous word
  // and the 16 bytes of this one. found[j] means the FAS ends on byte j of
  // this word.
  logic [17:0] window_f6;
  logic [20:3] window_28;
  logic [15:0] found;
  logic        found_any;
  logic [3:0]  found_last;

  assign window_f6 = {r1_f6, current_tail_f6 & {5{~r1_own_abort}}};
  assign window_28 = {r1_28, current_tail_28 & {2{~r1_own_abort}}};

  for (genvar j = 0; j < 16; j++) begin : g_found
    assign found[j] = window_f6[j] & window_f6[j + 1] & window_f6[j + 2]
                    & window_28[j + 3] & window_28[j + 4] & window_28[j + 5];
  end

  assign found_any = |found;

  always_comb begin
    found_last = '0;
    for (int j = 0; j < 16; j++) begin
      if (found[j]) begin
        found_last = 4'(j);
      end
    end
  end

  // UPDATE
  // A FAS ending on byte 0 to 5 completes realigned word 0 of its frame in
  // the same word, one ending on byte 6 to 15 completes word 955 of the
  // frame before, so the check falls one word earlier in the count.
  logic       state_locked;
  logic       state_candidate;
  logic [1:0] row_in;
  logic [7:0] col_in;
  logic       at_check;
  logic       found_expected;
  logic       confirm;
  logic       give_up;
  logic       pass;

  assign state_locked = current.locked & ~r1_own_abort;
  assign state_candidate = current.candidate & ~r1_own_abort;
  assign col_in = (current.col == LAST_COL) ? 8'd0 : current.col + 8'd1;
  assign row_in = (current.col == LAST_COL) ? current.row + 2'd1 : current.row;
  assign at_check = (current.row == 2'd3)
                  & (current.col == ((current.offset <= 4'd5) ? LAST_COL : LAST_COL - 8'd1));
  assign found_expected = found[current.offset];
  assign confirm = ~state_locked & state_candidate & at_check & found_expected;
  assign give_up = state_locked & at_check & ~found_expected & (current.misses == 3'd4);

  always_comb begin
    context_next = current;
    context_next.prev = r1_data;
    context_next.seen = 1'b1;
    context_next.locked = state_locked;
    context_next.candidate = state_candidate;
    context_next.row = row_in;
    context_next.col = col_in;

    if (state_locked) begin
      if (at_check) begin
        if (found_expected) begin
          context_next.misses = '0;
        end else if (give_up) begin
          context_next.locked = 1'b0;
          context_next.candidate = 1'b0;
        end else begin
          context_next.misses = current.misses + 3'd1;
        end
      end
    end else if (confirm) begin
      context_next.locked = 1'b1;
      context_next.misses = '0;
    end else if (found_any) begin
      context_next.candidate = 1'b1;
      context_next.offset = found_last;
      context_next.row = (found_last <= 4'd5) ? 2'd0 : 2'd3;
      context_next.col = (found_last <= 4'd5) ? 8'd0 : LAST_COL;
    end else if (at_check) begin
      context_next.candidate = 1'b0;
    end
  end

  assign pass = r1_valid & state_locked & ~give_up & (col_in != 8'd0);

  // CONTEXT ENTRIES
  // An abort without a word of the tributary clears its state bits. The
  // word bits are then loaded from the bus and are never used, since seen
  // is clear.
  for (genvar t = 0; t < N_TRIB; t++) begin : g_context
    logic     hit;
    logic     context_clk;
    context_t entry;

    assign hit = r1_valid & (r1_trib == 5'(t));

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | hit | r1_abort[t]),
      .scan_en (scan_en),
      .gclk    (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (rst) begin
        entry.seen <= 1'b0;
        entry.locked <= 1'b0;
        entry.candidate <= 1'b0;
      end else begin
        entry.seen <= hit;
        entry.locked <= hit & context_next.locked;
        entry.candidate <= hit & context_next.candidate;
      end
    end

    always_ff @(posedge context_clk) begin
      entry.prev <= context_next.prev;
      entry.offset <= context_next.offset;
      entry.row <= context_next.row;
      entry.col <= context_next.col;
      entry.misses <= context_next.misses;
    end

    assign context_q[t] = entry;
    assign in_frame[t] = entry.locked;
  end

  // REALIGNMENT
  // The realigned word starts (offset + 11) mod 16 bytes into the previous
  // word, so it is the pair shifted right by (5 - offset) mod 16 bytes.
  logic [255:0] pair;
  logic [3:0]   shift_bytes;
  logic [127:0] realigned;

  assign pair = {current.prev, r1_data};
  assign shift_bytes = 4'd5 - current.offset;
  assign realigned = 128'(pair >> {shift_bytes, 3'b000});

  // OUTPUT
  logic [N_TRIB-1:0] own_abort;

  always_comb begin
    own_abort = '0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (r1_trib == 5'(t)) begin
        own_abort[t] = r1_valid & give_up;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= '0;
    end else begin
      out_valid <= pass;
      out_abort <= r1_abort | own_abort;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= r1_trib;
    out_data <= realigned;
  end

endmodule
