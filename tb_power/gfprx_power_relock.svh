// RELOCK WITH CM BELOW P_T
// Three channels on a random calendar carry packets of 8 to 500 bytes at a
// Cm of 85% to 95% of P_t, drawn again for every multiframe, with a word in
// about 94% of lane cycles. Once every channel delivers, one event early in
// a multiframe unlocks it: a wrong OMFI (relock_omfi), a frame start
// without its marker (relock_frame) or a stray marker on one lane
// (relock_marker). The model's scoreboard runs as usual, and every packet
// that leaves without out_error must also equal a client frame sent on its
// channel after the one it last matched.
localparam int RELOCK_JC_LAST = 3;     // every JC frame has an OMFI up to this
localparam int RELOCK_OMFI = 4;        // OMFI of the frame that carries the event
localparam int RELOCK_LANE = 2;
localparam int RELOCK_MARKER_INDEX = 300;
localparam int RELOCK_LANE_IDLE = 6;   // percent of source steps

// SENT FRAME CHECK
byte_buffer port_packet [TRIB_MAX];
gfp_frame   sent_kept [longint];       // by channel and packet number
int         sent_copied [TRIB_MAX];    // packet numbers below this are kept
int         sent_last [TRIB_MAX];      // last packet matched, -1 before the first
longint     sent_matched [TRIB_MAX];
bit         port_in_burst;
int         port_burst_channel;
int         port_burst_bytes;
int         port_burst_words;
int         port_burst_count;

