// GFP-F delineator: cHEC hunt, header chain, descrambling and client bytes.
module gfprx_gfp #(
  parameter int N_TRIB = 14
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [4:0]             in_trib,
  input  logic [127:0]           in_data,
  input  logic [N_TRIB-1:0]      in_abort,
  output logic                   out_valid,
  output logic [4:0]             out_trib,
  output logic [127:0]           out_data,   // client bytes from byte 0: part a, then part b
  output logic [4:0]             out_len_a,  // bytes of the open packet
  output logic                   out_eop_a,
  output logic                   out_sop_b,  // a new packet starts after part a
  output logic [4:0]             out_len_b,
  output logic                   out_eop_b,
  output logic [N_TRIB-1:0]      out_abort,
  output logic [N_TRIB-1:0][1:0] state,      // 0 HUNT, 1 PRESYNC, 2 SYNC
  output logic                   drop_valid,
  output logic [4:0]             drop_chan,
  output logic [2:0]             drop_count, // frames dropped in this cycle
  output logic                   loss_valid,
  output logic [4:0]             loss_chan
);

  // INPUT REGISTER
  logic              word_valid;
  logic [4:0]        word_trib;
  logic [127:0]      word_data;
  logic [N_TRIB-1:0] word_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_abort <= '0;
    end else begin
      word_valid <= in_valid;
      word_abort <= in_abort;
    end
  end

  always_ff @(posedge clk) begin
    word_trib <= in_trib;
    word_data <= in_data;
  end

  // STAGE 1: HEADER CANDIDATES
  logic              cand_valid;
  logic [4:0]        cand_trib;
  logic [127:0]      cand_data;
  logic [N_TRIB-1:0] cand_abort;
  logic [15:0]       cand_good;
  logic [15:0][16:0] cand_next;
  logic [15:0]       cand_short;
  logic [15:0]       cand_long;

  gfprx_gfp_header #(
    .N_TRIB (N_TRIB)
  ) u_header (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (word_valid),
    .in_trib   (word_trib),
    .in_data   (word_data),
    .in_abort  (word_abort),
    .out_valid (cand_valid),
    .out_trib  (cand_trib),
    .out_data  (cand_data),
    .out_abort (cand_abort),
    .out_good  (cand_good),
    .out_next  (cand_next),
    .out_short (cand_short),
    .out_long  (cand_long)
  );

  // STAGE 2: CHAIN TABLES
  logic              pair_valid;
  logic [4:0]        pair_trib;
  logic [N_TRIB-1:0] pair_abort;
  logic              table_valid;
  logic [4:0]        table_trib;
  logic [127:0]      table_data;
  logic [N_TRIB-1:0] table_abort;
  logic [15:0]       table_good;
  logic [15:0]       table_first_two;
  logic [15:0]       table_all_good;
  logic [15:0][16:0] table_exit;
  logic [15:0]       table_exit_end;
  logic [15:0][3:0]  table_second;
  logic [15:0][3:0]  table_third;
  logic [15:0][3:0]  table_fourth;
  logic [15:0]       table_has_second;
  logic [15:0]       table_has_third;
  logic [15:0]       table_has_fourth;
  logic [15:0]       table_short;
  logic [15:0]       table_long;
  logic              table_found;
  logic [3:0]        table_lowest;

  gfprx_gfp_chain #(
    .N_TRIB (N_TRIB)
  ) u_chain (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (cand_valid),
    .in_trib        (cand_trib),
    .in_data        (cand_data),
    .in_abort       (cand_abort),
    .in_good        (cand_good),
    .in_next        (cand_next),
    .in_short       (cand_short),
    .in_long        (cand_long),
    .pair_valid     (pair_valid),
    .pair_trib      (pair_trib),
    .pair_abort     (pair_abort),
    .out_valid      (table_valid),
    .out_trib       (table_trib),
    .out_data       (table_data),
    .out_abort      (table_abort),
    .out_good       (table_good),
    .out_first_two  (table_first_two),
    .out_all_good   (table_all_good),
    .out_exit       (table_exit),
    .out_exit_end   (table_exit_end),
    .out_second     (table_second),
    .out_third      (table_third),
    .out_fourth     (table_fourth),
    .out_has_second (table_has_second),
    .out_has_third  (table_has_third),
    .out_has_fourth (table_has_fourth),
    .out_short      (table_short),
    .out_long       (table_long),
    .out_found      (table_found),
    .out_lowest     (table_lowest)
  );

  // STAGE 3: DELINEATION
  logic              sync_valid;
  logic [4:0]        sync_trib;
  logic [127:0]      sync_data;
  logic [N_TRIB-1:0] sync_abort;
  logic              sync_keep;
  logic              sync_loss;
  logic              sync_from_hunt;
  logic [3:0]        sync_header;
  logic [3:0][3:0]   sync_entry;
  logic              sync_frame_end;
  logic              sync_tail_header;
  logic [1:0]        sync_tail_offset;
  logic [15:0]       sync_short;
  logic [15:0]       sync_long;

  gfprx_gfp_sync #(
    .N_TRIB (N_TRIB)
  ) u_sync (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_valid      (pair_valid),
    .read_trib       (pair_trib),
    .read_abort      (pair_abort),
    .in_valid        (table_valid),
    .in_trib         (table_trib),
    .in_data         (table_data),
    .in_abort        (table_abort),
    .in_good         (table_good),
    .in_first_two    (table_first_two),
    .in_all_good     (table_all_good),
    .in_exit         (table_exit),
    .in_exit_end     (table_exit_end),
    .in_second       (table_second),
    .in_third        (table_third),
    .in_fourth       (table_fourth),
    .in_has_second   (table_has_second),
    .in_has_third    (table_has_third),
    .in_has_fourth   (table_has_fourth),
    .in_short        (table_short),
    .in_long         (table_long),
    .in_found        (table_found),
    .in_lowest       (table_lowest),
    .out_valid       (sync_valid),
    .out_trib        (sync_trib),
    .out_data        (sync_data),
    .out_abort       (sync_abort),
    .out_keep        (sync_keep),
    .out_loss        (sync_loss),
    .out_from_hunt   (sync_from_hunt),
    .out_header      (sync_header),
    .out_entry       (sync_entry),
    .out_frame_end   (sync_frame_end),
    .out_tail_header (sync_tail_header),
    .out_tail_offset (sync_tail_offset),
    .out_short       (sync_short),
    .out_long        (sync_long),
    .state           (state)
  );

  // STAGES 4 AND 5: BYTE MAP
  logic [4:0]        map_trib;
  logic              byte_valid;
  logic [4:0]        byte_trib;
  logic [127:0]      byte_data;
  logic [N_TRIB-1:0] byte_abort;
  logic              byte_keep;
  logic              byte_loss;
  logic              byte_from_hunt;
  logic              byte_chain;
  logic              byte_frame_end;
  logic              byte_next_active;
  logic [2:0]        byte_short_count;
  logic [15:0]       byte_payload;
  logic [15:0][3:0]  byte_shift;
  logic [4:0]        byte_count;
  logic [4:0]        byte_first_count;
  logic [4:0]        byte_next_start;

  gfprx_gfp_bytemap #(
    .N_TRIB (N_TRIB)
  ) u_bytemap (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (sync_valid),
    .in_trib         (sync_trib),
    .in_data         (sync_data),
    .in_abort        (sync_abort),
    .in_keep         (sync_keep),
    .in_loss         (sync_loss),
    .in_from_hunt    (sync_from_hunt),
    .in_header       (sync_header),
    .in_entry        (sync_entry),
    .in_frame_end    (sync_frame_end),
    .in_tail_header  (sync_tail_header),
    .in_tail_offset  (sync_tail_offset),
    .in_short        (sync_short),
    .in_long         (sync_long),
    .map_trib        (map_trib),
    .out_valid       (byte_valid),
    .out_trib        (byte_trib),
    .out_data        (byte_data),
    .out_abort       (byte_abort),
    .out_keep        (byte_keep),
    .out_loss        (byte_loss),
    .out_from_hunt   (byte_from_hunt),
    .out_chain       (byte_chain),
    .out_frame_end   (byte_frame_end),
    .out_next_active (byte_next_active),
    .out_short_count (byte_short_count),
    .out_payload     (byte_payload),
    .out_shift       (byte_shift),
    .out_count       (byte_count),
    .out_first_count (byte_first_count),
    .out_next_start  (byte_next_start)
  );

  // STAGE 6: COMPACTION
  logic              pack_valid;
  logic [4:0]        pack_trib;
  logic [127:0]      pack_data;
  logic [N_TRIB-1:0] pack_abort;
  logic              pack_keep;
  logic              pack_loss;
  logic              pack_from_hunt;
  logic              pack_chain;
  logic              pack_frame_end;
  logic              pack_next_active;
  logic [2:0]        pack_short_count;
  logic [4:0]        pack_count;
  logic [4:0]        pack_first_count;
  logic [4:0]        pack_next_start;

  gfprx_gfp_compact #(
    .N_TRIB (N_TRIB)
  ) u_compact (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (byte_valid),
    .in_trib         (byte_trib),
    .in_data         (byte_data),
    .in_abort        (byte_abort),
    .in_keep         (byte_keep),
    .in_loss         (byte_loss),
    .in_from_hunt    (byte_from_hunt),
    .in_chain        (byte_chain),
    .in_frame_end    (byte_frame_end),
    .in_next_active  (byte_next_active),
    .in_short_count  (byte_short_count),
    .in_payload      (byte_payload),
    .in_shift        (byte_shift),
    .in_count        (byte_count),
    .in_first_count  (byte_first_count),
    .in_next_start   (byte_next_start),
    .out_valid       (pack_valid),
    .out_trib        (pack_trib),
    .out_data        (pack_data),
    .out_abort       (pack_abort),
    .out_keep        (pack_keep),
    .out_loss        (pack_loss),
    .out_from_hunt   (pack_from_hunt),
    .out_chain       (pack_chain),
    .out_frame_end   (pack_frame_end),
    .out_next_active (pack_next_active),
    .out_short_count (pack_short_count),
    .out_count       (pack_count),
    .out_first_count (pack_first_count),
    .out_next_start  (pack_next_start)
  );

  // STAGE 7: DESCRAMBLER
  logic              clear_valid;
  logic [4:0]        clear_trib;
  logic [127:0]      clear_data;
  logic [N_TRIB-1:0] clear_abort;
  logic              clear_keep;
  logic              clear_loss;
  logic              clear_from_hunt;
  logic              clear_chain;
  logic              clear_frame_end;
  logic              clear_next_active;
  logic [2:0]        clear_short_count;
  logic [4:0]        clear_count;
  logic [4:0]        clear_first_count;
  logic [4:0]        clear_next_start;

  gfprx_gfp_descramble #(
    .N_TRIB (N_TRIB)
  ) u_descramble (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_trib       (byte_trib),
    .in_valid        (pack_valid),
    .in_trib         (pack_trib),
    .in_data         (pack_data),
    .in_abort        (pack_abort),
    .in_keep         (pack_keep),
    .in_loss         (pack_loss),
    .in_from_hunt    (pack_from_hunt),
    .in_chain        (pack_chain),
    .in_frame_end    (pack_frame_end),
    .in_next_active  (pack_next_active),
    .in_short_count  (pack_short_count),
    .in_count        (pack_count),
    .in_first_count  (pack_first_count),
    .in_next_start   (pack_next_start),
    .out_valid       (clear_valid),
    .out_trib        (clear_trib),
    .out_data        (clear_data),
    .out_abort       (clear_abort),
    .out_keep        (clear_keep),
    .out_loss        (clear_loss),
    .out_from_hunt   (clear_from_hunt),
    .out_chain       (clear_chain),
    .out_frame_end   (clear_frame_end),
    .out_next_active (clear_next_active),
    .out_short_count (clear_short_count),
    .out_count       (clear_count),
    .out_first_count (clear_first_count),
    .out_next_start  (clear_next_start)
  );

  // STAGE 8: PAYLOAD HEADERS AND CLIENT RUNS
  logic              run_valid;
  logic [4:0]        run_trib;
  logic [127:0]      run_data;
  logic [N_TRIB-1:0] run_abort;
  logic              run_loss;
  logic [4:0]        run_len_a;
  logic              run_eop_a;
  logic              run_sop_b;
  logic [4:0]        run_len_b;
  logic              run_eop_b;
  logic [3:0]        run_gap;
  logic [2:0]        run_drop_count;

  gfprx_gfp_frame #(
    .N_TRIB (N_TRIB)
  ) u_frame (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_trib       (pack_trib),
    .in_valid        (clear_valid),
    .in_trib         (clear_trib),
    .in_data         (clear_data),
    .in_abort        (clear_abort),
    .in_keep         (clear_keep),
    .in_loss         (clear_loss),
    .in_from_hunt    (clear_from_hunt),
    .in_chain        (clear_chain),
    .in_frame_end    (clear_frame_end),
    .in_next_active  (clear_next_active),
    .in_short_count  (clear_short_count),
    .in_count        (clear_count),
    .in_first_count  (clear_first_count),
    .in_next_start   (clear_next_start),
    .out_valid       (run_valid),
    .out_trib        (run_trib),
    .out_data        (run_data),
    .out_abort       (run_abort),
    .out_loss        (run_loss),
    .out_len_a       (run_len_a),
    .out_eop_a       (run_eop_a),
    .out_sop_b       (run_sop_b),
    .out_len_b       (run_len_b),
    .out_eop_b       (run_eop_b),
    .out_gap         (run_gap),
    .out_drop_count  (run_drop_count)
  );

  // STAGE 9: OUTPUT
  // Part a is the start of the payload bytes, and part b follows it after
  // run_gap payload header or dropped frame bytes.
  logic [127:0] shifted;
  logic [127:0] client;
  logic [4:0]   length;

  assign shifted = run_data << (8 * run_gap);
  assign length = run_len_a + run_len_b;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      if (5'(b) < run_len_a) begin
        client[127-8*b -: 8] = run_data[127-8*b -: 8];
      end else if (5'(b) < length) begin
        client[127-8*b -: 8] = shifted[127-8*b -: 8];
      end else begin
        client[127-8*b -: 8] = 8'h00;
      end
    end
  end

  logic [N_TRIB-1:0] run_trib_bit;

  for (genvar t = 0; t < N_TRIB; t++) begin : g_trib_bit
    assign run_trib_bit[t] = run_trib == 5'(t);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_len_a <= '0;
      out_eop_a <= 1'b0;
      out_sop_b <= 1'b0;
      out_len_b <= '0;
      out_eop_b <= 1'b0;
      out_abort <= '0;
      drop_valid <= 1'b0;
      drop_count <= '0;
      loss_valid <= 1'b0;
    end else begin
      out_valid <= run_valid & (length != 5'd0);
      out_len_a <= run_len_a;
      out_eop_a <= run_eop_a;
      out_sop_b <= run_sop_b;
      out_len_b <= run_len_b;
      out_eop_b <= run_eop_b;
      out_abort <= run_abort;
      drop_valid <= run_valid & (run_drop_count != 3'd0);
      drop_count <= run_drop_count;
      loss_valid <= run_loss;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= run_trib;
    out_data <= client;
    drop_chan <= run_trib;
    loss_chan <= run_trib;
  end

endmodule
