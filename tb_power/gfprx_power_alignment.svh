// ALIGNMENT LOST AND REVISION
// STATUS bit 21 (from release 1.5) and the CONFIG revision, judged at the ports
// against the model's bit. A re-hunt is caused by lane 0's marker on a
// word between frame starts.
localparam bit [31:0] STATUS_LOST = 32'h0020_0000;
localparam bit [31:0] STATUS_FIXED = 32'h001F_0007;   // status bits that hold while the lanes stay locked
localparam bit [15:0] REG_LANE_RESETS = 16'h000A;
localparam int ALIGNMENT_DEPTH_CYCLES = 10;            // lane pins to the count

// Frame word index of a future step's word, while the source runs without
// idle steps.
function automatic int step_index(longint step);
  return int'((longint'(gen.word_index) + step - source_step - 1) % FRAME_WORDS);
endfunction

function automatic bit rehunt_index_ok(longint step);
  int index;
  index = step_index(step);
  return index >= REHUNT_FIRST_INDEX && index <= REHUNT_LAST_INDEX;
endfunction

// Places a re-hunt on the first suitable step from `earliest` on and
// watches the lane edge that takes its word.
function automatic longint rehunt_at(longint earliest);
  longint step;
  step = earliest;
  while (!rehunt_index_ok(step)) begin
    step++;
  end
  rehunt_step = step;
  watch_step = step;
  watch_capture_ps = -1;
  return step;
endfunction

task automatic wait_captured();
  while (watch_capture_ps < 0) begin
    @(stepped);
  end
endtask

task automatic check_lost(string when);
  bit [31:0] value;
  reg_read(REG_STATUS, value);
  if (!model.alignment_allowed(value[21])) begin
    fail($sformatf("%s: STATUS reads %08h, alignment lost expected %0d", when, value, model.alignment_lost));
  end
endtask

task automatic wait_deskew(string after);
  bit [31:0] value;
  for (int i = 0; i < 60; i++) begin
    reg_read(REG_STATUS, value);
    if (value[0]) begin
      return;
    end
    wait_words(100);
  end
  fail($sformatf("deskew not aligned after %s", after));
endtask

task automatic clear_lost(bit [31:0] value, string when);
  reg_write(REG_STATUS, value);
  model.status_write(value);
  check_lost(when);
endtask

