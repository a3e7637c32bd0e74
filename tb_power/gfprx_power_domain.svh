// RING AND LANE DOMAINS RESET ALONE
// rst_n while core_clk is held resets the ring domain, and every lane whose
// clock runs, without the core. core_clk stops after a rising edge, rst_n
// falls 50 ns later for 80 ns, and core_clk runs again 400 ns after the edge.
localparam longint STOP_FALL_PS = 50000;
localparam longint STOP_LOW_PS = 80000;
localparam longint STOP_RUN_PS = 400000;
localparam longint LANES_STOPPED_PS = 2000000;

longint stop_edge_ps;            // last core_clk edge before the stop
longint rise_ps;                 // rst_n rises
longint run_again_ps;            // core_clk runs again
longint first_cycle_ps;          // ring_clk edge that takes byte 0 in the node's first cycle

function automatic bit ring_edge_near(longint at);
  longint phase;
  phase = (at - ring_edge_ps) % RING_PS;
  if (phase < 0) begin
    phase += RING_PS;
  end
  return phase < 500 || phase > RING_PS - 500;
endfunction

// The rise of rst_n is kept 0.5 ns clear of every ring_clk edge, so that the
// bench knows the edge at which the ring's reset synchronizer releases.
task automatic stop_core_clock();
  do begin
    @(posedge core_clk);
  end while (ring_edge_near(now_ps() + STOP_FALL_PS + STOP_LOW_PS));
  core_run = 0;
  stop_edge_ps = now_ps();
endtask

task automatic pulse_while_stopped(bit stop_lanes, longint lanes_off_ps);
  if (stop_lanes) begin
    lane_run = 0;
  end
  wait_until_ps(stop_edge_ps + STOP_FALL_PS);
  rst_n = 0;
  ring_loss_allowed = 1;
  wait_until_ps(stop_edge_ps + STOP_FALL_PS + STOP_LOW_PS);
  rst_n = 1;
  rise_ps = now_ps();
  wait_until_ps(stop_edge_ps + STOP_RUN_PS);
  core_run = 1;
  run_again_ps = now_ps();
  if (stop_lanes) begin
    wait_until_ps(stop_edge_ps + lanes_off_ps);
    lane_run = 1;
  end
endtask

