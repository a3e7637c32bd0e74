// Byte map of a word: core header bytes, payload area bytes and their counts.
module gfprx_gfp_bytemap #(
  parameter int N_TRIB = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [4:0]            in_trib,
  input  logic [127:0]          in_data,
  input  logic [N_TRIB-1:0]     in_abort,
  input  logic                  in_keep,
  input  logic                  in_loss,
  input  logic                  in_from_hunt,
  input  logic [3:0]            in_header,
  input  logic [3:0][3:0]       in_entry,
  input  logic                  in_frame_end,
  input  logic                  in_tail_header,
  input  logic [1:0]            in_tail_offset,
  input  logic [15:0]           in_short,
  input  logic [15:0]           in_long,
  output logic [4:0]            map_trib,       // word between the two stages
  output logic                  out_valid,
  output logic [4:0]            out_trib,
  output logic [127:0]          out_data,
  output logic [N_TRIB-1:0]     out_abort,
  output logic                  out_keep,
  output logic                  out_loss,
  output logic                  out_from_hunt,
  output logic                  out_chain,      // a header is checked in the word
  output logic                  out_frame_end,
  output logic                  out_next_active, // the last header opens a client frame in SYNC
  output logic [2:0]            out_short_count, // short and reserved frames dropped
  output logic [15:0]           out_payload,    // byte b is payload area
  output logic [15:0][3:0]      out_shift,      // bytes before byte b that are not
  output logic [4:0]            out_count,      // payload bytes in the word
  output logic [4:0]            out_first_count, // of them before the first header
  output logic [4:0]            out_next_start  // payload index of the last header's first byte
);

  // STAGE 4: BYTE MASKS
  logic [3:0]  last;
  logic [2:0]  short_count;
  logic        next_active;
  logic [15:0] header_byte;
  logic [15:0] lead;
  logic [15:0] after;
  logic [15:0] payload;

  always_comb begin
    last = in_entry[0];
    for (int i = 1; i < 4; i++) begin
      if (in_header[i]) begin
        last = in_entry[i];
      end
    end
  end

  // Only headers checked in SYNC count, and in a word that starts in HUNT the
  // first header only takes the state to PRESYNC.
  always_comb begin
    short_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (in_header[i] & in_short[in_entry[i]] & ((i > 0) | ~in_from_hunt)) begin
        short_count = short_count + 3'd1;
      end
    end
  end

  assign next_active = in_header[0] & in_long[last] & (in_header[1] | ~in_from_hunt);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      header_byte[b] = in_tail_header & (5'(b) >= 5'd13 + 5'(in_tail_offset));
      for (int i = 0; i < 4; i++) begin
        if (in_header[i] & (5'(in_entry[i]) >= 5'(b)) & (5'(in_entry[i]) <= 5'(b + 3))) begin
          header_byte[b] = 1'b1;
        end
      end
      lead[b] = ~in_header[0] | (5'(b + 3) < 5'(in_entry[0]));
      after[b] = in_header[0] & (5'(b + 3) > 5'(last));
      payload[b] = ~header_byte[b] & ~(in_from_hunt & lead[b]);
    end
  end

  logic                  map_valid;
  logic [127:0]          map_data;
  logic [N_TRIB-1:0]     map_abort;
  logic                  map_keep;
  logic                  map_loss;
  logic                  map_from_hunt;
  logic                  map_chain;
  logic                  map_frame_end;
  logic                  map_next_active;
  logic [2:0]            map_short_count;
  logic [15:0]           map_payload;
  logic [15:0]           map_first;
  logic [15:0]           map_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
      map_abort <= '0;
      map_loss <= 1'b0;
    end else begin
      map_valid <= in_valid;
      map_abort <= in_abort;
      map_loss <= in_loss;
    end
  end

  always_ff @(posedge clk) begin
    map_trib <= in_trib;
    map_data <= in_data;
    map_keep <= in_keep;
    map_from_hunt <= in_from_hunt;
    map_chain <= in_header[0];
    map_frame_end <= in_frame_end;
    map_next_active <= next_active;
    map_short_count <= short_count;
    map_payload <= payload;
    map_first <= payload & lead;
    map_next <= payload & after;
  end

  // STAGE 5: COUNTS
  logic [15:0]      gap;
  logic [15:0][3:0] shift;
  logic [4:0]       count;
  logic [4:0]       first_count;
  logic [4:0]       next_count;

  assign gap = ~map_payload;

  always_comb begin
    shift[0] = 4'd0;
    for (int b = 1; b < 16; b++) begin
      shift[b] = shift[b-1] + 4'(gap[b-1]);
    end
    count = '0;
    first_count = '0;
    next_count = '0;
    for (int b = 0; b < 16; b++) begin
      count = count + 5'(map_payload[b]);
      first_count = first_count + 5'(map_first[b]);
      next_count = next_count + 5'(map_next[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= '0;
      out_loss <= 1'b0;
    end else begin
      out_valid <= map_valid;
      out_abort <= map_abort;
      out_loss <= map_loss;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= map_trib;
    out_data <= map_data;
    out_keep <= map_keep;
    out_from_hunt <= map_from_hunt;
    out_chain <= map_chain;
    out_frame_end <= map_frame_end;
    out_next_active <= map_next_active;
    out_short_count <= map_short_count;
    out_payload <= map_payload;
    out_shift <= shift;
    out_count <= count;
    out_first_count <= first_count;
    out_next_start <= count - next_count;
  end

endmodule
