// Payload area bytes of a word moved together from byte 0.
module gfprx_gfp_compact #(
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
  input  logic                  in_chain,
  input  logic                  in_frame_end,
  input  logic                  in_next_active,
  input  logic [2:0]            in_short_count,
  input  logic [15:0]           in_payload,
  input  logic [15:0][3:0]      in_shift,
  input  logic [4:0]            in_count,
  input  logic [4:0]            in_first_count,
  input  logic [4:0]            in_next_start,
  output logic                  out_valid,
  output logic [4:0]            out_trib,
  output logic [127:0]          out_data,       // payload area bytes from byte 0, then zero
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

  // SHIFT NETWORK
  // Byte b moves toward byte 0 by its shift, one bit of the shift per level,
  // lowest first. Shifts never fall along the bytes, so no two bytes meet.
  logic [4:0][15:0][7:0] level_byte;
  logic [4:0][15:0]      level_valid;
  logic [4:0][15:0][3:0] level_shift;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      level_byte[0][b] = in_data[127-8*b -: 8];
      level_valid[0][b] = in_payload[b];
      level_shift[0][b] = in_shift[b];
    end
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 16; b++) begin
        level_byte[k+1][b] = level_byte[k][b];
        level_valid[k+1][b] = level_valid[k][b] & ~level_shift[k][b][k];
        level_shift[k+1][b] = level_shift[k][b];
        if (b + (1 << k) < 16) begin
          if (level_valid[k][b + (1 << k)] & level_shift[k][b + (1 << k)][k]) begin
            level_byte[k+1][b] = level_byte[k][b + (1 << k)];
            level_valid[k+1][b] = 1'b1;
            level_shift[k+1][b] = level_shift[k][b + (1 << k)];
          end
        end
      end
    end
  end

  logic [127:0] packed_data;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      packed_data[127-8*b -: 8] = level_valid[4][b] ? level_byte[4][b] : 8'h00;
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
    out_data <= packed_data;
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
