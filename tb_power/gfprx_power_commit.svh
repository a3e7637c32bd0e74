// CALENDAR COMMIT AROUND A MULTIFRAME START
// Tributary 0 keeps the slots s mod 5 = 0 and 3. Tributaries 1 and 2 each own
// one of three groups of four slots (s mod 5 = 1, 2 and 4), and every swap
// moves one of them into the free group. A swap therefore aborts one
// tributary and clears its Cm, and that tributary carries data again from
// the next multiframe start, on its new slots, while the other keeps going.
localparam int SWEEP_FIRST = -3;
localparam int SWEEP_LAST = 3;
localparam longint EDGE_MARGIN_PS = 100;
localparam longint REQUEST_TOGGLE_PS = 8 * RING_PS;

int group_residue [3] = '{1, 2, 4};
int group_owner [3];
int swap_count;
int active_trib [SLOTS];            // calendar the active copy must read back
bit active_enable [SLOTS];
int written_trib [SLOTS];           // as written to the standby copy
bit written_enable [SLOTS];
int stored_trib [SLOTS];            // as stored, refused entries disabled
bit stored_enable [SLOTS];
bit sweep_early [int];
int moved_at [3];                   // multiframe of each tributary's last move
longint moved_packets [3];
bit moved_checked [3];

// Moves tributary `mover` into the free group. The free group's first slot is
// written with tributary 31 and its enable set, which the block stores with
// the enable clear. Its other slots name tributary 5 or 6, disabled, so that
// the disabled entries of two calendars in a row differ too.
function automatic void next_calendar(int mover);
  int free;
  int from;
  free = -1;
  from = -1;
  for (int g = 0; g < 3; g++) begin
    if (group_owner[g] < 0) begin
      free = g;
    end
    if (group_owner[g] == mover) begin
      from = g;
    end
  end
  if (mover > 0) begin
    group_owner[free] = mover;
    group_owner[from] = -1;
  end
  for (int s = 0; s < SLOTS; s++) begin
    int g;
    g = (s % 5 == 1) ? 0 : (s % 5 == 2) ? 1 : (s % 5 == 4) ? 2 : -1;
    if (g < 0) begin
      written_trib[s] = 0;
      written_enable[s] = 1;
    end else if (group_owner[g] >= 0) begin
      written_trib[s] = group_owner[g];
      written_enable[s] = 1;
    end else if (s == group_residue[g]) begin
      written_trib[s] = 31;
      written_enable[s] = 1;
    end else begin
      written_trib[s] = 5 + swap_count % 2;
      written_enable[s] = 0;
    end
    stored_trib[s] = written_trib[s];
    stored_enable[s] = written_enable[s] && written_trib[s] < n_trib;
  end
endfunction

