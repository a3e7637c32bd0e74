// Control outputs known after a minimum-length reset from an unknown state.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HIGH = 0.470;
  localparam real CORE_LOW = 0.471;
  localparam real LANE_HIGH = 0.571;
  localparam real LANE_LOW = 0.572;
  localparam real RING_HALF = 2.0;
  localparam real RESET_LENGTH = 64.0;  // 16 ring_clk cycles
  localparam real CHECK_LENGTH = 5000.0;
  localparam int  REPORT_LIMIT = 10;

  // CLOCKS
  // Each clock starts at its own phase, so that no two edges meet at the
  // release.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  initial begin
    #0.13;
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.29 + 0.31 * lane);
      forever begin
        lane_clk[lane] = 1'b1;
        #(LANE_HIGH);
        lane_clk[lane] = 1'b0;
        #(LANE_LOW);
      end
    end
  end

  initial begin
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         out_valid;
  logic [127:0] out_data;
  logic [4:0]   out_channel;
  logic         out_sop;
  logic         out_eop;
  logic         out_error;
  logic [8:0]   out_bytes;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [12:0]  scan_out;

  gfprx dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_data     (32'h0),
    .lane0_valid    (1'b0),
    .lane0_marker   (1'b0),
    .lane1_clk      (lane_clk[1]),
    .lane1_data     (32'h0),
    .lane1_valid    (1'b0),
    .lane1_marker   (1'b0),
    .lane2_clk      (lane_clk[2]),
    .lane2_data     (32'h0),
    .lane2_valid    (1'b0),
    .lane2_marker   (1'b0),
    .lane3_clk      (lane_clk[3]),
    .lane3_data     (32'h0),
    .lane3_valid    (1'b0),
    .lane3_marker   (1'b0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_error      (out_error),
    .out_bytes      (out_bytes),
    .ring_clk       (ring_clk),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (13'h0),
    .scan_out       (scan_out)
  );

  // WATCHED OUTPUTS
  // scan_out is left out: in func it follows the last flop of each chain,
  // which may be a data flop without reset, and it carries no data there.
  localparam int WATCH_COUNT = 8;
  localparam string WATCH_NAME [WATCH_COUNT] = '{
    "out_valid", "out_sop", "out_eop", "out_error", "out_channel", "out_bytes",
    "ring_out_valid", "ring_out_data"
  };

  function automatic logic [15:0] watched(int index);
    case (index)
      0: return 16'(out_valid);
      1: return 16'(out_sop);
      2: return 16'(out_eop);
      3: return 16'(out_error);
      4: return 16'(out_channel);
      5: return 16'(out_bytes);
      6: return 16'(ring_out_valid);
      default: return 16'(ring_out_data);
    endcase
  endfunction

  function automatic string bit_list(logic [15:0] bits);
    string text = "";
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        text = {text, text == "" ? "" : " ", $sformatf("%0d", position)};
      end
    end
    return text;
  endfunction

  // SAMPLING
  // Core outputs are sampled at the falling edge of core_clk,
  // ring outputs at that of ring_clk.
  bit    checking = 1'b0;
  int    cycles [WATCH_COUNT];
  int    unknown [WATCH_COUNT];
  bit [15:0] unknown_bits [WATCH_COUNT];
  real   last_unknown [WATCH_COUNT];
  int    reported = 0;

  task automatic sample(int index);
    automatic logic [15:0] value = watched(index);
    automatic bit [15:0] bits = '0;
    cycles[index]++;
    if ($isunknown(value)) begin
      for (int position = 0; position < 16; position++) begin
        bits[position] = $isunknown(value[position]);
      end
      unknown[index]++;
      unknown_bits[index] |= bits;
      last_unknown[index] = $realtime;
      if (reported < REPORT_LIMIT) begin
        $display("%t  %s unknown in bits %s", $realtime, WATCH_NAME[index], bit_list(bits));
        reported++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      for (int index = 0; index < WATCH_COUNT; index++) begin
        if (index != 6 && index != 7) begin
          sample(index);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample(6);
      sample(7);
    end
  end

  // RESET AND CHECK
  initial begin
    automatic int start_unknown = 0;
    automatic int failed = 0;

    // The check means nothing unless the run starts from X.
    #1.0;
    for (int index = 0; index < WATCH_COUNT; index++) begin
      if ($isunknown(watched(index))) begin
        start_unknown++;
      end
    end
    $display("%t  %0d of %0d watched outputs unknown before reset acts", $realtime,
             start_unknown, WATCH_COUNT);

    #(RESET_LENGTH - 1.0);
    rst_n = 1'b1;
    $display("%t  rst_n released after %0.1f ns", $realtime, RESET_LENGTH);
    checking = 1'b1;
    #(CHECK_LENGTH);
    checking = 1'b0;

    for (int index = 0; index < WATCH_COUNT; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("%s unknown in %0d of %0d cycles, last at %0.3f ns, bits %s", WATCH_NAME[index],
                 unknown[index], cycles[index], last_unknown[index], bit_list(unknown_bits[index]));
      end else begin
        $display("%s known in all %0d cycles", WATCH_NAME[index], cycles[index]);
      end
    end

    if (start_unknown == 0) begin
      $display("RESET X FAIL: no output was unknown at the start, so the run did not start from X");
      $fatal(1, "reset X check not run");
    end else if (failed != 0) begin
      $display("RESET X FAIL: %0d of %0d outputs unknown after reset", failed, WATCH_COUNT);
      $fatal(1, "reset X check failed");
    end else begin
      $display("RESET X PASS: %0d outputs known for %0.0f ns after a %0.0f ns reset", WATCH_COUNT,
               CHECK_LENGTH, RESET_LENGTH);
    end
    $finish;
  end

endmodule
