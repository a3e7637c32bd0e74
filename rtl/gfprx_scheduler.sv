// Burst scheduler: join queue, page lists, round robin and output FIFO.
module gfprx_scheduler
  import gfprx_pkg::*;
#(
  parameter int N_TRIB = 14
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 join0_valid,
  input  page_join_t           join0,
  input  logic                 join1_valid,
  input  page_join_t           join1,
  output logic                 free_valid,
  output logic [6:0]           free_page,
  input  buffer_write_t        wr0,          // bank conflicts
  input  buffer_write_t        wr1,
  output logic                 rd_en,        // from flops
  output logic [2:0]           rd_bank,
  output logic [7:0]           rd_addr,
  input  logic [7:0][127:0]    rd_data,      // capture registers, two cycles after the request
  output logic                 link_wen,
  output logic [6:0]           link_waddr,
  output logic [63:0]          link_wdata,
  output logic                 link_ren,
  output logic [6:0]           link_raddr,
  input  logic [63:0]          link_rdata,
  output logic                 desc_wen,
  output logic [6:0]           desc_waddr,
  output logic [63:0]          desc_wdata,
  output logic                 desc_ren,
  output logic [6:0]           desc_raddr,
  input  logic [63:0]          desc_rdata,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [127:0]         out_data,
  output logic [4:0]           out_channel,
  output logic                 out_sop,
  output logic                 out_eop,
  output logic                 out_error,
  output logic [8:0]           out_bytes,
  output logic                 burst_valid,  // last word of a burst taken
  output logic [4:0]           burst_chan,
  output logic [8:0]           burst_bytes,
  output logic                 burst_eop,
  output logic                 burst_error
);

  localparam int JOIN_DEPTH = N_TRIB + 2;
  localparam int DESC_DEPTH = 5;   // bursts chosen ahead of the read engine
  localparam int OUT_DEPTH = 4;

  // JOIN QUEUE
  page_join_t                     join_entry [JOIN_DEPTH];
  logic [4:0]                     join_wptr;
  logic [4:0]                     join_rptr;
  logic [4:0]                     join_count;
  logic [4:0]                     join_wptr_next;
  logic [1:0]                     join_in;
  logic                           join_pop;
  page_join_t                     join_first;

  assign join_first = join0_valid ? join0 : join1;
  assign join_in = 2'(join0_valid) + 2'(join1_valid);
  assign join_wptr_next = (join_wptr == 5'(JOIN_DEPTH - 1)) ? 5'd0 : join_wptr + 5'd1;
  assign join_pop = (join_count != 5'd0);

  for (genvar i = 0; i < JOIN_DEPTH; i++) begin : g_join_entry
    logic load_first;
    logic load_second;
    logic entry_clk;

    assign load_first = (join_in != 2'd0) && (join_wptr == 5'(i));
    assign load_second = (join_in == 2'd2) && (join_wptr_next == 5'(i));

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_first || load_second),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    // Each entry is its own register, since an array written under
    // several clocks reads as a memory.
    page_join_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= load_first ? join_first : join1;
    end

    assign join_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      join_wptr <= '0;
      join_rptr <= '0;
      join_count <= '0;
    end else begin
      if (join_in == 2'd1) begin
        join_wptr <= join_wptr_next;
      end else if (join_in == 2'd2) begin
        join_wptr <= (join_wptr_next == 5'(JOIN_DEPTH - 1)) ? 5'd0 : join_wptr_next + 5'd1;
      end
      if (join_pop) begin
        join_rptr <= (join_rptr == 5'(JOIN_DEPTH - 1)) ? 5'd0 : join_rptr + 5'd1;
      end
      join_count <= join_count + 5'(join_in) - 5'(join_pop);
    end
  end

  // APPEND STAGE
  // One join per cycle is appended to its channel. A channel's pages go to
  // its two lists in turn, so list (read_list ^ count[0]) takes the next one.
  logic       append_valid;
  page_join_t append;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= join_pop;
    end
  end

  logic append_clk;

  gfprx_clock_gate u_append_gate (
    .clk     (clk),
    .enable  (join_pop),
    .scan_en (scan_en),
    .gclk    (append_clk)
  );

  always_ff @(posedge append_clk) begin
    append <= join_entry[join_rptr];
  end

  // CHANNEL LISTS
  logic [N_TRIB-1:0][1:0][6:0] head;
  logic [N_TRIB-1:0][1:0][6:0] tail;
  logic [N_TRIB-1:0][7:0]      count;       // pages queued on both lists
  logic [N_TRIB-1:0]           read_list;   // list holding the next page to send
  logic [N_TRIB-1:0]           append_hit;
  logic [N_TRIB-1:0]           grant;

  logic [7:0] append_count;
  logic [6:0] append_tail;

  for (genvar c = 0; c < N_TRIB; c++) begin : g_append_hit
    assign append_hit[c] = append_valid && (append.chan == 5'(c));
  end

  always_comb begin
    append_count = '0;
    append_tail = '0;
    for (int c = 0; c < N_TRIB; c++) begin
      if (append_hit[c]) begin
        append_count = count[c];
        append_tail = tail[c][read_list[c] ^ count[c][0]];
      end
    end
  end

  // DESCRIPTOR AND LINK WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wen <= 1'b0;
      link_wen <= 1'b0;
    end else begin
      desc_wen <= append_valid;
      link_wen <= append_valid && (append_count >= 8'd2);
    end
  end

  logic write_clk;

  gfprx_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (append_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    desc_waddr <= append.page;
    desc_wdata <= {44'd0, append.chan, append.bytes, append.sop, append.eop, append.error, append.bank};
    link_waddr <= append_tail;
    link_wdata <= {57'd0, append.page};
  end

  // LINK READ TRACKING
  // A link read lands in the capture register three cycles after its choice,
  // and the same list can be chosen again two cycles after it. That read
  // then takes its address from the capture register through one mux, the
  // only SRAM input that does not leave a flop directly, so one channel can
  // be served every cycle.
  logic       choose_valid;      // choice register, the read cycle
  logic [4:0] choose_chan;
  logic       choose_list;
  logic [6:0] choose_page;
  logic       choose_from_link;
  logic       choose_link;
  logic [6:0] choose_page_now;

  logic       link2_valid;
  logic [4:0] link2_chan;
  logic       link2_list;
  logic       link3_valid;
  logic [4:0] link3_chan;
  logic       link3_list;
  logic       link3_used;

  logic       desc2_valid;
  logic [6:0] desc2_page;
  logic [4:0] desc2_chan;
  logic       desc3_valid;
  logic [6:0] desc3_page;
  logic [4:0] desc3_chan;

  assign choose_page_now = choose_from_link ? link_rdata[6:0] : choose_page;

  // ROUND ROBIN
  logic [N_TRIB-1:0] eligible;
  logic [N_TRIB-1:0] above_last;   // channels after the last one served
  logic [N_TRIB-1:0] eligible_above;
  logic [N_TRIB-1:0] grant_above;
  logic [N_TRIB-1:0] grant_any;
  logic [2:0]        burst_ahead;  // chosen, not yet loaded by the read engine
  logic              choose;

  logic [N_TRIB-1:0] nonempty;
  logic              room;

  assign room = (burst_ahead != 3'(DESC_DEPTH));
  assign eligible = nonempty;
  assign eligible_above = eligible & above_last;
  for (genvar c = 0; c < N_TRIB; c++) begin : g_first
    if (c == 0) begin : g_lowest
      assign grant_above[c] = eligible_above[c];
      assign grant_any[c] = eligible[c];
    end else begin : g_upper
      assign grant_above[c] = eligible_above[c] && (eligible_above[c-1:0] == '0);
      assign grant_any[c] = eligible[c] && (eligible[c-1:0] == '0);
    end
  end
  assign grant = !room ? '0 : ((eligible_above != '0) ? grant_above : grant_any);
  assign choose = room && (eligible != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '0;
    end else if (choose) begin
      above_last <= ~(grant | (grant - N_TRIB'(1)));
    end
  end

  // CHOSEN PAGE
  logic [N_TRIB-1:0] link3_hit;
  logic [N_TRIB-1:0] link2_hit;
  logic [4:0]        grant_chan;
  logic              grant_list;
  logic [6:0]        grant_page;
  logic              grant_from_link;
  logic              grant_link;

  logic [N_TRIB-1:0] link3_chan_hit;

  for (genvar c = 0; c < N_TRIB; c++) begin : g_link_hit
    assign link3_chan_hit[c] = link3_valid && !link3_used && (link3_chan == 5'(c));
    assign link3_hit[c] = link3_chan_hit[c] && (link3_list == read_list[c]);
    assign link2_hit[c] = link2_valid && (link2_chan == 5'(c)) && (link2_list == read_list[c]);
  end

  always_comb begin
    grant_chan = '0;
    grant_list = 1'b0;
    grant_page = '0;
    grant_from_link = 1'b0;
    grant_link = 1'b0;
    for (int c = 0; c < N_TRIB; c++) begin
      if (grant[c]) begin
        grant_chan = 5'(c);
        grant_list = read_list[c];
        grant_page = link3_hit[c] ? link_rdata[6:0] : head[c][read_list[c]];
        grant_from_link = link2_hit[c];
        grant_link = (count[c] >= 8'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choose_valid <= 1'b0;
      choose_link <= 1'b0;
      choose_from_link <= 1'b0;
    end else begin
      choose_valid <= choose;
      choose_link <= choose && grant_link;
      choose_from_link <= choose && grant_from_link;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      choose_chan <= grant_chan;
      choose_list <= grant_list;
      choose_page <= grant_page;
    end
  end

  // LIST UPDATE
  // A page appended to a list that is empty, or that loses its only page in
  // the same cycle, becomes the head at once, because no link read will
  // bring it.
  for (genvar c = 0; c < N_TRIB; c++) begin : g_list
    logic append_to;
    logic forward_head;

    assign append_to = read_list[c] ^ count[c][0];
    assign forward_head = append_hit[c] && ((count[c] <= 8'd1) || ((count[c] == 8'd2) && grant[c]));

    // Both counts are formed ahead of the grant, which only selects one.
    logic [7:0] count_up;
    logic [7:0] count_down;

    assign count_up = count[c] + 8'd1;
    assign count_down = count[c] - 8'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        count[c] <= '0;
        nonempty[c] <= 1'b0;
        read_list[c] <= 1'b0;
      end else begin
        if (append_hit[c] && !grant[c]) begin
          count[c] <= count_up;
          nonempty[c] <= 1'b1;
        end else if (!append_hit[c] && grant[c]) begin
          count[c] <= count_down;
          nonempty[c] <= (count[c] != 8'd1);
        end
        if (grant[c]) begin
          read_list[c] <= ~read_list[c];
        end
      end
    end

    // The gate opens on either update, so each list keeps its own
    // conditions below it.
    logic list_clk;

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (append_hit[c] || link3_chan_hit[c]),
      .scan_en (scan_en),
      .gclk    (list_clk)
    );

    for (genvar l = 0; l < 2; l++) begin : g_head
      always_ff @(posedge list_clk) begin
        if (forward_head && (append_to == 1'(l))) begin
          head[c][l] <= append.page;
        end else if (link3_chan_hit[c] && (link3_list == 1'(l)) && !(grant[c] && (read_list[c] == 1'(l)))) begin
          head[c][l] <= link_rdata[6:0];
        end
        if (append_hit[c] && (append_to == 1'(l))) begin
          tail[c][l] <= append.page;
        end
      end
    end
  end

  // DESCRIPTOR AND LINK READS
  assign desc_ren = choose_valid;
  assign desc_raddr = choose_page_now;
  assign link_ren = choose_link;
  assign link_raddr = choose_page_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      link2_valid <= 1'b0;
      link3_valid <= 1'b0;
      desc2_valid <= 1'b0;
      desc3_valid <= 1'b0;
    end else begin
      link2_valid <= choose_link;
      link3_valid <= link2_valid;
      desc2_valid <= choose_valid;
      desc3_valid <= desc2_valid;
    end
  end

  always_ff @(posedge clk) begin
    link2_chan <= choose_chan;
    link2_list <= choose_list;
    link3_chan <= link2_chan;
    link3_list <= link2_list;
    link3_used <= choose && grant_from_link;
    desc2_page <= choose_page_now;
    desc2_chan <= choose_chan;
    desc3_page <= desc2_page;
    desc3_chan <= desc2_chan;
  end

  // DESCRIPTOR QUEUE
  logic [6:0] dq_page [DESC_DEPTH];
  logic [4:0] dq_chan [DESC_DEPTH];
  logic [8:0] dq_bytes [DESC_DEPTH];
  logic [2:0] dq_flags [DESC_DEPTH];   // sop, eop, error
  logic [2:0] dq_bank [DESC_DEPTH];
  logic [2:0] dq_wptr;
  logic [2:0] dq_rptr;
  logic [2:0] dq_count;
  logic       dq_push;
  logic       dq_pop;

  assign dq_push = desc3_valid;

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_desc_entry
    logic entry_clk;

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (dq_push && (dq_wptr == 3'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [6:0] page;
    logic [4:0] chan;
    logic [8:0] bytes;
    logic [2:0] flags;
    logic [2:0] bank;

    always_ff @(posedge entry_clk) begin
      page <= desc3_page;
      chan <= desc_rdata[19:15];
      bytes <= desc_rdata[14:6];
      flags <= desc_rdata[5:3];
      bank <= desc_rdata[2:0];
    end

    assign dq_page[i] = page;
    assign dq_chan[i] = chan;
    assign dq_bytes[i] = bytes;
    assign dq_flags[i] = flags;
    assign dq_bank[i] = bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_wptr <= '0;
      dq_rptr <= '0;
      dq_count <= '0;
      burst_ahead <= '0;
    end else begin
      if (dq_push) begin
        dq_wptr <= (dq_wptr == 3'(DESC_DEPTH - 1)) ? 3'd0 : dq_wptr + 3'd1;
      end
      if (dq_pop) begin
        dq_rptr <= (dq_rptr == 3'(DESC_DEPTH - 1)) ? 3'd0 : dq_rptr + 3'd1;
      end
      dq_count <= dq_count + 3'(dq_push) - 3'(dq_pop);
      burst_ahead <= burst_ahead + 3'(choose) - 3'(dq_pop);
    end
  end

  // READ ENGINE
  // rd_en is one gate after the flops. A word is read only while the output
  // FIFO has room for it and for every word already in flight.
  logic       engine_active;
  logic [6:0] engine_page;
  logic [4:0] engine_chan;
  logic [8:0] engine_bytes;
  logic       engine_sop;
  logic       engine_eop;
  logic       engine_error;
  logic [3:0] engine_word;
  logic [3:0] engine_last;
  logic [2:0] rd_bank_q;
  logic [7:0] rd_addr_q;
  logic [2:0] reserved;     // words read and not yet taken at the port
  logic       conflict;
  logic       launch;
  logic       finish;
  logic [8:0] load_bytes;
  logic [3:0] word_next;

  assign rd_en = engine_active && !reserved[2];
  assign rd_bank = rd_bank_q;
  assign rd_addr = rd_addr_q;

  assign conflict = (wr0.en && (wr0.bank == rd_bank_q)) || (wr1.en && (wr1.bank == rd_bank_q));
  assign launch = rd_en && !conflict;
  assign finish = launch && (engine_word == engine_last);
  assign dq_pop = (dq_count != 3'd0) && (!engine_active || finish);
  assign load_bytes = dq_bytes[dq_rptr] - 9'd1;
  assign word_next = engine_word + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_active <= 1'b0;
    end else if (dq_pop) begin
      engine_active <= 1'b1;
    end else if (finish) begin
      engine_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dq_pop) begin
      engine_page <= dq_page[dq_rptr];
      engine_chan <= dq_chan[dq_rptr];
      engine_bytes <= dq_bytes[dq_rptr];
      engine_sop <= dq_flags[dq_rptr][2];
      engine_eop <= dq_flags[dq_rptr][1];
      engine_error <= dq_flags[dq_rptr][0];
      engine_word <= '0;
      engine_last <= load_bytes[7:4];
      rd_bank_q <= dq_bank[dq_rptr];
      rd_addr_q <= {dq_page[dq_rptr], 1'b0};
    end else if (launch) begin
      engine_word <= word_next;
      rd_bank_q <= rd_bank_q + 3'd1;
      rd_addr_q[0] <= word_next[3];
    end
  end

  // PAGE RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      free_page <= engine_page;
    end
  end

  // READ TAGS
  logic        tag1_valid;
  logic [2:0]  tag1_bank;
  logic [4:0]  tag1_chan;
  logic [8:0]  tag1_bytes;
  logic        tag1_sop;
  logic        tag1_eop;
  logic        tag1_error;
  logic        tag1_last;
  logic [15:0] tag1_keep;
  logic        tag2_valid;
  logic [2:0]  tag2_bank;
  logic [4:0]  tag2_chan;
  logic [8:0]  tag2_bytes;
  logic        tag2_sop;
  logic        tag2_eop;
  logic        tag2_error;
  logic        tag2_last;
  logic [15:0] tag2_keep;
  logic [4:0]  last_word_bytes;
  logic [15:0] keep_last;

  assign last_word_bytes = (engine_bytes[3:0] == 4'd0) ? 5'd16 : {1'b0, engine_bytes[3:0]};

  for (genvar b = 0; b < 16; b++) begin : g_keep
    assign keep_last[15 - b] = (5'(b) < last_word_bytes);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= launch;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_bank <= rd_bank_q;
    tag1_chan <= engine_chan;
    tag1_bytes <= engine_bytes;
    tag1_sop <= engine_sop && (engine_word == 4'd0);
    tag1_eop <= engine_eop && (engine_word == engine_last);
    tag1_error <= engine_error && (engine_word == engine_last);
    tag1_last <= (engine_word == engine_last);
    tag1_keep <= (engine_word == engine_last) ? keep_last : 16'hffff;
    tag2_bank <= tag1_bank;
    tag2_chan <= tag1_chan;
    tag2_bytes <= tag1_bytes;
    tag2_sop <= tag1_sop;
    tag2_eop <= tag1_eop;
    tag2_error <= tag1_error;
    tag2_last <= tag1_last;
    tag2_keep <= tag1_keep;
  end

  // OUTPUT WORD
  logic [127:0] read_word;
  logic [127:0] keep_bits;

  assign read_word = rd_data[tag2_bank];

  for (genvar b = 0; b < 16; b++) begin : g_keep_bits
    assign keep_bits[8 * b +: 8] = {8{tag2_keep[b]}};
  end

  // OUTPUT FIFO
  logic [127:0] of_data [OUT_DEPTH];
  logic [4:0]   of_chan [OUT_DEPTH];
  logic [8:0]   of_bytes [OUT_DEPTH];
  logic [3:0]   of_flags [OUT_DEPTH];   // sop, eop, error, last
  logic [1:0]   of_wptr;
  logic [1:0]   of_rptr;
  logic [2:0]   of_count;
  logic         of_push;
  logic         of_pop;

  assign of_push = tag2_valid;
  assign out_valid = (of_count != 3'd0);
  assign of_pop = out_valid && out_ready;

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out_entry
    logic push_here;
    logic data_clk;
    logic control_clk;

    assign push_here = of_push && (of_wptr == 2'(i));

    gfprx_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (push_here),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    logic [127:0] data;
    logic [4:0]   chan;
    logic [8:0]   bytes;
    logic [3:0]   flags;

    always_ff @(posedge data_clk) begin
      data <= read_word & keep_bits;
    end

    // The head entry drives the port's control outputs directly, so these
    // fields are cleared to keep them known before the first burst. Their
    // gate is open in reset for that.
    gfprx_clock_gate u_control_gate (
      .clk     (clk),
      .enable  (rst || push_here),
      .scan_en (scan_en),
      .gclk    (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (rst) begin
        chan <= '0;
        bytes <= '0;
        flags <= '0;
      end else begin
        chan <= tag2_chan;
        bytes <= tag2_bytes;
        flags <= {tag2_sop, tag2_eop, tag2_error, tag2_last};
      end
    end

    assign of_data[i] = data;
    assign of_chan[i] = chan;
    assign of_bytes[i] = bytes;
    assign of_flags[i] = flags;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      of_wptr <= '0;
      of_rptr <= '0;
      of_count <= '0;
      reserved <= '0;
    end else begin
      if (of_push) begin
        of_wptr <= of_wptr + 2'd1;
      end
      if (of_pop) begin
        of_rptr <= of_rptr + 2'd1;
      end
      of_count <= of_count + 3'(of_push) - 3'(of_pop);
      reserved <= reserved + 3'(launch) - 3'(of_pop);
    end
  end

  assign out_data = of_data[of_rptr];
  assign out_channel = of_chan[of_rptr];
  assign out_bytes = of_bytes[of_rptr];
  assign out_sop = of_flags[of_rptr][3];
  assign out_eop = of_flags[of_rptr][2];
  assign out_error = of_flags[of_rptr][1];

  // BURST EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
    end else begin
      burst_valid <= of_pop && of_flags[of_rptr][0];
    end
  end

  always_ff @(posedge clk) begin
    if (of_pop) begin
      burst_chan <= out_channel;
      burst_bytes <= out_bytes;
      burst_eop <= out_eop;
      burst_error <= out_error;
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

  // ASSERTIONS
  join_queue_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    (join_count - 5'(join_pop) + 5'(join_in)) <= 5'(JOIN_DEPTH));

  join_order : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !join1_valid || join0_valid);

  output_fifo_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    reserved <= 3'(OUT_DEPTH));

  desc_queue_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    burst_ahead <= 3'(DESC_DEPTH));

  link_read_meets_write : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !(link_ren && link_wen && (link_raddr == link_waddr)));

  desc_read_meets_write : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !(desc_ren && desc_wen && (desc_raddr == desc_waddr)));

  link_in_time : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !choose_from_link || (link3_valid && (link3_chan == choose_chan) && (link3_list == choose_list)));

  desc_channel : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !desc3_valid || (desc_rdata[19:15] == desc3_chan));

  for (genvar c = 0; c < N_TRIB; c++) begin : g_list_check
    nonempty_flag : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
      nonempty[c] == (count[c] != 8'd0));
  end

  out_valid_holds : assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    !$past(out_valid && !out_ready) || (out_valid && ($past(out_data) == out_data)
      && ($past(out_channel) == out_channel) && ($past(out_sop) == out_sop) && ($past(out_eop) == out_eop)
      && ($past(out_error) == out_error) && ($past(out_bytes) == out_bytes)));

endmodule