function automatic bit [31:0] entry_value(int trib, bit enable);
  return {23'b0, enable, 3'b0, 5'(trib)};
endfunction

// First rising edge after a time, in the past or the future, for a clock
// that has not stopped since `last`.
function automatic longint edge_after_any(longint at, longint last, longint period);
  longint difference;
  longint count;
  difference = at - last;
  count = (difference >= 0) ? difference / period : -((-difference + period - 1) / period);
  return last + (count + 1) * period;
endfunction

// Reads back all 20 active entries and compares them with one of two
// calendars. Returns 1 when they all match the expected one.
task automatic check_active(bit expect_new, int old_trib [SLOTS], bit old_enable [SLOTS], string when);
  bit [31:0] value;
  int as_new;
  int as_old;
  int wrong;
  as_new = 0;
  as_old = 0;
  wrong = 0;
  for (int s = 0; s < SLOTS; s++) begin
    reg_read(REG_CAL_ACTIVE + 16'(s), value);
    if (value == entry_value(stored_trib[s], stored_enable[s])) begin
      as_new++;
    end
    if (value == entry_value(old_trib[s], old_enable[s])) begin
      as_old++;
    end
    if (value != (expect_new ? entry_value(stored_trib[s], stored_enable[s]) : entry_value(old_trib[s], old_enable[s]))) begin
      wrong++;
      if (wrong <= 3) begin
        fail($sformatf("%s: CAL_ACTIVE[%0d] reads %08h, expected %08h", when, s, value,
                       expect_new ? entry_value(stored_trib[s], stored_enable[s]) : entry_value(old_trib[s], old_enable[s])));
      end
    end
  end
  if (wrong > 0) begin
    fail($sformatf("%s: %0d active entries wrong (%0d read as the new calendar, %0d as the old one), %0s", when, wrong,
                   as_new, as_old, expect_new ? "the commit cleared without a swap" : "the active calendar changed while the commit was pending"));
  end
endtask

task automatic check_moved_traffic(int start);
  for (int t = 1; t < 3; t++) begin
    if (moved_at[t] >= 0 && moved_at[t] + 1 < start && !moved_checked[t]) begin
      moved_checked[t] = 1;
      if (sb.model_packets[t] <= moved_packets[t]) begin
        fail($sformatf("model: tributary %0d gave no packet on its new slots in the multiframe after its move", t));
      end
    end
  end
endtask

// One trial: the commit write is aimed so that the request reaches the core
// `target` core_clk cycles after the multiframe's first payload word.
//
// The aim follows the specification's stage counts (Enable depth, Write
// timing). The request toggles 8 ring_clk cycles after the edge that takes
// byte 0 and is taken by the first flop of the core's synchronizer at the
// next core_clk edge. The first payload word is written into the lane FIFO
// one lane cycle after the lane edge that takes it, and its write pointer is
// taken at the next core_clk edge. The offset is the number of core_clk
// cycles between those two edges. At offset 0 the commit bit is set in the
// same cycle as the word reaches the calendar, so that commit must stay
// pending for the next start. Negative offsets must be applied at this start.
task automatic commit_trial(int target);
  int old_trib [SLOTS];
  bit old_enable [SLOTS];
  int mover;
  int start;
  int chosen;
  longint base_step;
  longint first_step;
  longint lane_write;
  longint lane_sync;
  longint toggle;
  longint request_at;
  longint capture;
  longint commit_at;
  int offset;
  bit nominal_early;
  bit early;
  bit [31:0] value;

  old_trib = active_trib;
  old_enable = active_enable;
  mover = 1 + swap_count % 2;
  next_calendar(mover);
  write_calendar(written_trib, written_enable, 0, SLOTS - 1);
  start = gen.multiframe_count + 1;
  if (words_to_multiframe() < 400) begin
    fail("standby writes ran too close to the multiframe start");
  end

  // aim: idle lane cycles before the start's word 0, and a ring_clk edge
  while (words_to_multiframe() > 150) begin
    @(stepped);
  end
  check_moved_traffic(start);
  base_step = source_step + words_to_multiframe() + 2;
  chosen = -1;
  for (int k = 0; k < 24 && chosen < 0; k++) begin
    first_step = base_step + k;
    lane_write = step_ps(first_step) + capture_offset_ps + LANE_PS;
    if (core_edge_distance(lane_write) < EDGE_MARGIN_PS) begin
      continue;
    end
    lane_sync = core_edge_after(lane_write) + longint'(target) * core_ps;
    toggle = ring_edge_after(lane_sync - core_ps + EDGE_MARGIN_PS - 1);
    request_at = toggle - REQUEST_TOGGLE_PS;
    if (toggle <= lane_sync - EDGE_MARGIN_PS && request_at - RING_PS > now_ps() + 1000) begin
      chosen = k;
    end
  end
  if (chosen < 0) begin
    fail($sformatf("no ring_clk edge puts the commit at offset %0d", target));
    return;
  end
  first_step = base_step + chosen;
  insert_idle = chosen;
  insert_multiframe = start;
  watch_step = first_step;
  watch_capture_ps = -1;
  hold_step = first_step - 1;
  hold_released = 0;
  hold_commit_before = 0;
  hold_commit_after = 0;
  hold_trib = stored_trib;
  hold_enable = stored_enable;
  nominal_early = (target < 0);
  if (nominal_early) begin
    gen.schedule_swap(stored_trib, stored_enable);
  end

  // the commit write
  wait_until_ps(request_at - RING_PS / 2 - 1000);
  reg_write(REG_COMMIT, 32'h1);
  commit_at = ring_request_ps;
  if (commit_at != request_at) begin
    fail($sformatf("commit byte 0 taken at %0d ps, aimed at %0d ps", commit_at, request_at));
  end
  while (watch_capture_ps < 0) begin
    @(stepped);
  end
  wait_until_ps(watch_capture_ps + 150000);
  if (!mf_word0_step.exists(start) || mf_word0_step[start] != first_step - 1) begin
    fail($sformatf("multiframe %0d started at another step than aimed", start));
  end
  capture = watch_capture_ps;
  offset = int'((edge_after_any(commit_at + REQUEST_TOGGLE_PS, core_edge_ps, core_ps)
                 - edge_after_any(capture + LANE_PS, core_edge_ps, core_ps)) / core_ps);
  if (offset != target) begin
    fail($sformatf("commit aimed at offset %0d landed at %0d", target, offset));
  end

  // which start it met, as the ports show it
  reg_read(REG_COMMIT, value);
  early = (value[0] == 1'b0);
  sweep_early[target] = early;
  if (early) begin
    hold_commit_before = 1;
  end else begin
    hold_commit_after = 1;
  end
  hold_released = 1;
  feed_model_backlog();
  if (!nominal_early) begin
    gen.schedule_swap(stored_trib, stored_enable);
  end
  $display("commit at offset %0d (request %0.3f ns, first payload word taken %0.3f ns): %0s", target,
           commit_at / 1000.0, capture / 1000.0, early ? "applied at this start" : "pending");
  reg_expect(REG_STATUS, STATUS_PENDING, early ? 32'h0 : STATUS_PENDING, "STATUS commit pending after the start");
  check_active(early, old_trib, old_enable, $sformatf("offset %0d, after multiframe start %0d", target, start));

  // a pending commit holds through the multiframe and is applied at the next start
  if (!early) begin
    while (gen.multiframe_count == start && words_to_multiframe() > 10 * FRAME_WORDS) begin
      @(stepped);
    end
    reg_expect(REG_COMMIT, 32'h1, 32'h1, $sformatf("COMMIT halfway to the start after offset %0d", target));
    check_active(0, old_trib, old_enable, $sformatf("offset %0d, halfway through multiframe %0d", target, start));
    wait_multiframe(start + 1);
    #150.0;
    reg_expect(REG_COMMIT, 32'h1, 32'h0, $sformatf("COMMIT after the start that follows offset %0d", target));
    reg_expect(REG_STATUS, STATUS_PENDING, 32'h0, "STATUS commit pending after the next start");
    check_active(1, old_trib, old_enable, $sformatf("offset %0d, after multiframe start %0d", target, start + 1));
  end
  moved_at[mover] = early ? start : start + 1;
  moved_packets[mover] = sb.model_packets[mover];
  moved_checked[mover] = 0;
  active_trib = stored_trib;
  active_enable = stored_enable;
  swap_count++;
endtask

task automatic test_commit_sweep();
  int switch_at;
  watchdog_us = 400.0;
  bring_up();
  group_owner = '{1, 2, -1};
  swap_count = 0;
  moved_at = '{-1, -1, -1};
  next_calendar(0);
  start_trib = stored_trib;
  start_enable = stored_enable;
  active_trib = stored_trib;
  active_enable = stored_enable;
  new_stream(17, 40);
  for (int t = 0; t < 3; t++) begin
    set_traffic(t, 64, 600, 0);
  end
  start_stream();
  wait_multiframe(1);
  wait_words(200);
  check_active(1, active_trib, active_enable, "first calendar");

  for (int target = SWEEP_FIRST; target <= SWEEP_LAST; target++) begin
    commit_trial(target);
  end
  check_moved_traffic(gen.multiframe_count + 1);

  // one switch from this start to the next, near the nominal offset
  switch_at = SWEEP_LAST + 1;
  for (int target = SWEEP_LAST; target >= SWEEP_FIRST; target--) begin
    if (sweep_early.exists(target) && !sweep_early[target]) begin
      switch_at = target;
    end
  end
  for (int target = SWEEP_FIRST; target <= SWEEP_LAST; target++) begin
    if (sweep_early.exists(target) && sweep_early[target] != (target < switch_at)) begin
      fail($sformatf("commit at offset %0d met the %0s start, after a later offset met this one", target,
                     sweep_early[target] ? "same" : "next"));
    end
  end
  if (switch_at <= SWEEP_FIRST || switch_at > SWEEP_LAST) begin
    fail("the sweep did not see both outcomes");
  end else if (switch_at < -2 || switch_at > 2) begin
    fail($sformatf("commits at offset %0d and later wait for the next start, expected from offset 0", switch_at));
  end else if (switch_at != 0) begin
    $display("note: commits wait for the next start from offset %0d, the stage counts give 0", switch_at);
  end
  $display("commit sweep: offsets %0d to %0d applied at their start, %0d to %0d at the next", SWEEP_FIRST, switch_at - 1,
           switch_at, SWEEP_LAST);
  finish_traffic(0, 2, 8);
endtask
