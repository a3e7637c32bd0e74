// BUFFER READS, BACK TO BACK AND SPARSE
// Four channels send packets of 8 to 240 bytes, mostly one page of one to
// fifteen words each, so consecutive reads move over the banks. out_ready
// first stays high, then rises in one cycle of N for N = 2 to 9, then stays
// low for 300 cycles and rises once every 60 cycles, so that words wait in
// the output FIFO and each read follows a long idle gap. The idle frames
// keep the offered rate near a third of the port's, so no page runs out.
task automatic test_bank_reads();
  watchdog_us = 150.0;
  bring_up();
  calendar_round_robin(4);
  new_stream(17, 40);
  for (int t = 0; t < 4; t++) begin
    set_traffic(t, 8, 240, 98);
  end
  start_stream();
  wait_multiframe(2);
  wait_synced(0, 3, 10);

  // back to back
  wait_frames(1);

  // one word in N cycles
  for (int n = 2; n <= 9; n++) begin
    ready_every = n;
    wait_core(250);
  end

  // long gaps
  ready_every = 60;
  ready_low_cycles = 300;
  wait_core(300 + 12 * 60);

  // random
  ready_every = 1;
  ready_percent = 35;
  wait_frames(1);
  ready_percent = 100;
  finish_traffic(0, 3, 6);
  for (int c = 0; c < 4; c++) begin
    if (sb.packets[c] < 20) begin
      fail($sformatf("channel %0d delivered only %0d packets", c, sb.packets[c]));
    end
    if (sb.error_packets[c] != 0) begin
      fail($sformatf("channel %0d cut %0d packets", c, sb.error_packets[c]));
    end
  end
  $display("%0d words taken at the port, %0d cycles with a word waiting, %0d words after a gap of 50 cycles or more",
           port_words, held_cycles, gap_words);
  if (held_cycles < 1000 || gap_words < 10) begin
    fail("the sparse and gap phases did not hold words at the port");
  end
endtask

// REGISTERS AND COUNTERS HOLD
// The configuration registers, each written and then read back at once,
// after writes to the others, after 3000 idle core_clk cycles and through
// traffic. Counters are read after long idle gaps, with the lanes idle and
// under traffic, where each read must lie between the port's counts when
// the request was sent and when the reply came back.
function automatic bit [31:0] standby_pattern(int s);
  return {23'b0, (s % 3 != 0) ? 1'b1 : 1'b0, 3'b0, 5'((3 * s + 1) % n_trib)};
endfunction

task automatic check_configuration(bit [31:0] scratch, bit [31:0] enable, string when);
  reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, scratch, {"SCRATCH ", when});
  reg_expect(REG_CHANNEL_ENABLE, 32'hFFFF_FFFF, enable, {"CHANNEL_ENABLE ", when});
  reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, {"COMMIT ", when});
endtask