// The node's reset synchronizer releases at the second ring_clk edge after
// rst_n rises. A byte driven after that edge is taken at the third, the
// node's first cycle out of reset.
task automatic wait_ring_first_cycle();
  wait (rst_n === 1'b0);
  wait (rst_n === 1'b1);
  repeat (2) @(posedge ring_clk);
  first_cycle_ps = now_ps() + RING_PS;
  ring_loss_allowed = 0;
  ring_rx.clear();
endtask

// Core reset with every clock running. The first access, a write of
// SCRATCH, comes in the ring's first cycle after the release.
task automatic core_reset_then_write(bit [31:0] scratch);
  @(negedge core_clk);
  rst_n = 0;
  ring_loss_allowed = 1;
  sb.clear_counts();
  #(16 * 2 * RING_HALF);
  fork
    begin
      @(negedge core_clk);
      while (lane_edge_near() || ring_edge_near(now_ps())) begin
        @(negedge core_clk);
      end
      rst_n = 1;
    end
    begin
      wait_ring_first_cycle();
      ring_accesses = 0;
      reg_write(REG_SCRATCH, scratch);
    end
  join
endtask

// FIRST ACCESS AFTER A RING RESET ALONE
// After a core reset SCRATCH is written once (odd) or written and ID read
// (even). core_clk and the lane clocks are then held over the rst_n pulse,
// and the master sends a write or a read of SCRATCH, hop count 0, in the
// node's first cycle, while core_clk is still held, or 20 core_clk cycles
// after it runs again. The reply must wait for the register access, so it
// leaves only after core_clk runs again, and SCRATCH must then hold the
// value written, or the read return it.
task automatic ring_alone_trial(bit odd, bit write, bit held);
  bit [31:0] first;
  bit [31:0] second;
  bit [31:0] result;
  bit [31:0] value;
  bit ok;
  string what;
  what = $sformatf("%0s of SCRATCH after %0s number of accesses, %0s", write ? "write" : "read",
                   odd ? "an odd" : "an even", held ? "in the node's first cycle" : "once core_clk runs");
  first = bench_random.next();
  second = ~first ^ 32'h0000_5A00;
  core_reset_then_write(first);
  if (!odd) begin
    reg_read(REG_ID, value);
  end
  if (ring_accesses != (odd ? 1 : 2)) begin
    fail($sformatf("%s: %0d accesses before the ring reset", what, ring_accesses));
  end

  stop_core_clock();
  result = '0;
  ok = 0;
  fork
    pulse_while_stopped(1, STOP_RUN_PS);
    begin
      wait_ring_first_cycle();
      if (!held) begin
        wait (core_run);
        wait_core(20);
      end
      reg_access(write, REG_SCRATCH, write ? second : 32'h0, result, ok);
    end
  join
  $display("%s: byte 0 taken %0.3f ns after rst_n rose, reply %0.3f ns after core_clk ran again", what,
           (ring_request_ps - rise_ps) / 1000.0, (reply_first_ps - run_again_ps) / 1000.0);
  if (held && ring_request_ps != first_cycle_ps) begin
    fail($sformatf("%s: byte 0 taken at %0d ps, the node's first cycle is at %0d ps", what, ring_request_ps,
                   first_cycle_ps));
  end
  if (ok && reply_first_ps < run_again_ps) begin
    fail($sformatf("%s: the reply left %0.3f ns before core_clk ran again, with no register access", what,
                   (run_again_ps - reply_first_ps) / 1000.0));
  end
  if (ok && !write && result != first) begin
    fail($sformatf("%s: the read returns %08h, SCRATCH holds %08h", what, result, first));
  end
  wait_core(20);
  reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, write ? second : first, {"SCRATCH after the ", what});
endtask

// CLEARING WRITE BEFORE A RING RESET ALONE
// Four channels carry traffic. After a first stray marker the host writes
// STATUS with bit 21 set as its last access, an odd one since the core
// reset, and a stray marker on lane 0 after that write's reply sets the bit
// again. The traffic then drains with no access, and the model's packets
// are checked. core_clk and the lane clocks are held over the rst_n pulse,
// the lanes for 2 us. STATUS read once core_clk runs again must keep bit
// 21, and the counters must show each stray marker once and the lanes'
// reset once.
task automatic clearing_write_trial();
  bit [31:0] value;
  reset_pulse(16);
  wait_ring_ready();
  ring_accesses = 0;
  calendar_round_robin(4);
  new_stream(17, 40);
  for (int t = 0; t < 4; t++) begin
    set_traffic(t, 64, 1000, 0);
  end
  start_stream();
  wait_multiframe(2);
  model.resync_slack = 3;
  wait_synced(0, 3, 12);
  check_lost("in traffic before the stray markers");
  void'(rehunt_at(source_step + 3));
  wait_captured();
  wait_words(100);
  check_lost("after the first stray marker");
  wait_deskew("the first stray marker");

  // the clearing write, odd, and a stray marker after its reply
  if (ring_accesses % 2 != 0) begin
    reg_read(REG_ID, value);
  end
  watch_step = -1;
  watch_capture_ps = -1;
  rehunt_on_reply = 1;
  model.status_write(STATUS_LOST);
  reg_write(REG_STATUS, STATUS_LOST);
  if (ring_accesses % 2 == 0) begin
    fail($sformatf("the clearing write is access %0d since the core reset, expected an odd one", ring_accesses));
  end
  wait_captured();

  // no access from here until core_clk runs again
  drain(12);
  sb.final_check();
  wait_frames(2);
  end_stream();
  stop_core_clock();
  fork
    pulse_while_stopped(1, LANES_STOPPED_PS);
    begin
      wait (rst_n === 1'b0);
      wait (core_run);
      ring_loss_allowed = 0;
      ring_rx.clear();
      wait_core(20);
      reg_read(REG_STATUS, value);
      if (value[21] != 1'b1 || value[19:16] != 4'h0) begin
        fail($sformatf("STATUS reads %08h once core_clk runs again, expected alignment lost and the lanes in reset",
                       value));
      end
    end
  join
  wait_core(200);
  reg_expect(REG_STATUS, 32'h002F_0000, 32'h002F_0000, "STATUS after the lanes' release");
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'h2, "MARKER_ERRORS after the ring reset alone");
  reg_expect(REG_OVERFLOWS, 32'hFFFF_FFFF, 32'h0, "OVERFLOWS after the ring reset alone");
  reg_expect(REG_LANE_RESETS, 32'hFFFF_FFFF, 32'h1, "LANE_RESETS after the ring reset alone");
  for (int c = 0; c < 4; c++) begin
    check_channel_counters(c);
  end
endtask

task automatic test_domain_ring();
  watchdog_us = 150.0;
  bring_up();
  ring_alone_trial(1, 1, 1);
  ring_alone_trial(1, 0, 1);
  ring_alone_trial(0, 1, 1);
  ring_alone_trial(0, 0, 1);
  ring_alone_trial(1, 1, 0);
  ring_alone_trial(1, 0, 0);
  clearing_write_trial();
endtask

// BYTE CHECK AT THE PORT
// Every packet that leaves is compared with the client frame of its number
// on its channel, which must come later than the last one compared. A whole
// packet must equal the frame, and a cut one must be whole 16-byte words of
// it. Words are taken at the rising edge where out_valid and out_ready meet.
bit         byte_check_on;
byte_buffer check_buffer [TRIB_MAX];
int         check_last [TRIB_MAX];
int         check_channel;
int         check_bytes;
int         check_words_left;
longint     checked_whole;
longint     checked_cut;

function automatic void start_byte_check();
  for (int c = 0; c < TRIB_MAX; c++) begin
    if (check_buffer[c] == null) begin
      check_buffer[c] = new();
    end
    check_buffer[c].clear();
    check_last[c] = -1;
  end
  check_words_left = 0;
  byte_check_on = 1;
endfunction

function automatic void judge_packet(int channel, bit cut);
  byte unsigned data[$];
  gfp_frame frame;
  int id;
  data = check_buffer[channel].data;
  id = packet_id(channel, data);
  if (id < 0 || !gen.trib[channel].sent.exists(id)) begin
    fail($sformatf("channel %0d: %0s of %0d bytes has the number of no client frame sent", channel,
                   cut ? "a cut packet" : "a packet", data.size()));
    return;
  end
  if (id <= check_last[channel]) begin
    fail($sformatf("channel %0d: packet %0d leaves after packet %0d", channel, id, check_last[channel]));
  end
  check_last[channel] = id;
  frame = gen.trib[channel].sent[id];
  if (cut) begin
    checked_cut++;
    if (data.size() % 16 != 0 || data.size() >= frame.client.size()) begin
      fail($sformatf("channel %0d: cut packet %0d carries %0d of its %0d bytes", channel, id, data.size(),
                     frame.client.size()));
    end
  end else begin
    checked_whole++;
    if (data.size() != frame.client.size()) begin
      fail($sformatf("channel %0d: packet %0d has %0d bytes, %0d sent", channel, id, data.size(),
                     frame.client.size()));
    end
  end
  foreach (data[i]) begin
    if (i < frame.client.size() && data[i] != frame.client[i]) begin
      fail($sformatf("channel %0d: %0s %0d of %0d bytes differs from the client frame at byte %0d", channel,
                     cut ? "cut packet" : "packet", id, data.size(), i));
      break;
    end
  end
endfunction

always @(posedge core_clk) begin
  int valid_bytes;
  if (!byte_check_on || rst_n !== 1'b1) begin
    check_words_left = 0;
  end else if (out_valid === 1'b1 && out_ready === 1'b1 && out_channel < TRIB_MAX) begin
    if (check_words_left == 0) begin
      check_channel = int'(out_channel);
      check_bytes = int'(out_bytes);
      check_words_left = (check_bytes > 0) ? (check_bytes + 15) / 16 : 1;
      if (out_sop) begin
        check_buffer[check_channel].clear();
      end
    end
    check_words_left--;
    valid_bytes = (check_words_left == 0) ? (check_bytes + 15) % 16 + 1 : 16;
    for (int i = 0; i < valid_bytes; i++) begin
      check_buffer[check_channel].push(out_data[127 - 8 * i -: 8]);
    end
    if (out_eop) begin
      judge_packet(check_channel, out_error === 1'b1);
      check_buffer[check_channel].clear();
    end
  end
end

// LANE RESETS IN TRAFFIC
// Four tributaries carry frames of 8 to 160 bytes at Cm = P_t. Sixteen
// times, about 20 us apart, core_clk stops after the edge at which the
// deskew reads a chosen word of the ODUC frame, while the lane clocks and
// lane data keep running, so the lanes reset and restart during the stop.
// The core must see the lanes' reset when core_clk runs again: LANE_RESETS
// counts the re-hunt once, OVERFLOWS does not count, FRAME_LOSSES does not
// change and STATUS bit 21 stays clear. Every packet is checked byte for
// byte at the port and by the model.
//
// The model re-hunts in place of the first word not read before the stop.
// A word captured at lane edge L is written at L + 1 lane cycle, passes two
// core_clk flops and is read at the edge after them. The stop waits for a
// frame in which the writes of the chosen word and of the next one fall
// more than EDGE_MARGIN_PS from a core_clk edge, so that the edge at which
// each is read is not in doubt. The model then skips to the first frame
// start captured at least RESUME_MARGIN_PS after core_clk runs again. The
// lanes wait for the core before they write, so a frame start captured
// during the stop is lost. The chosen words keep every frame start out of
// that margin and out of the first RELEASE_MARGIN_PS after rst_n rises, as
// the lanes leave reset, so that the model never has to guess.
localparam int LANE_STOPS = 16;
localparam longint STOP_SPACING_PS = 20000000;
localparam longint RESUME_MARGIN_PS = 40000;
localparam longint RELEASE_MARGIN_PS = 30000;
localparam longint QUIET_LEAD_PS = 5000;
int stop_words [LANE_STOPS] = '{0, 1, 62, 125, 239, 300, 360, 420, 478, 540, 640, 717, 770, 805, 880, 955};

typedef struct {
  int first_word;                // frame words that the last word read may be
  int last_word;
  bit zero;                      // every read pointer at zero after that read
  int held_first;                // word numbers after the lanes' release that hold a frame start, or -1
  int held_last;
} lane_stop_t;

function automatic longint captured_at(longint step);
  return step_ps(step) + capture_offset_ps;
endfunction

// First source step whose word is captured at or after a time.
function automatic longint step_captured_from(longint at);
  return (at - SOURCE_PHASE_PS - capture_offset_ps + LANE_PS - 1) / LANE_PS;
endfunction

// The first frame start captured after rst_n rises, as a word number from
// the lanes' release at the second lane edge after the rise. Word 0 is the
// one captured at that edge, and -1 the one at the edge before.
function automatic longint held_frame_start(longint last_read, int last_index, longint rise);
  longint first;
  first = step_captured_from(rise + 1);
  return (FRAME_WORDS - (longint'(last_index) + first - last_read) % FRAME_WORDS) % FRAME_WORDS - 1;
endfunction

// A stop wants that frame start among the lanes' first words or out of the
// release margin. A zero stop that wants neither carries no words there.
function automatic bit held_start_ok(lane_stop_t plan, longint last_read, int last_index, longint rise);
  longint held;
  held = held_frame_start(last_read, last_index, rise);
  if (plan.held_first >= 0) begin
    return held >= plan.held_first && held <= plan.held_last;
  end
  return plan.zero || captured_at(step_captured_from(rise + 1) + held + 1) >= rise + RELEASE_MARGIN_PS;
endfunction

task automatic lane_stop(int number, lane_stop_t plan, inout int lane_resets);
  longint last_read;
  longint write_at;
  longint stop_at;
  longint restart_ps;
  longint capture;
  longint sync_step;
  longint step;
  longint words;
  longint held;
  int last_index;
  bit [31:0] value;
  bit [31:0] frame_losses;
  model_entry_t entry;
  model_entry_t kept[$];

  reg_read(REG_FRAME_LOSSES, frame_losses);

  // An even count leaves the acknowledge at 0 for the ring's reset.
  if (ring_accesses % 2 != 0) begin
    reg_read(REG_ID, value);
  end

  // the last word read before the stop, in a frame where the writes of it
  // and of the next word fall clear of core_clk edges
  forever begin
    last_read = source_step + 40;
    last_index = step_index(last_read);
    write_at = captured_at(last_read) + LANE_PS;
    stop_at = core_edge_after(write_at) + 2 * core_ps;
    if (last_index >= plan.first_word && last_index <= plan.last_word
        && core_edge_distance(write_at) > EDGE_MARGIN_PS && core_edge_distance(write_at + LANE_PS) > EDGE_MARGIN_PS
        && (!plan.zero || 5'(last_read - first_word_step + 1) == 5'd0)
        && held_start_ok(plan, last_read, last_index, stop_at + STOP_FALL_PS + STOP_LOW_PS)) begin
      break;
    end
    @(stepped);
  end
  hold_released = 0;
  hold_commit_before = 0;
  hold_commit_after = 0;
  hold_step = source_step + 1;

  // no words while the lanes start
  if (plan.zero) begin
    quiet_first = step_captured_from((plan.held_first < 0 ? stop_at + STOP_FALL_PS + STOP_LOW_PS : stop_at + STOP_RUN_PS)
                                     - QUIET_LEAD_PS);
    quiet_last = step_captured_from(stop_at + STOP_RUN_PS + core_ps + RESUME_MARGIN_PS) - 1;
  end

  wait_until_ps(stop_at - core_ps / 2);
  @(posedge core_clk);
  if (now_ps() != stop_at) begin
    fail($sformatf("stop %0d: core_clk edge at %0d ps, expected at %0d ps", number, now_ps(), stop_at));
  end
  core_run = 0;
  stop_edge_ps = now_ps();
  pulse_while_stopped(0, 0);
  @(posedge core_clk);
  restart_ps = now_ps();
  held = held_frame_start(last_read, last_index, rise_ps);
  if (plan.held_first >= 0 && (held < plan.held_first || held > plan.held_last)) begin
    fail($sformatf("stop %0d: the first frame start after rst_n rises is word %0d from the lanes' release, expected %0d to %0d",
                   number, held, plan.held_first, plan.held_last));
  end

  // the frame start that the lanes take first
  sync_step = -1;
  words = 0;
  for (step = last_read + 1; sync_step < 0; step++) begin
    if (step >= quiet_first && step <= quiet_last) begin
      continue;
    end
    words++;
    if ((last_index + words) % FRAME_WORDS == 0) begin
      capture = captured_at(step);
      if (capture >= restart_ps + RESUME_MARGIN_PS) begin
        sync_step = step;
      end else if (capture > restart_ps - LANE_PS) begin
        fail($sformatf("stop %0d: a frame start is captured %0.3f ns after core_clk runs again, inside the margin",
                       number, (capture - restart_ps) / 1000.0));
      end else if (plan.held_first < 0 && capture > rise_ps && capture < rise_ps + RELEASE_MARGIN_PS) begin
        fail($sformatf("stop %0d: a frame start is captured %0.3f ns after rst_n rises, as the lanes leave reset",
                       number, (capture - rise_ps) / 1000.0));
      end
    end
  end
  $display("stop %0d: core_clk stopped at %0.3f us after frame word %0d%0s, the lanes sync on a frame start captured %0.3f ns after it runs again",
           number, stop_edge_ps / 1.0e6, last_index,
           !plan.zero ? "" : plan.held_first < 0 ? " with the read pointers at 0 by the word count"
                      : $sformatf(" with the read pointers at 0 by the word count and a frame start at word %0d after the lanes' release", held),
           (captured_at(sync_step) - restart_ps) / 1000.0);
  while (source_step < sync_step) begin
    @(stepped);
  end
  foreach (model_backlog[i]) begin
    entry = model_backlog[i];
    if (entry.step == last_read + 1) begin
      entry.rehunt = 1;
      kept.push_back(entry);
    end else if (entry.step <= last_read || entry.step >= sync_step) begin
      kept.push_back(entry);
    end
  end
  model_backlog = kept;
  hold_released = 1;
  feed_model_backlog();

  // counters and bit 21 once the lanes are locked again
  wait_aligned($sformatf("stop %0d", number));
  lane_resets++;
  reg_expect(REG_LANE_RESETS, 32'hFFFF_FFFF, 32'(lane_resets), $sformatf("LANE_RESETS after stop %0d", number));
  reg_expect(REG_OVERFLOWS, 32'hFFFF_FFFF, 32'h0, $sformatf("OVERFLOWS after stop %0d", number));
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'h0, $sformatf("MARKER_ERRORS after stop %0d", number));
  reg_expect(REG_FRAME_LOSSES, 32'hFFFF_FFFF, frame_losses, $sformatf("FRAME_LOSSES after stop %0d", number));
  reg_expect(REG_STATUS, STATUS_LOST, 32'h0, $sformatf("STATUS after stop %0d", number));
endtask

task automatic start_lane_traffic();
  bring_up();
  calendar_round_robin(4);
  new_stream(17, 40);
  for (int t = 0; t < 4; t++) begin
    set_traffic(t, 8, 160, 0);
  end
  start_byte_check();
  start_stream();
  wait_multiframe(2);
  model.resync_slack = 3;
  wait_synced(0, 3, 12);
endtask

task automatic finish_lane_traffic(int least_whole);
  wait_frames(4);
  finish_traffic(0, 3, 12);
  reg_expect(REG_FRAME_LOSSES, 32'hFFFF_FFFF, 32'(model.frame_losses), "FRAME_LOSSES after the stops");
  reg_expect(REG_MULTIFRAME_LOSSES, 32'hFFFF_FFFF, 32'(model.multiframe_losses), "MULTIFRAME_LOSSES after the stops");
  $display("%0d packets compared whole at the port, %0d cut", checked_whole, checked_cut);
  if (checked_whole < least_whole) begin
    fail($sformatf("only %0d whole packets compared", checked_whole));
  end
endtask

task automatic test_domain_lanes();
  int lane_resets;
  watchdog_us = 500.0;
  start_lane_traffic();
  lane_resets = 0;
  for (int n = 0; n < LANE_STOPS; n++) begin
    if (n > 0) begin
      wait_until_ps(stop_edge_ps + STOP_SPACING_PS - 1000000);
    end
    lane_stop(n, '{stop_words[n], stop_words[n], 0, -1, -1}, lane_resets);
  end
  finish_lane_traffic(1000);
endtask

// LANE RESETS AT A READ POINTER OF ZERO
// As domain_lanes, but every stop follows a core_clk edge after which the
// read pointer of every lane is zero. A lane that started on that pointer
// alone would write during the stop, fill its FIFO and go on after a gap.
// In the first stop and every second one after it, the first frame start
// after rst_n rises also lies within the 16 words that the lanes capture
// from their release on, so that such a lane would lock on it and lose the
// frame after the gap. The lanes must wait for core_clk instead, and the
// counters, STATUS and every packet are checked as in domain_lanes.
//
// The pointers are not seen at the ports, so the bench counts the words
// written since the lanes started. A lane that has started writes every
// word, so the count holds from the first word after a gap in which the
// lanes start: the one before the stream, and one in each stop. After a
// stop with a frame start among the lanes' first words the gap runs from
// QUIET_LEAD_PS before core_clk runs again to RESUME_MARGIN_PS after it.
// A lane that wrote during that stop would be 16 words ahead, so in the
// stop after it the gap starts QUIET_LEAD_PS before rst_n rises, and every
// lane starts in it whenever it starts.
localparam int ZERO_STOPS = 6;
lane_stop_t zero_stops [ZERO_STOPS] = '{
  '{0, FRAME_WORDS - 1, 1, 1, 4},
  '{0, 31, 1, -1, -1},
  '{0, FRAME_WORDS - 1, 1, 6, 10},
  '{300, 331, 1, -1, -1},
  '{0, FRAME_WORDS - 1, 1, 11, 14},
  '{640, 671, 1, -1, -1}
};

task automatic test_domain_lanes_zero();
  int lane_resets;
  watchdog_us = 300.0;
  start_lane_traffic();
  lane_resets = 0;
  for (int n = 0; n < ZERO_STOPS; n++) begin
    if (n > 0) begin
      wait_until_ps(stop_edge_ps + STOP_SPACING_PS - 1000000);
    end
    lane_stop(n, zero_stops[n], lane_resets);
  end
  finish_lane_traffic(1000);
endtask
