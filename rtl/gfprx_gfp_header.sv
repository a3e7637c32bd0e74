// Core header candidates of a word at byte offsets -3 to 12.
module gfprx_gfp_header #(
  parameter int N_TRIB = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [4:0]            in_trib,
  input  logic [127:0]          in_data,
  input  logic [N_TRIB-1:0]     in_abort,
  output logic                  out_valid,
  output logic [4:0]            out_trib,
  output logic [127:0]          out_data,
  output logic [N_TRIB-1:0]     out_abort,
  output logic [15:0]           out_good,   // entry j is the header at offset j - 3
  output logic [15:0][16:0]     out_next,   // entry of the following header
  output logic [15:0]           out_short,  // PLI 1 to 11
  output logic [15:0]           out_long    // PLI 12 or more
);

  // TAIL CONTEXT
  // The last three bytes of the tributary's previous word hold the start of
  // headers at offsets -3 to -1. An abort empties the tail, so no header is
  // built from bytes on both sides of a gap.
  logic [N_TRIB-1:0]       tail_clk;
  logic [N_TRIB-1:0]       tail_enable;
  logic [N_TRIB-1:0]       tail_write;
  logic [N_TRIB-1:0][23:0] tail;
  logic [N_TRIB-1:0]       tail_valid;

  for (genvar t = 0; t < N_TRIB; t++) begin : g_tail
    assign tail_write[t] = in_valid & (in_trib == 5'(t));
    assign tail_enable[t] = rst | in_abort[t] | tail_write[t];

    gfprx_clock_gate u_gate (
      .clk     (clk),
      .enable  (tail_enable[t]),
      .scan_en (scan_en),
      .gclk    (tail_clk[t])
    );

    logic [23:0] bytes;
    logic        present;

    always_ff @(posedge tail_clk[t]) begin
      bytes <= in_data[23:0];
      present <= ~rst & tail_write[t];
    end

    assign tail[t] = bytes;
    assign tail_valid[t] = present;
  end

  // TAIL READ
  logic [23:0] tail_word;
  logic        tail_present;

  always_comb begin
    tail_word = '0;
    tail_present = 1'b0;
    for (int t = 0; t < N_TRIB; t++) begin
      if (in_trib == 5'(t)) begin
        tail_word = tail[t];
        tail_present = tail_valid[t] & ~in_abort[t];
      end
    end
  end

  // CANDIDATES
  logic [151:0]      window;
  logic [15:0]       good;
  logic [15:0][16:0] next;
  logic [15:0]       short_frame;
  logic [15:0]       long_frame;

  assign window = {tail_word, in_data};

  for (genvar j = 0; j < 16; j++) begin : g_entry
    logic [15:0] pli;
    logic [15:0] chec;
    logic [15:0] crc;
    logic        present;

    assign pli = window[151-8*j -: 16] ^ 16'hB6AB;
    assign chec = window[135-8*j -: 16] ^ 16'h31E0;

    gfprx_gfp_crc16 u_chec (
      .data (pli),
      .crc  (crc)
    );

    if (j < 3) begin : g_tail_entry
      assign present = tail_present;
    end else begin : g_word_entry
      assign present = 1'b1;
    end

    assign good[j] = present & (crc == chec);
    assign next[j] = 17'(j + 4) + {1'b0, pli};
    assign short_frame[j] = (pli != 16'd0) & (pli < 16'd12);
    assign long_frame[j] = pli >= 16'd12;
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= '0;
    end else begin
      out_valid <= in_valid;
      out_abort <= in_abort;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= in_trib;
    out_data <= in_data;
    out_good <= good;
    out_next <= next;
    out_short <= short_frame;
    out_long <= long_frame;
  end

endmodule
