// Scan shift through every chain of the stitched netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Chain table written from the stitch's chain list and the netlist:
  // {listed length, traced length, inverting}.
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 5.0;  // 200 MHz on every clock port
  localparam real DRIVE_TIME = 0.5;
  localparam real STROBE_TIME = 2.0;
  localparam real RISE_TIME = 2.5;

  localparam int SEGMENT_COUNT = 7;

  // LONGEST CHAIN
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_TABLE[chain][0] > longest) begin
        longest = CHAIN_TABLE[chain][0];
      end
    end
    return longest;
  endfunction

  localparam int SEGMENT = longest_chain() + 16;
  localparam int CYCLES = SEGMENT_COUNT * SEGMENT;

  // DUT PORTS
  logic         shift_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [12:0]  scan_in = '0;
  logic [12:0]  scan_out;
  logic         out_valid;
  logic [127:0] out_data;
  logic [4:0]   out_channel;
  logic         out_sop;
  logic         out_eop;
  logic         out_error;
  logic [8:0]   out_bytes;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  gfprx dut (
    .core_clk       (shift_clk),
    .rst_n          (rst_n),
    .lane0_clk      (shift_clk),
    .lane0_data     (32'h0),
    .lane0_valid    (1'b0),
    .lane0_marker   (1'b0),
    .lane1_clk      (shift_clk),
    .lane1_data     (32'h0),
    .lane1_valid    (1'b0),
    .lane1_marker   (1'b0),
    .lane2_clk      (shift_clk),
    .lane2_data     (32'h0),
    .lane2_valid    (1'b0),
    .lane2_marker   (1'b0),
    .lane3_clk      (shift_clk),
    .lane3_data     (32'h0),
    .lane3_valid    (1'b0),
    .lane3_marker   (1'b0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_error      (out_error),
    .out_bytes      (out_bytes),
    .ring_clk       (shift_clk),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERNS
  // Each segment is longer than every chain. The first fills the chains
  // with zeros, so that the walking one in the second shows the latency.
  // The last is a 16-bit LFSR per chain, seeded by the chain number.
  function automatic bit pattern_bit(int cycle, logic [15:0] random);
    int segment = cycle / SEGMENT;
    int offset = cycle % SEGMENT;
    case (segment)
      0: return 1'b0;
      1: return offset == 0;
      2: return 1'b1;
      3: return offset != 0;
      4: return offset[0];
      5: return offset[1];
      default: return random[0];
    endcase
  endfunction

  // SHIFT
  // A tester cycle starts at the falling edge. scan_in changes early in the
  // cycle and scan_out is strobed just before the rising edge, so a bit
  // driven in cycle c is seen at cycle c + length whether or not the chain
  // starts with falling-edge flops.
  bit   driven [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES];

  initial begin
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $display("SCAN SHIFT FAIL: %0d chains listed for %0d scan ports", CHAIN_COUNT, $bits(scan_in));
      $fatal(1, "chain list does not match the scan ports");
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic logic [15:0] random = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        driven[chain][cycle] = pattern_bit(cycle, random);
        random = {1'b0, random[15:1]} ^ (random[0] ? 16'hB400 : 16'h0);
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(DRIVE_TIME);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = driven[chain][cycle];
      end
      #(STROBE_TIME - DRIVE_TIME);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(RISE_TIME - STROBE_TIME);
      shift_clk = 1'b1;
      #(SHIFT_PERIOD - RISE_TIME);
      shift_clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // CHECK
  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int   listed = CHAIN_TABLE[chain][0];
      int   traced = CHAIN_TABLE[chain][1];
      bit   inverting = CHAIN_TABLE[chain][2][0];
      logic level = seen[chain][SEGMENT - 1];
      int   latency = -1;
      int   mismatches = 0;
      int   first_mismatch = -1;
      string problem = "";

      // Latency of the walking one, against the level that the fill left.
      for (int cycle = SEGMENT + 1; cycle < 2 * SEGMENT && latency < 0; cycle++) begin
        if (seen[chain][cycle] !== level) begin
          latency = cycle - SEGMENT;
        end
      end

      // Every cycle once the chain is full.
      for (int cycle = listed; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (driven[chain][cycle - listed] ^ inverting)) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      if (traced != listed) begin
        problem = $sformatf("%s, netlist trace gives %0d flops", problem, traced);
      end
      if ($isunknown(level)) begin
        problem = $sformatf("%s, scan_out is %b after the fill", problem, level);
      end else if (level !== inverting) begin
        problem = $sformatf("%s, polarity %s, expected %s", problem,
                            level ? "inverting" : "true", inverting ? "inverting" : "true");
      end
      if (latency != listed) begin
        problem = $sformatf("%s, latency %0d", problem, latency);
      end
      if (mismatches != 0) begin
        problem = $sformatf("%s, %0d of %0d cycles differ from cycle %0d on (seen %b, expected %b)",
                            problem, mismatches, CYCLES - listed, first_mismatch,
                            seen[chain][first_mismatch],
                            driven[chain][first_mismatch - listed] ^ inverting);
      end

      $display("chain %2d  scan_in[%0d] to scan_out[%0d]  length %4d  latency %4d  %s  %s",
               chain, chain, chain, listed, latency, inverting ? "inverting" : "true     ",
               problem == "" ? "ok" : {"FAIL", problem});
      if (problem != "") begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAIN_COUNT, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end
  endtask

endmodule
