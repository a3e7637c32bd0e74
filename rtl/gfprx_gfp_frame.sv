// Payload header check and client byte runs of each tributary's frames.
module gfprx_gfp_frame #(
  parameter int N_TRIB = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [4:0]            read_trib,      // tributary of the word one stage ahead
  input  logic                  in_valid,
  input  logic [4:0]            in_trib,
  input  logic [127:0]          in_data,        // descrambled payload area bytes from byte 0
  input  logic [N_TRIB-1:0]     in_abort,
  input  logic                  in_keep,
  input  logic                  in_loss,
  input  logic                  in_from_hunt,
  input  logic                  in_chain,
  input  logic                  in_frame_end,
  input  logic                  in_next_active,
  input  logic [2:0]            in_short_count,
  input  logic [4:0]            in_count,
  input  logic [4:0]            in_first_count,
  input  logic [4:0]            in_next_start,
  output logic                  out_valid,
  output logic [4:0]            out_trib,
  output logic [127:0]          out_data,
  output logic [N_TRIB-1:0]     out_abort,
  output logic                  out_loss,
  output logic [4:0]            out_len_a,
  output logic                  out_eop_a,
  output logic                  out_sop_b,
  output logic [4:0]            out_len_b,
  output logic                  out_eop_b,
  output logic [3:0]            out_gap,        // payload bytes between part a and part b
  output logic [2:0]            out_drop_count
);

  // FRAME CONTEXT
  // The context follows the frame that is open at the end of the word.
  // active marks a frame of 12 or more PLI bytes whose header was checked in
  // SYNC, seen counts its payload header bytes so far (up to 4), head keeps
  // the first three of them, and open is set once its packet has started.
  typedef struct packed {
    logic        active;
    logic [2:0]  seen;
    logic [23:0] head;
    logic        good;
    logic        open;
  } frame_t;

  logic [N_TRIB-1:0]         frame_clk;
  logic [N_TRIB-1:0]         frame_enable;
  logic [N_TRIB-1:0]         frame_write;
  frame_t [N_TRIB-1:0]       frame;
  frame_t                    frame_next;

  for (genvar t = 0; t < N_TRIB; t++) begin : g_frame
    assign frame_write[t] = in_valid & (in_trib == 5'(t));
    assign frame_enable[t] = frame_write[t];

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (frame_enable[t]),
      .scan_en (scan_en),
      .gclk    (frame_clk[t])
    );

    frame_t entry;

    always_ff @(posedge frame_clk[t]) begin
      entry <= frame_next;
    end

    assign frame[t] = entry;
  end

  // CONTEXT READ
  // Aborts need no handling here. An aborted tributary is in HUNT at its
  // next word, which then starts with no open frame.
  frame_t read_frame;

  always_ff @(posedge clk) begin
    read_frame <= '0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (read_trib == 5'(t)) begin
        read_frame <= frame[t];
      end
    end
  end

  // FORWARDING
  logic   forward;
  frame_t last_frame;
  frame_t current;

  always_ff @(posedge clk) begin
    forward <= in_valid & (read_trib == in_trib);
  end

  always_comb begin
    if (in_from_hunt) begin
      current = '0;
    end else if (forward) begin
      current = last_frame;
    end else begin
      current = read_frame;
    end
  end

  // OPEN FRAME
  logic [31:0] first_type;
  logic [15:0] first_crc;
  logic        first_type_good;
  logic        first_done;
  logic        first_checked;
  logic        first_good;
  logic [4:0]  first_skip;
  logic        first_run;
  logic [4:0]  first_length;
  logic        first_end;

  always_comb begin
    case (current.seen)
      3'd0:    first_type = in_data[127:96];
      3'd1:    first_type = {current.head[23:16], in_data[127:104]};
      3'd2:    first_type = {current.head[23:8], in_data[127:112]};
      default: first_type = {current.head, in_data[127:120]};
    endcase
  end

  gfprx_gfp_crc16 u_first_thec (
    .data (first_type[31:16]),
    .crc  (first_crc)
  );

  assign first_type_good = (first_crc == first_type[15:0]) & (first_type[31:29] == 3'd0) & (first_type[27:24] == 4'd0);
  assign first_skip = current.seen[2] ? 5'd0 : 5'd4 - 5'(current.seen);
  assign first_done = current.active & ~current.seen[2] & (in_first_count >= first_skip);
  assign first_checked = current.seen[2] | first_done;
  assign first_good = current.seen[2] ? current.good : first_type_good;
  assign first_run = current.active & first_checked & first_good & (in_first_count > first_skip);
  assign first_length = in_first_count - first_skip;
  assign first_end = in_chain | in_frame_end;

  // FRAME OF THE LAST HEADER
  logic [31:0] next_type;
  logic [15:0] next_crc;
  logic        next_type_good;
  logic [4:0]  next_count;
  logic        next_done;
  logic        next_run;

  logic [127:0] next_data;

  assign next_data = in_data << (8 * in_next_start);
  assign next_type = next_data[127:96];
  assign next_count = in_count - in_next_start;

  gfprx_gfp_crc16 u_next_thec (
    .data (next_type[31:16]),
    .crc  (next_crc)
  );

  assign next_type_good = (next_crc == next_type[15:0]) & (next_type[31:29] == 3'd0) & (next_type[27:24] == 4'd0);
  assign next_done = in_next_active & (next_count >= 5'd4);
  assign next_run = next_done & next_type_good & (next_count > 5'd4);

  // PARTS A AND B
  // A frame has at least 8 client bytes, so a packet that starts in the open
  // frame leaves no client bytes for the last header's frame in this word.
  logic       emit;
  logic [4:0] len_a;
  logic       eop_a;
  logic       sop_b;
  logic [4:0] len_b;
  logic       eop_b;
  logic [4:0] start_b;
  logic [2:0] drop_count;

  logic       first_bad;
  logic       next_bad;

  assign emit = in_valid & in_keep;
  assign first_bad = first_done & ~first_type_good;
  assign next_bad = next_done & ~next_type_good;

  always_comb begin
    len_a = 5'd0;
    eop_a = 1'b0;
    sop_b = 1'b0;
    len_b = 5'd0;
    eop_b = 1'b0;
    start_b = 5'd0;
    if (current.open & first_run) begin
      len_a = first_length;
      eop_a = first_end;
    end
    if (~current.open & first_run) begin
      sop_b = 1'b1;
      len_b = first_length;
      eop_b = first_end;
      start_b = first_skip;
    end else if (next_run) begin
      sop_b = 1'b1;
      len_b = next_count - 5'd4;
      eop_b = in_frame_end;
      start_b = in_next_start + 5'd4;
    end
    drop_count = in_short_count + 3'(first_bad) + 3'(next_bad);
  end

  // NEXT CONTEXT
  always_comb begin
    if (in_chain) begin
      frame_next.active = in_next_active;
      frame_next.seen = next_count[4:2] != 3'd0 ? 3'd4 : next_count[2:0];
      frame_next.head = next_type[31:8];
      frame_next.good = next_type_good;
      frame_next.open = next_run;
    end else begin
      frame_next.active = current.active;
      frame_next.seen = first_checked ? 3'd4 : current.seen + in_first_count[2:0];
      frame_next.head = first_type[31:8];
      frame_next.good = first_good;
      frame_next.open = current.open | first_run;
    end
    if (in_frame_end | ~in_keep) begin
      frame_next = '0;
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= '0;
      out_loss <= 1'b0;
      out_len_a <= '0;
      out_eop_a <= 1'b0;
      out_sop_b <= 1'b0;
      out_len_b <= '0;
      out_eop_b <= 1'b0;
      out_drop_count <= '0;
    end else begin
      out_valid <= in_valid;
      out_abort <= in_abort;
      out_loss <= in_loss;
      out_len_a <= emit ? len_a : 5'd0;
      out_eop_a <= emit & eop_a;
      out_sop_b <= emit & sop_b;
      out_len_b <= emit ? len_b : 5'd0;
      out_eop_b <= emit & eop_b;
      out_drop_count <= emit ? drop_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= in_trib;
    out_data <= in_data;
    out_gap <= 4'(start_b - len_a);
    last_frame <= frame_next;
  end

endmodule
