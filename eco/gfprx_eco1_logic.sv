// Channel enable logic added by the ECO to the routed 1.0 netlist.
module gfprx_eco1_logic (
  input  logic        clk_enable,       // own leaf beside the assembler's input register
  input  logic        clk_discards,     // own leaf beside the global counters
  input  logic        rst_n_enable,     // core reset, active low, at the assembler
  input  logic        rst_n_discards,   // core reset, active low, at the register file
  input  logic [4:0]  in_trib,          // D of u_assembler.in_q_trib
  input  logic        in_sop_b,         // D of u_assembler.in_q_sop_b in 1.0
  input  logic        in_valid_gated,   // D of u_assembler.in_q_valid
  input  logic [1:0]  state_n,          // QN of u_ring.u_regs.state
  input  logic        access_write_n,   // QN of u_ring.u_regs.access_write
  input  logic [15:0] access_addr_n,    // QN of u_ring.u_regs.access_addr
  input  logic [7:0]  access_wdata_n,   // QN of u_ring.u_regs.access_wdata[7:0]
  input  logic [31:0] ack_rdata_d,      // D of u_ring.u_regs.ack_rdata in 1.0
  output logic        in_q_sop_b_d,
  output logic [31:0] ack_rdata_next
);

  localparam int N_TRIB = 8;
  localparam logic [1:0] ACCESS = 2'd1;

  // REGISTER FILE SIDE
  logic [15:0] access_addr;
  logic        low_page;
  logic        load_read;
  logic        enable_write;

  assign access_addr = ~access_addr_n;
  assign low_page = access_addr[15:8] == 8'h00;
  assign load_read = (~state_n == ACCESS) && access_write_n;
  assign enable_write = (~state_n == ACCESS) && !access_write_n && low_page && access_addr[7:0] == 8'h21;

  // CHANNEL ENABLE
  logic [N_TRIB-1:0] channel_enable;
  logic              enable_sel;

  always_ff @(posedge clk_enable) begin
    if (!rst_n_enable) begin
      channel_enable <= '1;
    end else if (enable_write) begin
      channel_enable <= ~access_wdata_n[N_TRIB-1:0];
    end
  end

  assign enable_sel = (in_trib < 5'(N_TRIB)) ? channel_enable[in_trib[2:0]] : 1'b1;
  assign in_q_sop_b_d = in_sop_b && enable_sel;

  // DISCARDS
  logic        discard_q;
  logic [31:0] discards;

  always_ff @(posedge clk_discards) begin
    if (!rst_n_discards) begin
      discard_q <= 1'b0;
      discards <= '0;
    end else begin
      discard_q <= in_valid_gated && in_sop_b && !enable_sel;
      discards <= discards + 32'(discard_q);
    end
  end

  // READ DATA
  // Both registers are unmapped in 1.0, so their read value is ORed into
  // the 1.0 next state of ack_rdata, which is zero at these addresses.
  logic [31:0] read_terms;

  assign read_terms = ({32{low_page && access_addr[7:0] == 8'h21}} & 32'(channel_enable))
                    | ({32{low_page && access_addr[7:0] == 8'h0D}} & discards);
  assign ack_rdata_next = ack_rdata_d | ({32{load_read}} & read_terms);

endmodule
