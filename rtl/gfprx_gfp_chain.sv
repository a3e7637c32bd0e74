// Header chains through a word by pointer doubling, one table row per entry.
module gfprx_gfp_chain #(
  parameter int N_TRIB = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [4:0]            in_trib,
  input  logic [127:0]          in_data,
  input  logic [N_TRIB-1:0]     in_abort,
  input  logic [15:0]           in_good,
  input  logic [15:0][16:0]     in_next,
  input  logic [15:0]           in_short,
  input  logic [15:0]           in_long,
  output logic                  pair_valid,   // word between the two stages
  output logic [4:0]            pair_trib,
  output logic [N_TRIB-1:0]     pair_abort,
  output logic                  out_valid,
  output logic [4:0]            out_trib,
  output logic [127:0]          out_data,
  output logic [N_TRIB-1:0]     out_abort,
  output logic [15:0]           out_good,
  output logic [15:0]           out_first_two, // the first two headers exist and check
  output logic [15:0]           out_all_good,  // every header of the chain checks
  output logic [15:0][16:0]     out_exit,      // position in the next word
  output logic [15:0]           out_exit_end,  // the chain's last frame ends in this word
  output logic [15:0][3:0]      out_second,    // second, third and fourth header of the chain
  output logic [15:0][3:0]      out_third,
  output logic [15:0][3:0]      out_fourth,
  output logic [15:0]           out_has_second,
  output logic [15:0]           out_has_third,
  output logic [15:0]           out_has_fourth,
  output logic [15:0]           out_short,
  output logic [15:0]           out_long,
  output logic                  out_found,     // some entry checks
  output logic [3:0]            out_lowest     // lowest entry that checks
);

  // STAGE 2A: ONE AND TWO STEPS
  logic [15:0][3:0]  step;
  logic [15:0]       has_step;
  logic [15:0][16:0] leave;

  for (genvar j = 0; j < 16; j++) begin : g_step
    assign step[j] = in_next[j][3:0];
    assign has_step[j] = in_next[j][16:4] == '0;
    assign leave[j] = in_next[j] - 17'd16;
  end

  logic [15:0][3:0] pair_step;
  logic [15:0]      pair_has_step;
  logic [15:0][3:0] pair_two;
  logic [15:0]      pair_has_two;
  logic [15:0][3:0] pair_last;
  logic [15:0]      pair_all_good;
  logic [15:0]      pair_good;
  logic [15:0][16:0] pair_leave;
  logic [15:0]      pair_leave_end;
  logic [15:0]      pair_first_two;
  logic [15:0]      pair_short;
  logic [15:0]      pair_long;
  logic [127:0]     pair_data;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      pair_step[j] <= step[j];
      pair_has_step[j] <= has_step[j];
      pair_two[j] <= step[step[j]];
      pair_has_two[j] <= has_step[j] & has_step[step[j]];
      pair_last[j] <= has_step[j] ? step[j] : 4'(j);
      pair_all_good[j] <= in_good[j] & (~has_step[j] | in_good[step[j]]);
      pair_first_two[j] <= in_good[j] & has_step[j] & in_good[step[j]];
    end
    pair_good <= in_good;
    pair_leave <= leave;
    for (int j = 0; j < 16; j++) begin
      pair_leave_end[j] <= leave[j][16:2] == '0;
    end
    pair_short <= in_short;
    pair_long <= in_long;
    pair_trib <= in_trib;
    pair_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_abort <= '0;
    end else begin
      pair_valid <= in_valid;
      pair_abort <= in_abort;
    end
  end

  // STAGE 2B: FOUR STEPS
  logic [15:0][3:0] last;
  logic [3:0]       lowest;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      last[j] = pair_has_two[j] ? pair_last[pair_two[j]] : pair_last[j];
    end
  end

  always_comb begin
    lowest = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (pair_good[j]) begin
        lowest = 4'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      out_all_good[j] <= pair_all_good[j] & (~pair_has_two[j] | pair_all_good[pair_two[j]]);
      out_exit[j] <= pair_leave[last[j]];
      out_exit_end[j] <= pair_leave_end[last[j]];
      out_fourth[j] <= pair_step[pair_two[j]];
      out_has_fourth[j] <= pair_has_two[j] & pair_has_step[pair_two[j]];
    end
    out_good <= pair_good;
    out_first_two <= pair_first_two;
    out_second <= pair_step;
    out_third <= pair_two;
    out_has_second <= pair_has_step;
    out_has_third <= pair_has_two;
    out_short <= pair_short;
    out_long <= pair_long;
    out_found <= |pair_good;
    out_lowest <= lowest;
    out_trib <= pair_trib;
    out_data <= pair_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= '0;
    end else begin
      out_valid <= pair_valid;
      out_abort <= pair_abort;
    end
  end

endmodule
