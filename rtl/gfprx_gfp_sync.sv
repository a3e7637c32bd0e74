// Delineation state and header position of every tributary, one word per cycle.
module gfprx_gfp_sync #(
  parameter int N_TRIB = 14
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   read_valid,     // word one stage ahead
  input  logic [4:0]             read_trib,
  input  logic [N_TRIB-1:0]      read_abort,
  input  logic                   in_valid,
  input  logic [4:0]             in_trib,
  input  logic [127:0]           in_data,
  input  logic [N_TRIB-1:0]      in_abort,
  input  logic [15:0]            in_good,
  input  logic [15:0]            in_first_two,
  input  logic [15:0]            in_all_good,
  input  logic [15:0][16:0]      in_exit,
  input  logic [15:0]            in_exit_end,
  input  logic [15:0][3:0]       in_second,
  input  logic [15:0][3:0]       in_third,
  input  logic [15:0][3:0]       in_fourth,
  input  logic [15:0]            in_has_second,
  input  logic [15:0]            in_has_third,
  input  logic [15:0]            in_has_fourth,
  input  logic [15:0]            in_short,
  input  logic [15:0]            in_long,
  input  logic                   in_found,
  input  logic [3:0]             in_lowest,
  output logic                   out_valid,
  output logic [4:0]             out_trib,
  output logic [127:0]           out_data,
  output logic [N_TRIB-1:0]      out_abort,      // with the loss abort
  output logic                   out_keep,       // the word ends in PRESYNC or SYNC
  output logic                   out_loss,
  output logic                   out_from_hunt,  // the word starts in HUNT
  output logic [3:0]             out_header,     // headers of the chain, as entries
  output logic [3:0][3:0]        out_entry,
  output logic                   out_frame_end,  // the last frame of the word ends in it
  output logic                   out_tail_header, // the next header starts in this word
  output logic [1:0]             out_tail_offset, // at offset 13 plus this
  output logic [15:0]            out_short,
  output logic [15:0]            out_long,
  output logic [N_TRIB-1:0][1:0] state
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  // CONTEXT
  // position is the byte distance from the word's start to the next header,
  // plus 3, so that entries 0 to 15 are headers in the word.
  logic [N_TRIB-1:0]       context_clk;
  logic [N_TRIB-1:0]       context_enable;
  logic [N_TRIB-1:0]       context_write;
  logic [N_TRIB-1:0][1:0]  context_state;
  logic [N_TRIB-1:0][16:0] context_position;
  logic [1:0]              state_next;
  logic [16:0]             position_next;

  for (genvar t = 0; t < N_TRIB; t++) begin : g_context
    assign context_write[t] = in_valid & (in_trib == 5'(t));
    assign context_enable[t] = rst | in_abort[t] | context_write[t];

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (context_enable[t]),
      .scan_en (scan_en),
      .gclk    (context_clk[t])
    );

    logic [1:0]  sync_state;
    logic [16:0] position;

    always_ff @(posedge context_clk[t]) begin
      if (rst) begin
        sync_state <= HUNT;
      end else if (context_write[t]) begin
        sync_state <= state_next;
      end else begin
        sync_state <= HUNT;
      end
      position <= position_next;
    end

    assign context_state[t] = sync_state;
    assign context_position[t] = position;
  end

  assign state = context_state;

  // CONTEXT READ
  // An abort that passes the update stage while the context is read leaves
  // the read value stale, so it is noted and applied with the word. The
  // forwarding and abort selects are found here too, to keep them out of
  // the loop.
  logic [1:0]  read_state;
  logic [16:0] read_position;
  logic        read_stale;
  logic        forward;
  logic        abort_here;

  always_ff @(posedge clk) begin
    read_state <= HUNT;
    read_position <= '0;
    read_stale <= 1'b0;
    abort_here <= 1'b0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (read_trib == 5'(t)) begin
        read_state <= context_state[t];
        read_position <= context_position[t];
        read_stale <= in_abort[t];
        abort_here <= read_abort[t];
      end
    end
    forward <= read_valid & in_valid & (read_trib == in_trib);
  end

  // FORWARDING
  logic [1:0]  state_start;
  logic [16:0] position;
  logic [1:0]  last_state;
  logic [16:0] last_position;

  always_comb begin
    if (abort_here) begin
      state_start = HUNT;
    end else if (forward) begin
      state_start = last_state;
    end else if (read_stale) begin
      state_start = HUNT;
    end else begin
      state_start = read_state;
    end
  end

  assign position = forward ? last_position : read_position;

  // THE LOOP
  logic        in_word;
  logic        chain;
  logic        frame_end;
  logic        loss;
  logic [16:0] exit_word;
  logic [16:0] exit_hunt;

  assign in_word = position[16:4] == '0;
  assign exit_word = in_exit[position[3:0]];
  assign exit_hunt = in_exit[in_lowest];

  always_comb begin
    state_next = state_start;
    position_next = position - 17'd16;
    frame_end = position[16:2] == 15'd4;
    chain = 1'b0;
    loss = 1'b0;
    if (state_start == HUNT) begin
      position_next = exit_hunt;
      frame_end = in_exit_end[in_lowest];
      chain = in_found;
      if (!in_found) begin
        state_next = HUNT;
      end else if (!in_all_good[in_lowest]) begin
        state_next = HUNT;
        loss = in_first_two[in_lowest];
      end else if (in_has_second[in_lowest]) begin
        state_next = SYNC;
      end else begin
        state_next = PRESYNC;
      end
    end else if (in_word) begin
      position_next = exit_word;
      frame_end = in_exit_end[position[3:0]];
      chain = 1'b1;
      if (in_all_good[position[3:0]]) begin
        state_next = SYNC;
      end else begin
        state_next = HUNT;
        loss = (state_start == SYNC) | in_good[position[3:0]];
      end
    end
  end

  // CHAIN OF THE WORD
  logic [3:0][3:0] entry;
  logic [3:0]      header;

  always_comb begin
    if (state_start == HUNT) begin
      entry[0] = in_lowest;
    end else begin
      entry[0] = position[3:0];
    end
    entry[1] = in_second[entry[0]];
    entry[2] = in_third[entry[0]];
    entry[3] = in_fourth[entry[0]];
    header[0] = chain;
    header[1] = chain & in_has_second[entry[0]];
    header[2] = chain & in_has_third[entry[0]];
    header[3] = chain & in_has_fourth[entry[0]];
  end

  // STAGE REGISTER
  logic [N_TRIB-1:0] loss_abort;

  for (genvar t = 0; t < N_TRIB; t++) begin : g_loss
    assign loss_abort[t] = in_valid & loss & (in_trib == 5'(t));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= '0;
      out_loss <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_abort <= in_abort | loss_abort;
      out_loss <= in_valid & loss;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= in_trib;
    out_data <= in_data;
    last_state <= state_next;
    last_position <= position_next;
    out_keep <= state_next != HUNT;
    out_from_hunt <= state_start == HUNT;
    out_header <= header;
    out_entry <= entry;
    out_frame_end <= frame_end;
    out_tail_header <= frame_end & (position_next[1:0] != 2'd3);
    out_tail_offset <= position_next[1:0];
    out_short <= in_short;
    out_long <= in_long;
  end

endmodule
