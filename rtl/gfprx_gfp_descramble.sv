// Self-synchronous x^43 + 1 descrambler over the payload areas of each tributary.
module gfprx_gfp_descramble #(
  parameter int N_TRIB = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [4:0]            read_trib,      // tributary of the word one stage ahead
  input  logic                  in_valid,
  input  logic [4:0]            in_trib,
  input  logic [127:0]          in_data,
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
  output logic                  out_keep,
  output logic                  out_loss,
  output logic                  out_from_hunt,
  output logic                  out_chain,
  output logic                  out_frame_end,
  output logic                  out_next_active,
  output logic [2:0]            out_short_count,
  output logic [4:0]            out_count,
  output logic [4:0]            out_first_count,
  output logic [4:0]            out_next_start
);

  // HISTORY CONTEXT
  // Bit 42 is the oldest of the last 43 payload area bits. The history is
  // not reset, because a word that starts in HUNT takes it as zero.
  logic [N_TRIB-1:0]       history_clk;
  logic [N_TRIB-1:0]       history_enable;
  logic [N_TRIB-1:0]       history_write;
  logic [N_TRIB-1:0][42:0] history;
  logic [42:0]             history_next;

  for (genvar t = 0; t < N_TRIB; t++) begin : g_history
    assign history_write[t] = in_valid & (in_trib == 5'(t));
    assign history_enable[t] = history_write[t];

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (history_enable[t]),
      .scan_en (scan_en),
      .gclk    (history_clk[t])
    );

    logic [42:0] bits;

    always_ff @(posedge history_clk[t]) begin
      bits <= history_next;
    end

    assign history[t] = bits;
  end

  // CONTEXT READ
  // Aborts need no handling here. An aborted tributary is in HUNT at its
  // next word, which then starts from a cleared history.
  logic [42:0] read_history;

  always_ff @(posedge clk) begin
    read_history <= '0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (read_trib == 5'(t)) begin
        read_history <= history[t];
      end
    end
  end

  // FORWARDING
  logic        forward;
  logic [42:0] last_history;
  logic [42:0] history_start;

  always_ff @(posedge clk) begin
    forward <= in_valid & (read_trib == in_trib);
  end

  always_comb begin
    if (in_from_hunt) begin
      history_start = '0;
    end else if (forward) begin
      history_start = last_history;
    end else begin
      history_start = read_history;
    end
  end

  // DESCRAMBLING
  // The payload bytes sit from byte 0, so the bit 43 places earlier is at a
  // fixed place in {history, data}. Bytes past the count are not used.
  logic [170:0] stream;
  logic [127:0] clear_data;

  assign stream = {history_start, in_data};
  assign clear_data = in_data ^ stream[170:43];

  always_comb begin
    if (in_keep) begin
      history_next = 43'(stream >> (8 * (16 - in_count)));
    end else begin
      history_next = '0;
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= '0;
      out_loss <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_abort <= in_abort;
      out_loss <= in_loss;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= in_trib;
    out_data <= clear_data;
    last_history <= history_next;
    out_keep <= in_keep;
    out_from_hunt <= in_from_hunt;
    out_chain <= in_chain;
    out_frame_end <= in_frame_end;
    out_next_active <= in_next_active;
    out_short_count <= in_short_count;
    out_count <= in_count;
    out_first_count <= in_first_count;
    out_next_start <= in_next_start;
  end

endmodule