// EVENTS IN TRAFFIC
// Four channels carry packets of 64 to 1000 bytes. An ODUC frame loss and a
// multiframe loss must leave the bit clear, and a marker mismatch must set
// it. Writes with bit 21 clear, writes of bit 21 to other addresses and a
// read whose data has bit 21 set leave it, and the other STATUS bits do not
// change under writes. A write with bit 21 set clears it, and a write never
// sets it. Every packet and counter is then checked against the model.
task automatic test_alignment_events();
  bit [31:0] value;
  bit [31:0] earlier;
  bit [31:0] result;
  bit ok;
  bit [15:0] others [9] = '{16'h0001, 16'h0002, 16'h0004, 16'h0007, 16'h0013, 16'h0083, 16'h0103, 16'h1003,
                            16'h8003};
  watchdog_us = 400.0;
  bring_up();
  calendar_round_robin(4);
  new_stream(17, 40);
  for (int t = 0; t < 4; t++) begin
    set_traffic(t, 64, 1000, 0);
  end
  start_stream();
  wait_multiframe(2);
  model.resync_slack = 3;
  wait_synced(0, 3, 12);
  check_lost("in traffic before any event");

  // losses alone
  loss_marker = 1;
  wait_frames(3);
  wait_aligned("a frame loss");
  check_lost("after an ODUC frame loss");
  gen.bad_omfi_frame = gen.frame_count + 1;
  wait_frames(5);
  wait_aligned("a multiframe loss");
  check_lost("after a multiframe loss");
  reg_expect(REG_FRAME_LOSSES, 32'hFFFF_FFFF, 32'(model.frame_losses), "FRAME_LOSSES after the losses");
  reg_expect(REG_MULTIFRAME_LOSSES, 32'hFFFF_FFFF, 32'(model.multiframe_losses), "MULTIFRAME_LOSSES after the losses");
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'h0, "MARKER_ERRORS after the losses");
  reg_expect(REG_OVERFLOWS, 32'hFFFF_FFFF, 32'h0, "OVERFLOWS after the losses");
  if (model.frame_losses == 0 || model.multiframe_losses == 0) begin
    fail($sformatf("model: %0d frame and %0d multiframe losses, one of each sent", model.frame_losses,
                   model.multiframe_losses));
  end

  // a marker mismatch sets it
  wait_frames(4);
  void'(rehunt_at(source_step + 3));
  wait_captured();
  wait_words(200);
  check_lost("after a marker mismatch");
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'h1, "MARKER_ERRORS after a marker mismatch");
  wait_frames(3);
  wait_aligned("a marker mismatch");

  // writes that leave it
  reg_read(REG_STATUS, earlier);
  reg_write(REG_STATUS, ~STATUS_LOST);
  reg_read(REG_STATUS, value);
  if (value[21] != 1'b1 || (value & STATUS_FIXED) != (earlier & STATUS_FIXED)) begin
    fail($sformatf("STATUS reads %08h after a write of %08h, %08h before", value, ~STATUS_LOST, earlier));
  end
  foreach (others[i]) begin
    reg_write(others[i], STATUS_LOST);
  end
  check_lost("after bit 21 written to other registers");
  reg_access(0, REG_STATUS, STATUS_LOST, result, ok);
  if (result[21] != 1'b1) begin
    fail($sformatf("a STATUS read with bit 21 in its data returns %08h", result));
  end
  check_lost("after a STATUS read with bit 21 in its data");

  // a write with bit 21 clears it, and a write never sets it
  clear_lost(STATUS_LOST, "after writing bit 21");
  reg_read(REG_STATUS, value);
  if ((value & STATUS_FIXED) != (earlier & STATUS_FIXED)) begin
    fail($sformatf("STATUS reads %08h after the clearing write, %08h before", value, earlier));
  end
  reg_write(REG_STATUS, 32'hFFFF_FFFF);
  check_lost("after writing all ones to a clear bit");
  reg_write(REG_STATUS, 32'h0);
  check_lost("after writing 0 to a clear bit");

  // a second mismatch sets it again, and all ones clears it
  wait_frames(2);
  void'(rehunt_at(source_step + 3));
  wait_captured();
  wait_words(200);
  check_lost("after a second marker mismatch");
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'h2, "MARKER_ERRORS after a second marker mismatch");
  wait_frames(3);
  wait_aligned("a second marker mismatch");
  clear_lost(32'hFFFF_FFFF, "after writing all ones");
  wait_frames(12);
  finish_traffic(0, 3, 12);
  check_lost("after the traffic");
endtask

// OVERFLOW IN TRAFFIC
// Lane 1 carries no word for 1500 words while four channels carry packets,
// so the other lanes overflow. Halfway through, the deskew is hunting,
// OVERFLOWS has counted, MARKER_ERRORS has not and the bit is set. After
// the lanes lock again it is cleared and must stay clear with no further
// re-hunt. The model skips the dead lane's words and re-hunts twice, at the
// start and after the end, as the design's bench does.
task automatic test_alignment_overflow();
  bit [31:0] value;
  bit [31:0] overflows;
  watchdog_us = 400.0;
  bring_up();
  calendar_round_robin(4);
  new_stream(17, 40);
  for (int t = 0; t < 4; t++) begin
    set_traffic(t, 64, 1000, 0);
  end
  start_stream();
  wait_multiframe(2);
  model.resync_slack = 3;
  wait_synced(0, 3, 12);
  check_lost("in traffic before the dead lane");

  dead_words = 1500;
  wait_words(800);
  reg_read(REG_STATUS, value);
  if (value[0] != 1'b0) begin
    fail($sformatf("deskew still aligned with a dead lane: STATUS reads %08h", value));
  end
  if (value[21] != 1'b1) begin
    fail($sformatf("alignment lost not set by the overflow: STATUS reads %08h", value));
  end
  reg_read(REG_OVERFLOWS, overflows);
  if (overflows == 0) begin
    fail("OVERFLOWS reads 0 with a dead lane");
  end
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'h0, "MARKER_ERRORS with a dead lane");
  reg_expect(REG_LANE_RESETS, 32'hFFFF_FFFF, 32'h0, "LANE_RESETS with a dead lane");
  wait_words(800);
  model.rehunt();
  wait_frames(3);
  wait_aligned("the dead lane");
  check_lost("after the dead lane");

  clear_lost(STATUS_LOST, "after the clearing write");
  reg_read(REG_OVERFLOWS, overflows);
  reg_read(REG_MARKER_ERRORS, value);
  wait_frames(12);
  check_lost("12 frames after the clearing write");
  reg_expect(REG_OVERFLOWS, 32'hFFFF_FFFF, overflows, "OVERFLOWS after the lanes locked again");
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, value, "MARKER_ERRORS after the lanes locked again");
  finish_traffic(0, 3, 12);
endtask

// RE-HUNTS AROUND A CLEARING WRITE
// Each trial clears the bit, places one re-hunt and writes STATUS with bit
// 21 set at a chosen ring_clk edge R0. The bit is then read after the reply
// and must agree with the model, which takes the write's window from the
// specification's stage counts: the re-hunt is cleared when its word is
// taken at the lane pins at or before R0 + 8 ring_clk - L - 3T, and left
// set at or after R0 + 8 ring_clk + T - L, either in between. The
// interface's bounds are checked too: a re-hunt whose word was taken more
// than the depth before R0 is cleared, and one taken after the reply's
// first byte left the node is left set.
localparam int PLACE_DEPTH = 0;    // more than the depth before R0
localparam int PLACE_BEFORE = 1;   // 0.1 ns to one core cycle below the window
localparam int PLACE_INSIDE = 2;
localparam int PLACE_AFTER = 3;    // 0.1 ns to one core cycle above the window
localparam int PLACE_REPLY = 4;    // after the reply's first byte
string place_names [5] = '{"before the depth", "before the window", "inside the window", "after the window",
                           "after the reply"};
int window_outcomes [5][2];

function automatic longint window_lower();
  return REQUEST_TOGGLE_PS - LANE_PS - 3 * core_ps;
endfunction

function automatic longint window_upper();
  return REQUEST_TOGGLE_PS + core_ps - LANE_PS;
endfunction

// A ring_clk edge and a re-hunt step whose word is taken between `low` and
// `high` after that edge.
function automatic bit aim_rehunt(longint low, longint high, output longint request_at, output longint step);
  longint first_edge;
  longint edge_at;
  longint candidate;
  first_edge = ring_edge_after(now_ps() + 8000);
  for (int k = 0; k < 64; k++) begin
    edge_at = first_edge + k * RING_PS;
    candidate = (edge_at + low - capture_offset_ps - SOURCE_PHASE_PS + LANE_PS - 1) / LANE_PS;
    if (step_ps(candidate) + capture_offset_ps <= edge_at + high && candidate > source_step + 2
        && rehunt_index_ok(candidate)) begin
      request_at = edge_at;
      step = candidate;
      return 1;
    end
  end
  return 0;
endfunction

task automatic window_trial(int place, int index);
  longint lower;
  longint upper;
  longint depth;
  longint low;
  longint high;
  longint request_at;
  longint step;
  longint capture;
  longint reply_at;
  bit [31:0] value;
  bit lost;

  lower = window_lower();
  upper = window_upper();
  depth = longint'(ALIGNMENT_DEPTH_CYCLES) * core_ps;
  wait_deskew($sformatf("trial %0d", index));
  clear_lost(STATUS_LOST, $sformatf("trial %0d, before the re-hunt", index));

  // place the re-hunt and the write
  case (place)
    PLACE_DEPTH: begin
      step = rehunt_at(source_step + 3);
      wait_captured();
      request_at = ring_edge_after(watch_capture_ps + depth);
      while (request_at - RING_PS / 2 - 1000 <= now_ps()) begin
        request_at += RING_PS;
      end
    end
    PLACE_REPLY: begin
      request_at = ring_edge_after(now_ps() + 4000);
      watch_step = -1;
      watch_capture_ps = -1;
      rehunt_on_reply = 1;
    end
    default: begin
      if (place == PLACE_BEFORE) begin
        low = lower - core_ps;
        high = lower - 100;
      end else if (place == PLACE_AFTER) begin
        low = upper + 100;
        high = upper + core_ps;
      end else begin
        low = lower + 200 + (index % 3) * (upper - lower - 400) / 3;
        high = lower + 200 + (index % 3 + 1) * (upper - lower - 400) / 3;
      end
      if (!aim_rehunt(low, high, request_at, step)) begin
        fail($sformatf("trial %0d: no ring_clk edge puts a re-hunt %0.3f to %0.3f ns after it", index, low / 1000.0,
                       high / 1000.0));
        return;
      end
      rehunt_step = step;
      watch_step = step;
      watch_capture_ps = -1;
    end
  endcase
  clear_value = STATUS_LOST;
  clear_to_ps = request_at + upper;
  clear_from_ps = request_at + lower;
  clear_open = 0;
  wait_until_ps(request_at - RING_PS / 2 - 1000);
  reg_write(REG_STATUS, STATUS_LOST);
  reply_at = reply_first_ps;
  if (ring_request_ps != request_at) begin
    fail($sformatf("trial %0d: byte 0 taken at %0d ps, aimed at %0d ps", index, ring_request_ps, request_at));
  end
  wait_captured();
  capture = watch_capture_ps;
  if (place != PLACE_DEPTH && place != PLACE_REPLY && capture != step_ps(step) + capture_offset_ps) begin
    fail($sformatf("trial %0d: re-hunt word taken at %0d ps, predicted %0d ps", index, capture,
                   step_ps(step) + capture_offset_ps));
  end
  wait_words(40);
  if (clear_from_ps >= 0) begin
    fail($sformatf("trial %0d: the model did not pass the write's window", index));
  end

  // outcome
  reg_read(REG_STATUS, value);
  lost = value[21];
  window_outcomes[place][lost]++;
  $display("trial %0d, %0s: re-hunt word taken %0.3f ns after byte 0 (window %0.3f to %0.3f ns, depth %0.3f ns, reply %0.3f ns), alignment lost %0d",
           index, place_names[place], (capture - request_at) / 1000.0, lower / 1000.0, upper / 1000.0, depth / 1000.0,
           (reply_at - request_at) / 1000.0, lost);
  if (!model.alignment_allowed(lost)) begin
    fail($sformatf("trial %0d: re-hunt word taken %0.3f ns after byte 0, alignment lost reads %0d, expected %0d", index,
                   (capture - request_at) / 1000.0, lost, model.alignment_lost));
  end
  if (capture < request_at - depth && lost) begin
    fail($sformatf("trial %0d: a re-hunt taken more than the depth before the write is left set", index));
  end
  if (capture > reply_at && !lost) begin
    fail($sformatf("trial %0d: a re-hunt taken after the reply's first byte is cleared", index));
  end
  if (place == PLACE_DEPTH && capture >= request_at - depth) begin
    fail($sformatf("trial %0d: re-hunt word not placed before the depth", index));
  end
  if (place == PLACE_REPLY && capture <= reply_at) begin
    fail($sformatf("trial %0d: re-hunt word not placed after the reply", index));
  end
endtask

task automatic test_alignment_window();
  int places [15] = '{PLACE_DEPTH, PLACE_BEFORE, PLACE_INSIDE, PLACE_AFTER, PLACE_REPLY,
                      PLACE_DEPTH, PLACE_BEFORE, PLACE_INSIDE, PLACE_AFTER, PLACE_REPLY,
                      PLACE_BEFORE, PLACE_INSIDE, PLACE_AFTER, PLACE_BEFORE, PLACE_AFTER};
  watchdog_us = 200.0;
  bring_up();
  calendar_round_robin(4);
  new_stream(17, 40);
  start_stream();
  wait_multiframe(1);
  foreach (places[i]) begin
    window_trial(places[i], i);
  end
  foreach (place_names[p]) begin
    $display("%0s: %0d cleared, %0d left set", place_names[p], window_outcomes[p][0], window_outcomes[p][1]);
  end
  if (window_outcomes[PLACE_BEFORE][0] == 0 || window_outcomes[PLACE_AFTER][1] == 0) begin
    fail("the trials next to the window did not see both outcomes");
  end
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'($size(places)), "MARKER_ERRORS, one re-hunt a trial");
endtask

// RESETS
// The bit is set before each reset, and the ring's first packet after it,
// in its first cycle, reads STATUS. A core reset clears the bit, with the
// domains released together and with the core released last. A ring reset
// alone is rst_n with core_clk and the lane clocks held, so that only the
// ring domain resets, and the bit must stay. The core then still holds its
// counters and SCRATCH, and a core reset after it clears the bit.
task automatic release_and_read_status(bit core_last, bit expected, string when);
  bit [31:0] value;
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
      reg_read(REG_STATUS, value);
      if (value[21] != expected || (value & 32'h0010_0007) != 32'h0) begin
        fail($sformatf("%s: STATUS read in the ring's first cycle reads %08h, alignment lost expected %0d", when, value,
                       expected));
      end
    end
  join
endtask

task automatic core_reset(bit core_last, string when);
  @(negedge core_clk);
  rst_n = 0;
  ring_loss_allowed = 1;
  sb.clear_counts();
  end_stream();
  ring_accesses = 0;
  #(16 * 2 * RING_HALF);
  release_and_read_status(core_last, 0, when);
endtask

task automatic lose_alignment(string when);
  new_stream(17, 40);
  start_stream();
  wait_deskew(when);
  check_lost($sformatf("%s, before the re-hunt", when));
  void'(rehunt_at(source_step + 3));
  wait_captured();
  wait_words(100);
  check_lost($sformatf("%s, after the re-hunt", when));
endtask

task automatic test_alignment_resets();
  bit [31:0] value;
  bit [31:0] markers;
  bit [31:0] scratch;
  longint step;
  watchdog_us = 200.0;
  bring_up();
  calendar_round_robin(4);

  // core resets
  lose_alignment("first stream");
  core_reset(0, "core reset, released together");
  lose_alignment("second stream");
  core_reset(1, "core reset, core released last");

  // ring reset alone, with the deskew hunting so that the lanes' reset is not
  // counted when the core sees it
  new_stream(17, 40);
  start_stream();
  wait_deskew("third stream");
  step = rehunt_at(source_step + 3);
  while (source_step < step) begin
    @(stepped);
  end
  source_on = 0;
  wait_words(50);
  reg_read(REG_STATUS, value);
  if (value[0] != 1'b0 || value[21] != 1'b1) begin
    fail($sformatf("before the ring reset: STATUS reads %08h, expected hunting and alignment lost", value));
  end
  reg_read(REG_MARKER_ERRORS, markers);
  reg_expect(REG_LANE_RESETS, 32'hFFFF_FFFF, 32'h0, "LANE_RESETS before the ring reset");
  scratch = bench_random.next() | 32'h0000_0100;
  reg_write(REG_SCRATCH, scratch);
  if (ring_accesses % 2 != 0) begin
    reg_read(REG_ID, value);
  end
  @(negedge core_clk);
  core_run = 0;
  lane_run = 0;
  #5.0;
  rst_n = 0;
  ring_loss_allowed = 1;
  #(16 * 2 * RING_HALF);
  rst_n = 1;
  fork
    begin
      #60.0;
      core_run = 1;
    end
    begin
      repeat (2) @(posedge ring_clk);
      ring_loss_allowed = 0;
      ring_rx.clear();
      reg_read(REG_STATUS, value);
      if (value[21] != 1'b1 || value[0] != 1'b0) begin
        fail($sformatf("ring reset alone: STATUS read in the ring's first cycle reads %08h, alignment lost expected 1",
                       value));
      end
    end
  join
  lane_run = 1;
  wait_core(100);
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, markers, "MARKER_ERRORS after the ring reset alone");
  reg_expect(REG_LANE_RESETS, 32'hFFFF_FFFF, 32'h0, "LANE_RESETS after the ring reset alone");
  reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, scratch, "SCRATCH after the ring reset alone");
  reg_expect(REG_STATUS, STATUS_LOST, STATUS_LOST, "STATUS after the ring reset alone");

  // a core reset still clears it
  core_reset(0, "core reset after the ring reset alone");
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'h0, "MARKER_ERRORS after the last core reset");
endtask

// REVISION
// CONFIG reads the model's revision in bits 11:8 (2 from release 2.0, 1 in
// release 1.5) and N_TRIB, which the bench takes from the define that sets
// the top's default, in bits 4:0. Writes change nothing, and CONFIG is the
// first access after a reset in each release order.
task automatic check_config(string when);
  bit [31:0] expected;
`ifdef GFPRX_N_TRIB
  expected = {20'b0, REVISION, 3'b0, 5'(`GFPRX_N_TRIB)};
`else
  expected = {20'b0, REVISION, 3'b0, 5'd8};
`endif
  if (model.config_register() != expected) begin
    fail($sformatf("model: CONFIG %08h, expected %08h", model.config_register(), expected));
  end
  reg_expect(REG_CONFIG, 32'hFFFF_FFFF, expected, {"CONFIG ", when});
endtask

task automatic test_revision();
  watchdog_us = 50.0;
  bring_up();
  model = new(n_trib);
  check_config("after reset");
  reg_write(REG_CONFIG, 32'hFFFF_FFFF);
  check_config("after writing all ones");
  reg_write(REG_CONFIG, 32'h0);
  check_config("after writing 0");
  for (int order = 0; order < 2; order++) begin
    @(negedge core_clk);
    rst_n = 0;
    ring_loss_allowed = 1;
    #(16 * 2 * RING_HALF);
    fork
      begin
        @(negedge core_clk);
        if (order == 1) begin
          core_run = 0;
          #8.0;
          rst_n = 1;
          #60.0;
          core_run = 1;
        end else begin
          rst_n = 1;
        end
      end
      begin
        wait (rst_n === 1'b1);
        repeat (2) @(posedge ring_clk);
        ring_loss_allowed = 0;
        ring_rx.clear();
        check_config(order == 1 ? "in the ring's first cycle, core released last" : "in the ring's first cycle");
      end
    join
  end
endtask