task automatic check_calendar_copies(bit [15:0] base, int table_trib [SLOTS], bit table_enable [SLOTS], string when);
  for (int s = 0; s < SLOTS; s++) begin
    reg_expect(base + 16'(s), 32'hFFFF_FFFF, {23'b0, table_enable[s], 3'b0, 5'(table_trib[s])},
               $sformatf("%0s[%0d] %0s", (base == REG_CAL_STANDBY) ? "CAL_STANDBY" : "CAL_ACTIVE", s, when));
  end
endtask

// A COUNT_LO read includes every event before the request and none after
// the reply, and COUNT_HI reads 0 while the counters are small.
task automatic check_counter_live(int channel, int index);
  longint low;
  longint high;
  longint value;
  low = (index == 0) ? port_packets[channel] : port_bytes[channel];
  read_counter(channel, index, value);
  high = (index == 0) ? port_packets[channel] : port_bytes[channel];
  if (value < low || value > high) begin
    fail($sformatf("channel %0d counter %0d reads %0d under traffic, the port counted %0d at the request and %0d at the reply",
                   channel, index, value, low, high));
  end
endtask

task automatic check_trib_status(int t);
  reg_expect(REG_TRIB_STATUS + 16'(t), 32'h7FFF_0031, {1'b0, 15'(gen.trib[t].period_words), 10'b0, 2'd2, 3'b0, 1'b1},
             $sformatf("TRIB_STATUS[%0d]", t));
endtask

task automatic test_register_hold();
  bit [31:0] scratch;
  bit [31:0] enable;
  bit [31:0] value;
  int last_omfi;
  watchdog_us = 150.0;
  bring_up();
  scratch = bench_random.next() | 32'h8000_0001;
  enable = all_channels() & ~(32'h1 << (n_trib - 1));

  // lanes idle: each register read back at once, after the others and after a gap
  reg_write(REG_SCRATCH, scratch);
  reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, scratch, "SCRATCH just written");
  reg_write(REG_CHANNEL_ENABLE, enable | ~all_channels());
  reg_expect(REG_CHANNEL_ENABLE, 32'hFFFF_FFFF, enable, "CHANNEL_ENABLE just written");
  for (int s = 0; s < SLOTS; s++) begin
    reg_write(REG_CAL_STANDBY + 16'(s), standby_pattern(s));
    reg_expect(REG_CAL_STANDBY + 16'(s), 32'hFFFF_FFFF, standby_pattern(s), $sformatf("CAL_STANDBY[%0d] just written", s));
  end
  check_configuration(scratch, enable, "after the other writes");
  wait_core(3000);
  check_configuration(scratch, enable, "after 3000 idle cycles");
  for (int s = 0; s < SLOTS; s++) begin
    reg_expect(REG_CAL_STANDBY + 16'(s), 32'hFFFF_FFFF, standby_pattern(s), $sformatf("CAL_STANDBY[%0d] after the gap", s));
  end
  for (int k = 0; k < 6; k++) begin
    check_counter(0, k, 0, 0);
    wait_core(500);
    check_counter(n_trib - 1, k, 0, 0);
  end

  // traffic on channels 0 to 2, the last channel disabled
  calendar_round_robin(3);
  new_stream(17, 40);
  model.set_enable(enable);
  for (int t = 0; t < 3; t++) begin
    set_traffic(t, 64, 1000, 0);
  end
  start_stream();
  wait_multiframe(2);
  wait_synced(0, 2, 10);
  for (int round = 0; round < 4; round++) begin
    for (int c = 0; c < 3; c++) begin
      check_counter_live(c, 0);
      check_counter_live(c, 1);
    end
    check_configuration(scratch, enable, $sformatf("under traffic, round %0d", round));
    if (round == 1) begin
      check_calendar_copies(REG_CAL_STANDBY, start_trib, start_enable, "under traffic");
      check_calendar_copies(REG_CAL_ACTIVE, start_trib, start_enable, "under traffic");
      for (int t = 0; t < 3; t++) begin
        check_trib_status(t);
      end
      check_counter(n_trib - 1, 2, 0, 0);
      check_counter(n_trib - 1, 5, 0, 0);
    end
    if (round == 2) begin
      wait_core(3000);
    end
  end
  finish_traffic(0, 2, 6);

  // lanes stopped: every value holds
  source_on = 0;
  wait_words(8);
  last_omfi = (gen.word_index >= 3 * ROW_WORDS + 1) ? gen.omfi_of(gen.frame_count) : gen.omfi_of(gen.frame_count - 1);
  wait_core(3000);
  for (int c = 0; c < 3; c++) begin
    check_counter(c, 0, sb.packets[c], sb.packets[c]);
    check_counter(c, 1, sb.bytes[c], sb.bytes[c]);
  end
  wait_core(3000);
  check_all_counters_exact(0, 2);
  check_configuration(scratch, enable, "with the lanes idle after traffic");
  check_calendar_copies(REG_CAL_STANDBY, start_trib, start_enable, "with the lanes idle");
  check_calendar_copies(REG_CAL_ACTIVE, start_trib, start_enable, "with the lanes idle");
  reg_read(REG_STATUS, value);
  if (value[2:0] != 3'b111 || value[12:8] != 5'(last_omfi)) begin
    fail($sformatf("STATUS with the lanes idle reads %08h, last OMFI sent %0d", value, last_omfi));
  end
  for (int index = 0; index < 16; index++) begin
    check_oh_word(index);
  end
  for (int t = 0; t < 3; t++) begin
    check_trib_status(t);
  end
endtask

task automatic check_all_counters_exact(int first, int last);
  for (int c = first; c <= last; c++) begin
    check_channel_counters(c);
  end
endtask

// One OH register, byte 15 of each row aside (JC and OMFI).
task automatic check_oh_word(int index);
  bit [31:0] value;
  bit [31:0] expected;
  int r;
  int i;
  r = index / 4;
  i = index % 4;
  reg_read(REG_OH + 16'(index), value);
  for (int b = 0; b < 4; b++) begin
    expected[31 - 8 * b -: 8] = (4 * i + b < 15) ? gen.overhead[r][4 * i + b] : value[31 - 8 * b -: 8];
  end
  if (value != expected) begin
    fail($sformatf("OH row %0d bytes %0d to %0d read %08h, sent %08h", r + 1, 4 * i, 4 * i + 3, value, expected));
  end
endtask

// RESETS WITH EVERY GROUP AWAY FROM ITS RESET VALUE
// Before each reset the configuration registers, the counters, the OH
// words, the status, the calendar and a pending commit all hold values
// other than their reset values, and pages wait behind out_ready. rst_n
// then stays low for the minimum length, 16 ring_clk cycles, and each
// domain's first access comes in its first cycle after the release.
function automatic bit lane_edge_near();
  longint phase;
  phase = (now_ps() - LANE_LOW * 1000.0) % LANE_PS;
  return phase < 100 || phase > LANE_PS - 100;
endfunction

task automatic release_and_read(bit core_last);
  fork
    begin
      @(negedge core_clk);
      if (core_last) begin
        core_run = 0;
        #8.0;
        while (lane_edge_near()) begin
          #0.2;
        end
        rst_n = 1;
        #60.0;
        core_run = 1;
      end else begin
        while (lane_edge_near()) begin
          @(negedge core_clk);
        end
        rst_n = 1;
      end
    end
    begin
      wait (rst_n === 1'b1);
      repeat (2) @(posedge ring_clk);
      ring_loss_allowed = 0;
      ring_rx.clear();
      reg_expect(REG_CHANNEL_ENABLE, 32'hFFFF_FFFF, all_channels(), "CHANNEL_ENABLE read in the ring's first cycle");
    end
  join
endtask

// Lanes offer marker words in reset and at the first lane_clk edge after
// rst_n rises, which must be ignored, and the first word of a frame at the
// second.
task automatic open_lanes_after_release();
  wait (rst_n === 1'b1);
  @(posedge lane_clk);
  lane_stray = 0;
  lane_gate = 1;
endtask

task automatic check_reset_values();
  reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after reset");
  reg_expect(REG_DISCARDS, 32'hFFFF_FFFF, 32'h0, "DISCARDS after reset");
  reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after reset");
  reg_expect(REG_STATUS, 32'h001F_1F07, 32'h000F_0000, "STATUS after reset");
  for (int i = 0; i < 6; i++) begin
    reg_expect(REG_MARKER_ERRORS + 16'(i), 32'hFFFF_FFFF, 32'h0, "global counter after reset");
  end
  for (int i = 0; i < 16; i++) begin
    reg_expect(REG_OH + 16'(i), 32'hFFFF_FFFF, 32'h0, $sformatf("OH register %0d after reset", i));
  end
  for (int t = 0; t < n_trib; t++) begin
    reg_expect(REG_TRIB_STATUS + 16'(t), 32'h7FFF_0031, 32'h0, $sformatf("TRIB_STATUS[%0d] after reset", t));
  end
  for (int s = 0; s < SLOTS; s++) begin
    reg_expect(REG_CAL_STANDBY + 16'(s), 32'hFFFF_FFFF, 32'h0, $sformatf("CAL_STANDBY[%0d] after reset", s));
    reg_expect(REG_CAL_ACTIVE + 16'(s), 32'hFFFF_FFFF, 32'h0, $sformatf("CAL_ACTIVE[%0d] after reset", s));
  end
  for (int c = 0; c < 3; c++) begin
    for (int k = 0; k < 6; k++) begin
      check_counter(c, k, 0, 0);
    end
  end
endtask

// Traffic with channel 2 disabled, a commit pending and pages queued, then
// rst_n in a burst.
task automatic busy_before_reset(bit [31:0] scratch, bit [31:0] enable);
  bit [31:0] value;
  int table_trib [SLOTS];
  bit table_enable [SLOTS];
  calendar_round_robin(3);
  new_stream(17, 40);
  reg_write(REG_CHANNEL_ENABLE, enable);
  model.set_enable(enable);
  for (int t = 0; t < 3; t++) begin
    set_traffic(t, 8, 1500, 0);
  end
  start_stream();
  wait_multiframe(2);
  wait_synced(0, 1, 10);
  for (int i = 0; i < 50 && model.discards_min < 2; i++) begin
    wait_words(200);
  end
  wait_words(200);
  reg_write(REG_SCRATCH, scratch);
  reg_read(REG_DISCARDS, value);
  if (value == 0 || value > model.discards_max) begin
    fail($sformatf("DISCARDS reads %0d before the reset, the model discarded up to %0d", value, model.discards_max));
  end
  reg_read(REG_STATUS, value);
  if (value[2:0] != 3'b111) begin
    fail($sformatf("STATUS before the reset reads %08h", value));
  end
  while (words_to_multiframe() < 3000) begin
    wait_words(100);
  end
  for (int s = 0; s < SLOTS; s++) begin
    table_trib[s] = (s + 1) % 3;
    table_enable[s] = 1;
  end
  write_calendar(table_trib, table_enable, 0, SLOTS - 1);
  reg_write(REG_COMMIT, 32'h1);
  reg_expect(REG_COMMIT, 32'h1, 32'h1, "COMMIT before the reset");
  ready_low_cycles = 1000000;
  wait_words(1500);
  ready_low_cycles = 0;
  while (burst_left == 0) begin
    @(negedge core_clk);
  end
  @(negedge core_clk);
  rst_n = 0;
  ring_loss_allowed = 1;
  sb.clear_counts();
  end_stream();
  #(16 * 2 * RING_HALF);
endtask

task automatic test_reset_hold();
  bit [31:0] scratch;
  bit [31:0] enable;
  longint words_at_reset;
  bit [31:0] value;
  watchdog_us = 200.0;
  bring_up();
  scratch = bench_random.next() | 32'h1;
  enable = all_channels() & ~32'h4;

  // together, with the lanes idle: every reset value
  busy_before_reset(scratch, enable);
  words_at_reset = port_words;
  release_and_read(0);
  check_reset_values();
  reg_expect(REG_CHANNEL_ENABLE, 32'hFFFF_FFFF, all_channels(), "CHANNEL_ENABLE after reset");
  if (port_words != words_at_reset) begin
    fail($sformatf("%0d words came out after the reset", port_words - words_at_reset));
  end

  // core released last: the ring's first request waits when core_clk restarts
  reg_write(REG_CHANNEL_ENABLE, enable);
  reg_write(REG_SCRATCH, scratch);
  @(negedge core_clk);
  rst_n = 0;
  ring_loss_allowed = 1;
  sb.clear_counts();
  #(16 * 2 * RING_HALF);
  release_and_read(1);
  reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after a reset with the core released last");

  // together, from traffic, with a frame's first word at the lanes' second edge
  scratch = scratch ^ 32'h5A5A_0000;
  busy_before_reset(scratch, enable);
  words_at_reset = port_words;
  calendar_round_robin(3);
  new_stream(17, 0);
  lane_stray = 1;
  lane_fifo.delete();
  feed_model = 1;
  source_on = 1;
  fork
    release_and_read(0);
    open_lanes_after_release();
  join
  reg_read(REG_STATUS, value);
  if (value[1] != 1'b1) begin
    fail($sformatf("no frame sync in the first frame after reset: STATUS reads %08h", value));
  end
  write_calendar(start_trib, start_enable, 0, SLOTS - 1);
  if (gen.multiframe_count > 0 || words_to_multiframe() < 200) begin
    fail("starting calendar is late for the first multiframe after the reset");
  end
  reg_write(REG_COMMIT, 32'h1);
  model.commit(start_trib, start_enable);
  for (int t = 0; t < 3; t++) begin
    set_traffic(t, 8, 1500, 0);
  end
  if (port_words != words_at_reset) begin
    fail($sformatf("%0d words came out after the reset", port_words - words_at_reset));
  end
  wait_multiframe(2);
  wait_synced(0, 2, 10);
  wait_frames(2);
  finish_traffic(0, 2, 6);
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'h0, "MARKER_ERRORS after the lanes' first words");
  reg_expect(REG_MARKER_ERRORS + 16'd3, 32'hFFFF_FFFF, 32'h0, "FRAME_LOSSES after the lanes' first words");
  reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after the last reset");
endtask

// RESET IN TRAFFIC, THEN EXACT COUNTERS
// Every channel carries packets of 8 to 48 bytes. Words first wait behind
// out_ready, then the port takes one in every cycle, so that each channel
// ends bursts faster than the sweeper takes its accumulators, and rst_n
// falls 100 cycles later, in mid-burst. After the minimum reset the same
// channels run again from a new stream, without the hold, and every
// counter must equal the port's counts of that traffic alone, so a
// statistics accumulator, a channel list or a queue entry that kept a
// value through the reset, or loads a cycle late, shows as a wrong count
// or a wrong packet. At N_TRIB = 20 a channel has one slot of the
// calendar, and its first packet can take a multiframe and more.
task automatic test_reset_counts();
  watchdog_us = 900.0;
  bring_up();
  calendar_round_robin(n_trib);
  new_stream(17, 40);
  for (int t = 0; t < n_trib; t++) begin
    set_traffic(t, 8, 48, 0);
  end
  start_stream();
  wait_multiframe(2);
  wait_synced(0, n_trib - 1, 45);
  ready_low_cycles = 1000000;
  wait_words(1200);
  ready_low_cycles = 0;
  wait_core(100);
  if (burst_left == 0) begin
    @(negedge core_clk);
    while (burst_left == 0) begin
      @(negedge core_clk);
    end
  end
  @(negedge core_clk);
  rst_n = 0;
  ring_loss_allowed = 1;
  sb.clear_counts();
  end_stream();
  #(16 * 2 * RING_HALF);

  calendar_round_robin(n_trib);
  new_stream(17, 0);
  lane_fifo.delete();
  feed_model = 1;
  source_on = 1;
  fork
    release_and_read(0);
    open_lanes_after_release();
  join
  write_calendar(start_trib, start_enable, 0, SLOTS - 1);
  if (gen.multiframe_count > 0 || words_to_multiframe() < 200) begin
    fail("starting calendar is late for the first multiframe after the reset");
  end
  reg_write(REG_COMMIT, 32'h1);
  model.commit(start_trib, start_enable);
  for (int t = 0; t < n_trib; t++) begin
    set_traffic(t, 8, 48, 0);
  end
  wait_multiframe(2);
  wait_synced(0, n_trib - 1, 45);
  wait_frames(2);
  finish_traffic(0, n_trib - 1, 8);
endtask

// RESETS AT FOUR SWEEPER POSITIONS
// The sweeper takes entry n of the statistics RAMs in core cycle n mod 64
// after the core leaves reset, so rst_n is made to fall at a chosen phase of
// the cycles counted from the last release. Every channel carries one-word
// packets, so each delivers a burst about every 30 cycles, and the four
// phases, 16 cycles apart, put every channel's accumulators at least 48
// cycles past their last take in one of the resets. After each reset every
// per-channel counter must read 0 once the zeroing pass and a whole sweep
// have gone by, with no traffic since.
localparam int SWEEP_PHASES = 4;

task automatic test_reset_sweep();
  longint last_burst [TRIB_MAX];
  longint fall_cycle;
  int phase;
  watchdog_us = 1200.0;
  bring_up();
  calendar_round_robin(n_trib);
  for (int round = 0; round < SWEEP_PHASES; round++) begin
    new_stream(17, 40);
    for (int t = 0; t < n_trib; t++) begin
      set_traffic(t, 8, 16, 0);
    end
    start_stream();
    wait_multiframe(2);
    wait_synced(0, n_trib - 1, 45);
    wait_frames(1);

    // fall at the round's phase, with every channel delivering
    phase = 8 + 16 * round;
    for (int c = 0; c < TRIB_MAX; c++) begin
      last_burst[c] = -1;
    end
    fork
      begin
        forever begin
          @(negedge core_clk);
          if (out_valid === 1'b1 && out_ready && out_channel < TRIB_MAX) begin
            last_burst[out_channel] = core_cycles;
          end
        end
      end
      begin
        wait_core(200);
        @(negedge core_clk);
        while (core_release_edges % 64 != phase) begin
          @(negedge core_clk);
        end
      end
    join_any
    disable fork;
    fall_cycle = core_cycles;
    rst_n = 0;
    ring_loss_allowed = 1;
    sb.clear_counts();
    end_stream();
    for (int c = 0; c < n_trib; c++) begin
      if (last_burst[c] < 0 || fall_cycle - last_burst[c] > 100) begin
        fail($sformatf("round %0d: channel %0d delivered no burst in the 100 cycles before the reset", round, c));
      end
    end
    #(16 * 2 * RING_HALF);

    release_and_read(0);
    wait_core(300);
    for (int c = 0; c < n_trib; c++) begin
      for (int k = 0; k < 6; k++) begin
        check_counter(c, k, 0, 0);
      end
    end
    $display("round %0d: rst_n fell at phase %0d of the sweep, every counter reads 0", round, phase);
  end
endtask

// GLOBAL EVENT COUNTERS THROUGH A RESET
// With the calendar empty of traffic, one lane's marker is cleared at a
// frame start (marker mismatch), every lane's marker is cleared at one
// (ODUC frame loss), one frame carries a wrong OMFI (multiframe loss) and
// one lane goes dead until the others overflow. Each counter must then read
// at least 1, and 0 after the minimum reset.
task automatic wait_aligned(string after);
  bit [31:0] value;
  for (int i = 0; i < 40; i++) begin
    reg_read(REG_STATUS, value);
    if (value[2:0] == 3'b111) begin
      return;
    end
    wait_words(200);
  end
  fail($sformatf("no multiframe lock after %s", after));
endtask

task automatic check_event_counter(bit [15:0] address, string name);
  bit [31:0] value;
  reg_read(address, value);
  if (value == 0) begin
    fail($sformatf("%s reads 0 after its event", name));
  end
endtask

task automatic test_event_counts();
  watchdog_us = 250.0;
  bring_up();
  calendar_round_robin(n_trib);
  new_stream(17, 40);
  start_stream();
  wait_multiframe(2);
  feed_model = 0;
  wait_aligned("the start");

  marker_flip_lane = 2;
  wait_frames(3);
  wait_aligned("a marker mismatch");
  drop_marker = 1;
  wait_frames(3);
  wait_aligned("a lost marker");
  gen.bad_omfi_frame = gen.frame_count + 1;
  wait_frames(5);
  wait_aligned("a wrong OMFI");
  lane_dead = 4'b0010;
  wait_words(1500);
  lane_dead = '0;
  wait_frames(3);
  wait_aligned("a dead lane");
  check_event_counter(REG_MARKER_ERRORS, "MARKER_ERRORS");
  check_event_counter(REG_OVERFLOWS, "OVERFLOWS");
  check_event_counter(REG_FRAME_LOSSES, "FRAME_LOSSES");
  check_event_counter(REG_MULTIFRAME_LOSSES, "MULTIFRAME_LOSSES");

  @(negedge core_clk);
  rst_n = 0;
  ring_loss_allowed = 1;
  end_stream();
  #(16 * 2 * RING_HALF);
  release_and_read(0);
  check_reset_values();
endtask

// SIZES THROUGH A RESET
// Tributary 2 owns slots 10 to 19 and carries traffic. rst_n falls while
// the source sends the frame with OMFI 1, and the source goes on with the
// same stream after the release, so the frame with OMFI 10, which passes
// after the multiframe has locked and before the next multiframe start,
// carries tributary 2's JC. The calendar committed after the reset leaves
// slots 10 to 19 disabled, so tributary 2 has had no slot since the reset
// and its active Cm must read 0 after the swap. The model is not fed after
// the reset; this run judges registers only.
task automatic test_reset_calendar();
  watchdog_us = 300.0;
  bring_up();
  for (int s = 0; s < SLOTS; s++) begin
    start_trib[s] = (s < 10) ? 0 : 2;
    start_enable[s] = 1;
  end
  new_stream(17, 40);
  set_traffic(0, 8, 1500, 0);
  set_traffic(2, 8, 1500, 0);
  start_stream();
  wait_multiframe(2);
  wait_synced(0, 0, 10);
  wait_synced(2, 2, 10);
  reg_expect(REG_TRIB_STATUS + 16'd2, 32'h0000_0031, 32'h0000_0021, "TRIB_STATUS[2] before the reset");
  while (gen.omfi_of(gen.frame_count) != 1) begin
    @(stepped);
  end
  @(negedge core_clk);
  rst_n = 0;
  ring_loss_allowed = 1;
  feed_model = 0;
  lane_gate = 0;
  lane_fifo.delete();
  #(16 * 2 * RING_HALF);

  for (int s = 0; s < SLOTS; s++) begin
    start_enable[s] = (s < 10);
  end
  fork
    release_and_read(0);
    open_lanes_after_release();
  join
  write_calendar(start_trib, start_enable, 0, SLOTS - 1);
  if (words_to_multiframe() < 200) begin
    fail("calendar is late for the first multiframe after the reset");
  end
  reg_write(REG_COMMIT, 32'h1);
  wait_multiframe(gen.multiframe_count + 1);
  wait_frames(2);
  reg_expect(REG_TRIB_STATUS + 16'd2, 32'h7FFF_0000, 32'h0, "TRIB_STATUS[2] Cm of a tributary without slots since the reset");
endtask

// RE-HUNTS UNDER LONG PACKETS
// Every channel carries packets of 260 to 600 bytes, so that most hold a
// full page when a re-hunt aborts every tributary. A cut then joins the
// held page and the open one in one cycle, and the scheduler's join queue
// fills far beyond its usual one or two entries. Ten re-hunts, a marker on
// one lane of a word between frame starts, come at different points of the
// queue's ring. Every packet and counter must match the model afterwards.
// At N_TRIB = 20 a channel's first packet after a start can take over 45
// frames. rehunt_joins spaces its re-hunts by 50 frames, so that every
// channel delivers again between them, and rehunt_close by 25, so that a
// re-hunt can meet a channel whose framer relocked in the frames before
// the model's restart.
task automatic rehunt_series(int spacing_frames);
  watchdog_us = 2000.0;
  bring_up();
  calendar_round_robin(n_trib);
  new_stream(17, 40);
  for (int t = 0; t < n_trib; t++) begin
    set_traffic(t, 260, 600, 0);
  end
  start_stream();
  wait_multiframe(2);
  model.resync_slack = 3;
  wait_synced(0, n_trib - 1, 90);
  for (int r = 0; r < 10; r++) begin
    wait_words(300 + 77 * r);
    rehunt_lane = r % 4;
    wait_frames(spacing_frames);
  end
  wait_frames(2);
  finish_traffic(0, n_trib - 1, 12);
endtask

task automatic test_rehunt_joins();
  rehunt_series(50);
endtask

task automatic test_rehunt_close();
  rehunt_series(25);
endtask