function automatic longint sent_key(int channel, int id);
  return (longint'(channel) << 32) + longint'(id);
endfunction

function automatic void start_sent_check();
  for (int c = 0; c < TRIB_MAX; c++) begin
    port_packet[c] = new();
    sent_copied[c] = 0;
    sent_last[c] = -1;
    sent_matched[c] = 0;
  end
  sent_kept.delete();
  port_in_burst = 0;
  sent_check_on = 1;
endfunction

// The generator drops a frame once the scoreboard is 64 packets past it, so
// a handle to every frame is kept here at the next packet end of its
// channel. The scoreboard only reaches packets that this check has already
// seen, so no frame is dropped before it is kept.
function automatic void keep_sent(int channel);
  while (sent_copied[channel] < gen.trib[channel].next_id) begin
    if (gen.trib[channel].sent.exists(sent_copied[channel])) begin
      sent_kept[sent_key(channel, sent_copied[channel])] = gen.trib[channel].sent[sent_copied[channel]];
    end
    sent_copied[channel]++;
  end
endfunction

function automatic void check_sent(int channel, byte unsigned data[$]);
  gfp_frame frame;
  int prefix;
  int nearest = -1;
  int nearest_prefix = -1;
  string detail;
  keep_sent(channel);
  for (int id = sent_last[channel] + 1; id < sent_copied[channel]; id++) begin
    if (!sent_kept.exists(sent_key(channel, id))) begin
      continue;
    end
    frame = sent_kept[sent_key(channel, id)];
    prefix = 0;
    while (prefix < data.size() && prefix < frame.client.size() && data[prefix] == frame.client[prefix]) begin
      prefix++;
    end
    if (prefix == data.size() && prefix == frame.client.size()) begin
      for (int old = sent_last[channel] + 1; old <= id; old++) begin
        sent_kept.delete(sent_key(channel, old));
      end
      sent_last[channel] = id;
      sent_matched[channel]++;
      return;
    end
    if (prefix > nearest_prefix) begin
      nearest = id;
      nearest_prefix = prefix;
    end
  end
  if (nearest < 0) begin
    fail($sformatf("channel %0d: good packet of %0d bytes at the port, and no frame sent after packet %0d", channel,
                   data.size(), sent_last[channel]));
    return;
  end
  frame = sent_kept[sent_key(channel, nearest)];
  if (nearest_prefix < data.size() && nearest_prefix < frame.client.size()) begin
    detail = $sformatf("first wrong byte %0d (%02h, sent %02h)", nearest_prefix, data[nearest_prefix],
                       frame.client[nearest_prefix]);
  end else begin
    detail = $sformatf("equal for the first %0d bytes", nearest_prefix);
  end
  fail($sformatf("channel %0d: good packet of %0d bytes at the port equals no frame sent after packet %0d; nearest is packet %0d of %0d bytes, %s",
                 channel, data.size(), sent_last[channel], nearest, frame.client.size(), detail));
endfunction

// Called with each word as the port takes it. Protocol faults are left to
// the scoreboard.
function automatic void sent_check_word(output_entry_t entry);
  int valid_bytes;
  if (!port_in_burst) begin
    if (entry.channel >= TRIB_MAX) begin
      return;
    end
    port_in_burst = 1;
    port_burst_channel = int'(entry.channel);
    port_burst_bytes = int'(entry.count);
    port_burst_words = (entry.count == 0) ? 1 : (int'(entry.count) + 15) / 16;
    port_burst_count = 0;
    if (entry.sop) begin
      port_packet[port_burst_channel].clear();
    end
  end
  port_burst_count++;
  valid_bytes = (port_burst_count == port_burst_words) ? (port_burst_bytes - 1) % 16 + 1 : 16;
  for (int i = 0; i < valid_bytes; i++) begin
    port_packet[port_burst_channel].push(entry.data[127 - 8 * i -: 8]);
  end
  if (port_burst_count < port_burst_words) begin
    return;
  end
  port_in_burst = 0;
  if (entry.eop) begin
    if (!entry.cut) begin
      check_sent(port_burst_channel, port_packet[port_burst_channel].data);
    end
    port_packet[port_burst_channel].clear();
  end
endfunction

// STREAM SET-UP
// 7, 7 and 6 slots in random order, drawn again until each tributary's
// lowest slot, and with it its JC frame, lies at or below RELOCK_JC_LAST.
// The loss of lock then never meets a JC frame, because a missed JC would
// leave the receiver on the last multiframe's Cm while the generator moves
// to a new one.
function automatic void calendar_three_random();
  int pool [SLOTS];
  int pick;
  int held;
  int lowest [3];
  bit late;
  do begin
    for (int s = 0; s < SLOTS; s++) begin
      pool[s] = (s < 7) ? 0 : (s < 14) ? 1 : 2;
    end
    for (int s = SLOTS - 1; s > 0; s--) begin
      pick = bench_random.range(0, s);
      held = pool[s];
      pool[s] = pool[pick];
      pool[pick] = held;
    end
    lowest = '{SLOTS, SLOTS, SLOTS};
    for (int s = SLOTS - 1; s >= 0; s--) begin
      lowest[pool[s]] = s;
    end
    late = 0;
    foreach (lowest[t]) begin
      if (lowest[t] > RELOCK_JC_LAST) begin
        late = 1;
      end
    end
  end while (late);
  for (int s = 0; s < SLOTS; s++) begin
    start_trib[s] = pool[s];
    start_enable[s] = 1;
  end
endfunction

function automatic void draw_cm_targets();
  for (int t = 0; t < 3; t++) begin
    gen.trib[t].cm_target = gen.trib[t].period_words * bench_random.range(85, 95) / 100;
  end
endfunction

// Source position: the generator has begun the frame with this OMFI in
// this multiframe and sent at least `index` of its words.
task automatic wait_frame_word(int multiframe, int omfi, int index);
  while (gen.multiframe_count != multiframe || gen.omfi_of(gen.frame_count) != omfi || gen.word_index < index) begin
    @(stepped);
  end
endtask

// Every channel must deliver a good packet that matches a frame sent.
task automatic wait_matched(int limit_frames, string when);
  longint earlier [3];
  longint stop;
  bit waiting;
  for (int c = 0; c < 3; c++) begin
    earlier[c] = sent_matched[c];
  end
  stop = gen.words_sent + longint'(limit_frames) * FRAME_WORDS;
  do begin
    waiting = 0;
    for (int c = 0; c < 3; c++) begin
      if (sent_matched[c] == earlier[c]) begin
        waiting = 1;
      end
    end
    if (waiting) begin
      wait_words(200);
    end
  end while (waiting && gen.words_sent < stop);
  for (int c = 0; c < 3; c++) begin
    if (sent_matched[c] == earlier[c]) begin
      fail($sformatf("channel %0d: no good packet %s within %0d frames", c, when, limit_frames));
    end
  end
endtask

// RUNS
localparam int RELOCK_BAD_OMFI = 0;
localparam int RELOCK_LOST_MARKER = 1;
localparam int RELOCK_STRAY_MARKER = 2;
string relock_names [3] = '{"wrong OMFI", "frame start without its marker", "stray marker on one lane"};

task automatic relock_run(int kind);
  int multiframe;
  longint restart_matched [3];
  watchdog_us = 150.0;
  bring_up();
  calendar_three_random();
  new_stream(17, 40);
  for (int t = 0; t < 3; t++) begin
    set_traffic(t, 8, 500, 0);
  end
  draw_cm_targets();
  lane_idle_percent = RELOCK_LANE_IDLE;
  start_sent_check();
  start_stream();
  fork
    forever begin
      wait_multiframe(gen.multiframe_count + 1);
      draw_cm_targets();
    end
  join_none
  wait_multiframe(2);
  model.resync_slack = 3;
  wait_synced(0, 2, 15);
  wait_matched(15, "before the event");

  // the event, in the next multiframe
  multiframe = gen.multiframe_count + 1;
  case (kind)
    RELOCK_BAD_OMFI: begin
      wait_frame_word(multiframe, RELOCK_OMFI - 1, 1);
      gen.bad_omfi_frame = gen.frame_count + 1;
    end
    RELOCK_LOST_MARKER: begin
      wait_frame_word(multiframe, RELOCK_OMFI - 1, 1);
      loss_marker = 1;
    end
    default: begin
      wait_frame_word(multiframe, RELOCK_OMFI, RELOCK_MARKER_INDEX);
      rehunt_lane = RELOCK_LANE;
    end
  endcase
  wait_frame_word(multiframe, RELOCK_OMFI + 1, 0);
  $display("%0t: %0s in the frame with OMFI %0d of multiframe %0d", $realtime, relock_names[kind], RELOCK_OMFI,
           multiframe);
  wait_aligned("the event");
  $display("%0t: multiframe locked again, frame with OMFI %0d at the source", $realtime,
           gen.omfi_of(gen.frame_count));
  reg_expect(REG_MULTIFRAME_LOSSES, 32'hFFFF_FFFF, 32'(model.multiframe_losses), "MULTIFRAME_LOSSES after the event");
  reg_expect(REG_FRAME_LOSSES, 32'hFFFF_FFFF, 32'(model.frame_losses), "FRAME_LOSSES after the event");
  reg_expect(REG_MARKER_ERRORS, 32'hFFFF_FFFF, 32'(kind == RELOCK_STRAY_MARKER), "MARKER_ERRORS after the event");
  if (model.multiframe_losses + model.frame_losses + (kind == RELOCK_STRAY_MARKER) != 1) begin
    fail($sformatf("model: %0d frame and %0d multiframe losses after one event", model.frame_losses,
                   model.multiframe_losses));
  end

  // up to the next multiframe start and on until every channel delivers
  wait_multiframe(multiframe + 1);
  $display("%0t: multiframe %0d starts at the source", $realtime, multiframe + 1);
  for (int c = 0; c < 3; c++) begin
    restart_matched[c] = sent_matched[c];
  end
  wait_matched(15, "after the next multiframe start");
  wait_frames(3);
  finish_traffic(0, 2, 12);
  for (int c = 0; c < 3; c++) begin
    $display("channel %0d: %0d good packets equal to frames sent, %0d of them after the restart", c, sent_matched[c],
             sent_matched[c] - restart_matched[c]);
  end
endtask

task automatic test_relock_omfi();
  relock_run(RELOCK_BAD_OMFI);
endtask

task automatic test_relock_frame();
  relock_run(RELOCK_LOST_MARKER);
endtask

task automatic test_relock_marker();
  relock_run(RELOCK_STRAY_MARKER);
endtask
