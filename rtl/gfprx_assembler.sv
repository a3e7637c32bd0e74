// Packet assembler: byte compaction, pages and buffer writes.
module gfprx_assembler
  import gfprx_pkg::*;
#(
  parameter int N_TRIB = 14
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [4:0]        in_trib,
  input  logic [127:0]      in_data,
  input  logic [4:0]        in_len_a,
  input  logic              in_eop_a,
  input  logic              in_sop_b,
  input  logic [4:0]        in_len_b,
  input  logic              in_eop_b,
  input  logic [N_TRIB-1:0] in_abort,
  output buffer_write_t     wr0,         // from flops; wr0 is the lower word
  output buffer_write_t     wr1,
  output logic              join0_valid, // join0 is older than join1
  output page_join_t        join0,
  output logic              join1_valid,
  output page_join_t        join1,
  input  logic              free_valid,
  input  logic [6:0]        free_page,
  output logic              cut_valid,
  output logic [4:0]        cut_chan,
  input  logic              enable_write,
  input  logic [N_TRIB-1:0] enable_data,
  output logic [N_TRIB-1:0] channel_enable,
  output logic              discard      // a packet start found its channel disabled
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DROP = 2'd2;   // cut for lack of a page, rest of the packet discarded

  typedef struct packed {
    logic [1:0]   state;
    logic [3:0]   count;        // bytes in partial
    logic [119:0] partial;      // byte 0 in bits 119:112
    logic         cur_valid;    // page taken, 1 to 15 words written
    logic [6:0]   cur_page;
    logic [3:0]   cur_word;     // words written to cur_page
    logic [2:0]   cur_bank;     // start bank
    logic         cur_sop;
    logic         held_valid;   // full page waiting for the packet's next word
    logic [6:0]   held_page;
    logic [2:0]   held_bank;
    logic         held_sop;
  } context_t;

  // INPUT REGISTER
  logic              in_q_valid;
  logic [4:0]        in_q_trib;
  logic [127:0]      in_q_data;
  logic [4:0]        in_q_len_a;
  logic              in_q_eop_a;
  logic              in_q_sop_b;
  logic [4:0]        in_q_len_b;
  logic              in_q_eop_b;
  logic [N_TRIB-1:0] in_q_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_q_valid <= 1'b0;
      in_q_abort <= '0;
    end else begin
      in_q_valid <= in_valid;
      in_q_abort <= in_abort;
    end
  end

  // CHANNEL ENABLE
  // A packet start of a disabled channel is masked here, so the packet never
  // opens a context and the rest of it meets an idle one.
  logic enable_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_enable <= '1;
    end else if (enable_write) begin
      channel_enable <= enable_data;
    end
  end

  assign enable_sel = (in_trib < 5'(N_TRIB)) ? channel_enable[in_trib] : 1'b1;
  assign discard = in_valid && !rst && in_sop_b && !enable_sel;

  always_ff @(posedge clk) begin
    in_q_trib <= in_trib;
    in_q_data <= in_data;
    in_q_len_a <= in_len_a;
    in_q_eop_a <= in_eop_a;
    in_q_sop_b <= in_sop_b && enable_sel;
    in_q_len_b <= in_len_b;
    in_q_eop_b <= in_eop_b;
  end

  // PART A AND PART B BYTES
  logic [127:0] mask_a;
  logic [127:0] mask_b;
  logic [127:0] shifted_b;

  for (genvar b = 0; b < 16; b++) begin : g_mask
    assign mask_a[127 - 8 * b -: 8] = {8{5'(b) < in_q_len_a}};
    assign mask_b[127 - 8 * b -: 8] = {8{5'(b) < in_q_len_b}};
  end

  assign shifted_b = in_q_data << {in_q_len_a, 3'd0};

  // CONTEXT READ
  // The word's context is read from the array, or forwarded from the update
  // stage when the word before belongs to the same tributary.
  context_t [N_TRIB-1:0] ctx;
  context_t              ctx_read;
  context_t              ctx_new;
  logic                  u_valid;
  logic [4:0]            u_trib;
  context_t              u_ctx;
  logic [127:0]          u_a_bytes;
  logic [127:0]          u_b_bytes;
  logic [4:0]            u_len_a;
  logic                  u_eop_a;
  logic                  u_sop_b;
  logic [4:0]            u_len_b;
  logic                  u_eop_b;
  logic [N_TRIB-1:0]     u_abort;

  always_comb begin
    ctx_read = '0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (in_q_trib == 5'(t)) begin
        ctx_read = ctx[t];
      end
    end
  end

  // The forwarding select is compared a cycle early, because it steers
  // every bit of the context.
  logic forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
      u_abort <= '0;
      forward <= 1'b0;
    end else begin
      u_valid <= in_q_valid;
      u_abort <= in_q_abort;
      forward <= in_q_valid && (in_q_trib == in_trib);
    end
  end

  always_ff @(posedge clk) begin
    u_trib <= in_q_trib;
    u_ctx <= forward ? ctx_new : ctx_read;
    u_a_bytes <= in_q_data & mask_a;
    u_b_bytes <= shifted_b & mask_b;
    u_len_a <= in_q_len_a;
    u_eop_a <= in_q_eop_a;
    u_sop_b <= in_q_sop_b;
    u_len_b <= in_q_len_b;
    u_eop_b <= in_q_eop_b;
  end

  // ABORT FIRST
  // Whether the word's own tributary has an abort to apply is registered
  // with the word, from the abort bits and the pending aborts of the cycle
  // before.
  logic [N_TRIB-1:0] pending;       // abort not yet applied to the context
  logic [N_TRIB-1:0] pending_next;
  logic              abort_now;
  logic              abort_cut;
  context_t          c0;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_now <= 1'b0;
    end else begin
      abort_now <= in_q_valid && (in_q_abort[in_q_trib] || pending_next[in_q_trib]);
    end
  end

  assign abort_cut = abort_now && (u_ctx.state == OPEN);

  always_comb begin
    c0 = u_ctx;
    if (abort_now) begin
      c0.state = IDLE;
      c0.count = '0;
      c0.cur_valid = 1'b0;
      c0.held_valid = 1'b0;
    end
  end

  // COMPACTION
  // Part a is appended to the partial word. An abort leaves the tributary
  // idle, so the partial word and part a are then never used.
  logic [119:0] partial_kept;
  logic [255:0] joined_a;
  logic [4:0]   total_a;
  logic         use_a;
  logic         src_valid;
  logic [255:0] src;
  logic [4:0]   total;
  logic         src_eop;
  logic         any_word;
  logic         two_words;

  for (genvar b = 0; b < 15; b++) begin : g_partial_kept
    assign partial_kept[119 - 8 * b -: 8] = u_ctx.partial[119 - 8 * b -: 8] & {8{4'(b) < u_ctx.count}};
  end

  assign joined_a = {partial_kept, 136'd0} | ({u_a_bytes, 128'd0} >> {u_ctx.count, 3'd0});
  assign total_a = 5'(u_ctx.count) + u_len_a;
  assign use_a = (c0.state == OPEN);
  assign src_valid = u_valid && (use_a || u_sop_b);
  assign src = use_a ? joined_a : {u_b_bytes, 128'd0};
  assign total = use_a ? total_a : u_len_b;
  assign src_eop = use_a ? u_eop_a : u_eop_b;
  assign any_word = src_valid && (src_eop || (total >= 5'd16));
  assign two_words = src_valid && src_eop && (total > 5'd16);

  // PAGE AND BANK
  logic [1:0]      ready_valid;
  logic [1:0][6:0] ready_page;
  logic [2:0]      last_bank;
  logic            first_page;
  logic            page_cross;
  logic            need_page0;
  logic            page_ready;
  logic [6:0]      page_new;
  logic            lost0;
  logic            lost1;
  logic            data_cut;
  logic            we0;
  logic            we1;
  logic            take;
  logic [2:0]      bank_new;
  logic [6:0]      page0;
  logic [3:0]      word0;
  logic [2:0]      base0;
  logic            sop0;
  logic [2:0]      bank0;
  logic [6:0]      page1;
  logic [3:0]      word1;
  logic [4:0]      final_bytes;
  logic [3:0]      final_word;

  assign first_page = !c0.cur_valid && !c0.held_valid;
  assign page_cross = two_words && c0.cur_valid && (c0.cur_word == 4'd15);
  assign need_page0 = any_word && !c0.cur_valid;
  assign page_ready = ready_valid[0] || ready_valid[1];
  assign page_new = ready_valid[0] ? ready_page[0] : ready_page[1];
  assign lost0 = need_page0 && !page_ready;
  assign lost1 = page_cross && !page_ready;
  assign data_cut = lost0 || lost1;
  assign we0 = any_word && !lost0;
  assign we1 = two_words && !lost0 && !lost1;
  assign take = (we0 && need_page0) || (we1 && page_cross);

  assign bank_new = first_page ? (last_bank + 3'd1) : c0.held_bank;
  assign page0 = c0.cur_valid ? c0.cur_page : page_new;
  assign word0 = c0.cur_valid ? c0.cur_word : 4'd0;
  assign base0 = c0.cur_valid ? c0.cur_bank : bank_new;
  assign sop0 = c0.cur_valid ? c0.cur_sop : first_page;
  assign bank0 = base0 + word0[2:0];
  assign page1 = page_cross ? page_new : page0;
  assign word1 = word0 + 4'd1;
  assign final_bytes = two_words ? (total - 5'd16) : total;
  assign final_word = two_words ? word1 : word0;

  // JOINS
  // At most two per word: the held or aborted page first, then the pages of
  // this word's writes.
  logic       abort_join;
  logic       held_join;
  logic       page0_join;
  logic       page1_join;
  page_join_t join_first;
  page_join_t join_page0;
  page_join_t join_page1;

  assign abort_join = abort_cut && (u_ctx.held_valid || u_ctx.cur_valid);
  assign held_join = c0.held_valid && any_word;
  assign page0_join = we0 && (page_cross || src_eop);
  assign page1_join = we1 && page_cross;

  always_comb begin
    join_first.chan = u_trib;
    join_first.eop = 1'b1;
    join_first.error = 1'b1;
    if (abort_join) begin
      join_first.page = u_ctx.held_valid ? u_ctx.held_page : u_ctx.cur_page;
      join_first.bytes = u_ctx.held_valid ? 9'd256 : {1'b0, u_ctx.cur_word, 4'd0};
      join_first.sop = u_ctx.held_valid ? u_ctx.held_sop : u_ctx.cur_sop;
      join_first.bank = u_ctx.held_valid ? u_ctx.held_bank : u_ctx.cur_bank;
    end else begin
      join_first.page = c0.held_page;
      join_first.bytes = 9'd256;
      join_first.sop = c0.held_sop;
      join_first.bank = c0.held_bank;
      join_first.eop = lost0;
      join_first.error = lost0;
    end
  end

  always_comb begin
    join_page0.chan = u_trib;
    join_page0.page = page0;
    join_page0.sop = sop0;
    join_page0.bank = base0;
    if (page_cross) begin
      join_page0.bytes = 9'd256;
      join_page0.eop = lost1;
      join_page0.error = lost1;
    end else begin
      join_page0.bytes = {1'b0, final_word, 4'd0} + 9'(final_bytes);
      join_page0.eop = 1'b1;
      join_page0.error = 1'b0;
    end
  end

  always_comb begin
    join_page1.chan = u_trib;
    join_page1.page = page1;
    join_page1.bytes = 9'(final_bytes);
    join_page1.sop = 1'b0;
    join_page1.eop = 1'b1;
    join_page1.error = 1'b0;
    join_page1.bank = base0;
  end

  // NEXT CONTEXT
  logic ended;
  logic b_after_a;

  assign ended = src_valid && src_eop;
  assign b_after_a = use_a && u_eop_a && u_sop_b;

  always_comb begin
    ctx_new = c0;
    if (b_after_a) begin
      ctx_new.state = OPEN;
    end else if (src_valid) begin
      ctx_new.state = ended ? IDLE : (data_cut ? DROP : OPEN);
    end else if ((c0.state == DROP) && u_eop_a) begin
      ctx_new.state = IDLE;
    end

    if (b_after_a) begin
      ctx_new.partial = u_b_bytes[127:8];
      ctx_new.count = u_len_b[3:0];
    end else if (src_valid && !ended && !data_cut) begin
      ctx_new.partial = (total >= 5'd16) ? src[127:8] : src[255:136];
      ctx_new.count = total[3:0];
    end else if (src_valid) begin
      ctx_new.count = '0;
    end

    if (ended || data_cut) begin
      ctx_new.cur_valid = 1'b0;
      ctx_new.held_valid = 1'b0;
    end else if (we0) begin
      ctx_new.held_valid = (word0 == 4'd15);
      ctx_new.held_page = page0;
      ctx_new.held_bank = base0;
      ctx_new.held_sop = sop0;
      ctx_new.cur_valid = (word0 != 4'd15);
      ctx_new.cur_page = page0;
      ctx_new.cur_word = word1;
      ctx_new.cur_bank = base0;
      ctx_new.cur_sop = sop0;
    end
  end

  // ABORT SWEEP
  // An abort for a tributary without a word here is applied in a cycle with
  // no word in the update stage. The tributary of the word being read is
  // skipped, because that word applies the abort itself one cycle later.
  logic [N_TRIB-1:0] sweep_candidates;
  logic [N_TRIB-1:0] sweep_grant;
  logic [N_TRIB-1:0] word_here;
  logic [N_TRIB-1:0] word_reading;
  logic [4:0]        sweep_chan;
  context_t          sweep_ctx;
  logic              sweep_cut;
  logic              sweep_join;

  for (genvar t = 0; t < N_TRIB; t++) begin : g_word_here
    assign word_here[t] = u_valid && (u_trib == 5'(t));
    assign word_reading[t] = in_q_valid && (in_q_trib == 5'(t));
  end

  assign sweep_candidates = u_valid ? '0 : (pending & ~word_reading);
  assign sweep_grant = sweep_candidates & (~sweep_candidates + N_TRIB'(1));

  always_comb begin
    sweep_chan = '0;
    sweep_ctx = '0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (sweep_grant[t]) begin
        sweep_chan = 5'(t);
        sweep_ctx = ctx[t];
      end
    end
  end

  assign sweep_cut = (sweep_grant != '0) && (sweep_ctx.state == OPEN);
  assign sweep_join = sweep_cut && (sweep_ctx.held_valid || sweep_ctx.cur_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  assign pending_next = (pending | u_abort) & ~word_here & ~sweep_grant;

  // CONTEXT ARRAY
  logic [N_TRIB-1:0] ctx_enable;
  logic [N_TRIB-1:0] ctx_clk;
  context_t          ctx_write;

  always_comb begin
    ctx_write = ctx_new;
    if (!u_valid) begin
      ctx_write.state = IDLE;
      ctx_write.count = '0;
      ctx_write.cur_valid = 1'b0;
      ctx_write.held_valid = 1'b0;
    end
  end

  for (genvar t = 0; t < N_TRIB; t++) begin : g_ctx
    assign ctx_enable[t] = rst || word_here[t] || sweep_grant[t];

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (ctx_enable[t]),
      .scan_en (scan_en),
      .gclk    (ctx_clk[t])
    );

    context_t entry;

    always_ff @(posedge ctx_clk[t]) begin
      entry <= ctx_write;
      if (rst) begin
        entry.state <= IDLE;
        entry.count <= '0;
        entry.cur_valid <= 1'b0;
        entry.held_valid <= 1'b0;
      end
    end

    assign ctx[t] = entry;
  end

  // BUFFER WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      wr0.en <= 1'b0;
      wr1.en <= 1'b0;
    end else begin
      wr0.en <= we0;
      wr1.en <= we1;
    end
  end

  always_ff @(posedge clk) begin
    wr0.bank <= bank0;
    wr0.addr <= {page0, word0[3]};
    wr0.data <= src[255:128];
    wr1.bank <= bank0 + 3'd1;
    wr1.addr <= {page1, word1[3]};
    wr1.data <= src[127:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_bank <= '0;
    end else if (we1) begin
      last_bank <= bank0 + 3'd1;
    end else if (we0) begin
      last_bank <= bank0;
    end
  end

  // JOIN OUTPUTS
  logic first_join;

  assign first_join = abort_join || held_join;

  always_ff @(posedge clk) begin
    if (rst) begin
      join0_valid <= 1'b0;
      join1_valid <= 1'b0;
    end else begin
      join0_valid <= first_join || page0_join || page1_join || sweep_join;
      join1_valid <= first_join ? page0_join : (page0_join && page1_join);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_join) begin
      join0.chan <= sweep_chan;
      join0.page <= sweep_ctx.held_valid ? sweep_ctx.held_page : sweep_ctx.cur_page;
      join0.bytes <= sweep_ctx.held_valid ? 9'd256 : {1'b0, sweep_ctx.cur_word, 4'd0};
      join0.sop <= sweep_ctx.held_valid ? sweep_ctx.held_sop : sweep_ctx.cur_sop;
      join0.eop <= 1'b1;
      join0.error <= 1'b1;
      join0.bank <= sweep_ctx.held_valid ? sweep_ctx.held_bank : sweep_ctx.cur_bank;
    end else if (first_join) begin
      join0 <= join_first;
    end else if (page0_join) begin
      join0 <= join_page0;
    end else begin
      join0 <= join_page1;
    end
    join1 <= first_join ? join_page0 : join_page1;
  end

  // FREE MAP AND READY PAGES
  // Two pages are kept ready, and one is refilled per cycle.
  logic [PAGES-1:0] free_map;
  logic [6:0]       free_first;
  logic             free_any;
  logic             refill;
  logic             refill_slot;
  logic             take_slot;

  always_comb begin
    free_first = '0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      if (free_map[p]) begin
        free_first = 7'(p);
      end
    end
  end

  assign free_any = (free_map != '0);
  assign refill = free_any && (!ready_valid[0] || !ready_valid[1]);
  assign refill_slot = ready_valid[0];
  assign take_slot = !ready_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (free_valid && (free_page == 7'(p))) begin
          free_map[p] <= 1'b1;
        end else if (refill && (free_first == 7'(p))) begin
          free_map[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_ready
    always_ff @(posedge clk) begin
      if (rst) begin
        ready_valid[s] <= 1'b0;
      end else if (refill && (refill_slot == 1'(s))) begin
        ready_valid[s] <= 1'b1;
      end else if (take && (take_slot == 1'(s))) begin
        ready_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (refill && (refill_slot == 1'(s))) begin
        ready_page[s] <= free_first;
      end
    end
  end

  // CUT EVENTS
  // A word can cut two packets of its tributary (an abort, then a new packet
  // with no page), so cuts queue here and leave one per cycle.
  localparam int CUT_DEPTH = 4;

  logic [4:0]           cut_entry [CUT_DEPTH];
  logic [CUT_DEPTH-1:0] cut_clk;
  logic [CUT_DEPTH-1:0] cut_enable;
  logic [1:0]           cut_wptr;
  logic [1:0]           cut_rptr;
  logic [2:0]           cut_count;
  logic [1:0]           cut_push;
  logic [4:0]           cut_push_chan;

  assign cut_push = 2'(abort_cut) + 2'(src_valid && data_cut) + 2'(sweep_cut);
  assign cut_push_chan = u_valid ? u_trib : sweep_chan;

  for (genvar i = 0; i < CUT_DEPTH; i++) begin : g_cut_entry
    assign cut_enable[i] = ((cut_push != 2'd0) && (cut_wptr == 2'(i)))
                        || ((cut_push == 2'd2) && ((cut_wptr + 2'd1) == 2'(i)));

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (cut_enable[i]),
      .scan_en (scan_en),
      .gclk    (cut_clk[i])
    );

    logic [4:0] entry;

    always_ff @(posedge cut_clk[i]) begin
      entry <= cut_push_chan;
    end

    assign cut_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_wptr <= '0;
      cut_rptr <= '0;
      cut_count <= '0;
    end else begin
      cut_wptr <= cut_wptr + cut_push;
      if (cut_valid) begin
        cut_rptr <= cut_rptr + 2'd1;
      end
      cut_count <= cut_count + 3'(cut_push) - 3'(cut_valid);
    end
  end

  assign cut_valid = (cut_count != 3'd0);
  assign cut_chan = cut_entry[cut_rptr];

  // ASSERTION ARMING
  // Checks wait for a first reset, because the reset pipeline itself starts
  // unknown.
  logic assert_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      assert_armed <= 1'b1;
    end
  end

  // ASSERTIONS
  abort_select : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    abort_now == (u_valid && (u_abort[u_trib] || pending[u_trib])));

  forward_select : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    forward == (u_valid && (u_trib == in_q_trib)));

  write_banks_differ : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !(wr0.en && wr1.en && (wr0.bank == wr1.bank)));

  write_order : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !wr1.en || wr0.en);

  cut_queue_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    (cut_count + 3'(cut_push) - 3'(cut_valid)) <= 3'(CUT_DEPTH));

  page_freed_twice : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !free_valid || (!free_map[free_page]
                    && !(ready_valid[0] && (ready_page[0] == free_page))
                    && !(ready_valid[1] && (ready_page[1] == free_page))));

  ready_pages_differ : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !(ready_valid[0] && ready_valid[1] && (ready_page[0] == ready_page[1])));

  three_joins : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !(first_join && page1_join));

  sop_b_after_open : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !(u_valid && u_sop_b && use_a && !u_eop_a));

  for (genvar t = 0; t < N_TRIB; t++) begin : g_context_check
    page_state : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
      (ctx[t].state == OPEN) || (!ctx[t].cur_valid && !ctx[t].held_valid));

    one_open_page : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
      !(ctx[t].cur_valid && ctx[t].held_valid));

    freed_in_use : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
      !(free_valid && ((ctx[t].cur_valid && (ctx[t].cur_page == free_page))
                       || (ctx[t].held_valid && (ctx[t].held_page == free_page)))));

    taken_in_use : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
      !(take && ((ctx[t].cur_valid && (ctx[t].cur_page == page_new))
                 || (ctx[t].held_valid && (ctx[t].held_page == page_new)))));
  end

endmodule
