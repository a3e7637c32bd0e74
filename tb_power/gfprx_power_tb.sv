module gfprx_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gfprx_model_pkg::*;
  import gfprx_tb_pkg::*;

  // CLOCKS
  // The four lane clocks are one signal, because these runs have no lane
  // skew. Source steps fall between lane edges, so that a step never races
  // the lane driver.
  localparam real LANE_HIGH = 0.571;
  localparam real LANE_LOW = 0.572;
  localparam real LANE_PERIOD = LANE_HIGH + LANE_LOW;
  localparam longint LANE_PS = 1143;
  localparam real RING_HALF = 2.0;
  localparam longint RING_PS = 4000;
  localparam longint SOURCE_PHASE_PS = 250;

  real    core_period = 0.941;
  real    core_high;
  real    core_low;
  longint core_ps;
  logic   core_clk;
  logic   ring_clk;
  logic   lane_clk;
  bit     core_run = 1;
  bit     lane_run = 1;

  // DUT PORTS
  logic         rst_n;
  logic [31:0]  lane_data [4];
  logic         lane_valid;
  logic         lane_marker;
  logic [3:0]   lane_valids;
  logic [3:0]   lane_markers;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [4:0]   out_channel;
  logic         out_sop;
  logic         out_eop;
  logic         out_error;
  logic [8:0]   out_bytes;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [12:0]  scan_in;
  logic [12:0]  scan_out;

  gfprx dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .lane0_clk      (lane_clk),
    .lane0_data     (lane_data[0]),
    .lane0_valid    (lane_valids[0]),
    .lane0_marker   (lane_markers[0]),
    .lane1_clk      (lane_clk),
    .lane1_data     (lane_data[1]),
    .lane1_valid    (lane_valids[1]),
    .lane1_marker   (lane_markers[1]),
    .lane2_clk      (lane_clk),
    .lane2_data     (lane_data[2]),
    .lane2_valid    (lane_valids[2]),
    .lane2_marker   (lane_markers[2]),
    .lane3_clk      (lane_clk),
    .lane3_data     (lane_data[3]),
    .lane3_valid    (lane_valids[3]),
    .lane3_marker   (lane_markers[3]),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_error      (out_error),
    .out_bytes      (out_bytes),
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string        test_name;
  int           seed = 1;
  int           n_trib;
  generator     gen;
  rx_model      model;
  scoreboard    sb;
  random_source bench_random;
  int           errors;

  function automatic void fail(string text);
    $display("ERROR: %0t: %s", $realtime, text);
    errors++;
  endfunction

  // Through a real variable: Verilator rounds $realtime to whole
  // nanoseconds when it is used in an expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until_ps(longint at);
    if (at > now_ps()) begin
      #((at - now_ps()) / 1000.0);
    end
  endtask

  // CLOCK GENERATION
  initial begin
    core_clk = 0;
    forever begin
      wait (core_run);
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    forever begin
      #(RING_HALF) ring_clk = 1;
      #(RING_HALF) ring_clk = 0;
    end
  end

  initial begin
    lane_clk = 0;
    forever begin
      wait (lane_run);
      #(LANE_LOW) lane_clk = 1;
      #(LANE_HIGH) lane_clk = 0;
    end
  end

  // EDGE TIMES
  longint core_edge_ps;
  longint ring_edge_ps;

  always @(posedge core_clk) begin
    core_edge_ps = now_ps();
  end

  always @(posedge ring_clk) begin
    ring_edge_ps = now_ps();
  end

  // First rising edge after a time, for a clock that keeps running.
  function automatic longint edge_after(longint at, longint last, longint period);
    if (at < last) begin
      return last;
    end
    return last + ((at - last) / period + 1) * period;
  endfunction

  function automatic longint core_edge_after(longint at);
    return edge_after(at, core_edge_ps, core_ps);
  endfunction

  function automatic longint ring_edge_after(longint at);
    return edge_after(at, ring_edge_ps, RING_PS);
  endfunction

  // Distance from a time to the nearest core_clk rising edge.
  function automatic longint core_edge_distance(longint at);
    longint phase;
    phase = (at - core_edge_ps) % core_ps;
    if (phase < 0) begin
      phase += core_ps;
    end
    return (phase < core_ps - phase) ? phase : core_ps - phase;
  endfunction

  // RESET TRACKING
  int core_release_edges;
  int core_reset_edges;
  int ring_release_edges;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1) begin
      core_reset_edges <= 0;
      core_release_edges <= core_release_edges + 1;
    end else begin
      core_release_edges <= 0;
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge ring_clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      ring_release_edges <= 0;
    end else begin
      ring_release_edges <= ring_release_edges + 1;
    end
  end

  // LANE DRIVER
  // One entry per lane cycle for all four lanes, tagged with its source step.
  // The lanes share valid and marker, except that a test may hold a lane
  // dead or clear the marker of one lane or of all lanes on one marker word,
  // to raise the deskew's and the framer's loss events.
  typedef struct packed {
    logic         valid;
    logic         marker;
    logic [3:0]   flip;            // lanes whose marker is inverted
    logic [3:0]   dead;            // lanes that carry no word in this entry
    logic [127:0] data;
    longint       step;
  } lane_entry_t;

  lane_entry_t lane_fifo[$];
  bit          lane_gate;          // the driver pops the queue
  bit          lane_stray;         // a closed driver offers marker words
  lane_entry_t lane_driven;
  bit [3:0]    lane_dead;          // these lanes offer no word
  int          marker_flip_lane = -1;  // clears this lane's marker on the next marker word
  bit          drop_marker;        // clears every lane's marker on the next marker word
  longint      capture_offset_ps;  // lane edge that takes a word, after its step
  longint      watch_step = -1;
  longint      watch_capture_ps;

  always @(negedge lane_clk) begin
    lane_entry_t entry;
    entry = '0;
    entry.step = -1;
    if (lane_gate && lane_fifo.size() > 0) begin
      entry = lane_fifo.pop_front();
    end else if (!lane_gate && lane_stray) begin
      entry.valid = 1;
      entry.marker = 1;
      entry.data = {bench_random.next(), bench_random.next(), bench_random.next(), bench_random.next()};
    end
    lane_driven = entry;
    lane_valid = entry.valid;
    lane_marker = entry.marker;
    lane_valids = {4{entry.valid}} & ~lane_dead & ~entry.dead;
    lane_markers = {4{entry.marker}} ^ entry.flip;
    if (lane_gate && entry.valid && entry.marker && marker_flip_lane >= 0) begin
      lane_markers[marker_flip_lane] = 1'b0;
      marker_flip_lane = -1;
    end
    if (lane_gate && entry.valid && entry.marker && drop_marker) begin
      lane_markers = '0;
      drop_marker = 0;
    end
    for (int n = 0; n < 4; n++) begin
      lane_data[n] = entry.data[127 - 32 * n -: 32];
    end
  end

  always @(posedge lane_clk) begin
    if (lane_driven.valid && lane_driven.step >= 0) begin
      capture_offset_ps = now_ps() - step_ps(lane_driven.step);
      if (lane_driven.step == watch_step) begin
        watch_capture_ps = now_ps();
      end
    end
  end

  // WORD SOURCE
  bit     source_on;
  bit     feed_model;
  int     lane_idle_percent;       // source steps without a word
  longint source_step = -1;
  longint source_words;
  int     insert_idle;             // idle steps before the word 0 of one multiframe
  int     insert_multiframe = -1;
  int     rehunt_lane = -1;        // inverts this lane's marker on the next word that has none
  longint rehunt_step = -1;        // inverts lane 0's marker on the word of this step
  bit     rehunt_on_reply;         // places that re-hunt once the next reply starts
  bit     rehunt_armed;
  bit     loss_marker;             // clears every lane's marker on the next frame start, and tells the model
  int     dead_words;              // lane 1 carries none of these words, and the model skips them after a re-hunt
  bit     dead_noted;
  longint quiet_first = -1;        // steps from this one to quiet_last carry no word
  longint quiet_last = -1;
  longint first_word_step = -1;    // first word after the last step without one
  bit     word_gap = 1;
  event   stepped;

  // A re-hunt word lies at least 24 words past a frame start and 26 before
  // the next, so that lane 0 overflows while it holds the stray marker and
  // the deskew locks once, at the next frame start.
  localparam int REHUNT_FIRST_INDEX = 24;
  localparam int REHUNT_LAST_INDEX = FRAME_WORDS - 26;

  function automatic longint step_ps(longint step);
    return SOURCE_PHASE_PS + LANE_PS * step;
  endfunction

  // MODEL FEED
  // The model may lag the lanes. It stops at a held word until the test
  // has seen at the ports which multiframe start a commit met, and is told
  // the commit just before or just after that word. Output words wait until
  // the model has taken every word sent before them.
  typedef struct packed {
    logic [127:0] word;
    logic         sof;
    logic         rehunt;          // the word was sent with one lane's marker inverted
    longint       step;
  } model_entry_t;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   channel;
    logic         sop;
    logic         eop;
    logic         cut;
    logic [8:0]   count;
    longint       at;
  } output_entry_t;

  model_entry_t  model_backlog[$];
  output_entry_t output_backlog[$];
  longint        hold_step = -1;
  bit            hold_released;
  bit            hold_commit_before;
  bit            hold_commit_after;
  int            hold_trib [SLOTS];
  bit            hold_enable [SLOTS];
  longint        clear_from_ps = -1; // lane capture times that bound a clearing STATUS write's window
  longint        clear_to_ps;
  bit [31:0]     clear_value;
  bit            clear_open;

  function automatic void feed_outputs();
    longint safe;
    output_entry_t entry;
    safe = (model_backlog.size() == 0) ? now_ps() + 1 : step_ps(model_backlog[0].step);
    while (output_backlog.size() > 0 && output_backlog[0].at < safe) begin
      entry = output_backlog.pop_front();
      sb.word_taken(entry.data, int'(entry.channel), entry.sop, entry.eop, entry.cut, int'(entry.count));
    end
  endfunction

  function automatic void feed_model_backlog();
    model_entry_t entry;
    while (model_backlog.size() > 0) begin
      entry = model_backlog[0];
      if (clear_from_ps >= 0) begin
        longint capture;
        capture = step_ps(entry.step) + capture_offset_ps;
        if (!clear_open && capture > clear_from_ps) begin
          model.status_write_start(clear_value);
          clear_open = 1;
        end
        if (clear_open && capture >= clear_to_ps) begin
          model.status_write_end();
          clear_open = 0;
          clear_from_ps = -1;
        end
      end
      if (entry.step == hold_step) begin
        if (!hold_released) begin
          break;
        end
        if (hold_commit_before) begin
          model.commit(hold_trib, hold_enable);
        end
        model.push_word(entry.word, entry.sof);
        if (hold_commit_after) begin
          model.commit(hold_trib, hold_enable);
        end
        hold_step = -1;
      end else if (entry.rehunt) begin
        model.rehunt();
      end else begin
        model.push_word(entry.word, entry.sof);
      end
      void'(model_backlog.pop_front());
    end
    sb.audit();
    feed_outputs();
  endfunction

  longint mf_word0_step [int];

  function automatic bit start_word_next();
    return gen.word_index == 0 && gen.omfi_of(gen.frame_count) == 0;
  endfunction

  function automatic void produce();
    word_t word;
    bit sof;
    int count_before;
    lane_entry_t entry;
    model_entry_t noted;
    source_step++;
    entry = '0;
    entry.step = source_step;
    if (!source_on || (lane_idle_percent > 0 && bench_random.chance(lane_idle_percent))
        || (source_step >= quiet_first && source_step <= quiet_last)) begin
      word_gap = 1;
      lane_fifo.push_back(entry);
      feed_model_backlog();
      return;
    end
    if (insert_idle > 0 && start_word_next() && gen.multiframe_count + 1 == insert_multiframe) begin
      insert_idle--;
      word_gap = 1;
      lane_fifo.push_back(entry);
      feed_model_backlog();
      return;
    end
    if (word_gap) begin
      first_word_step = source_step;
      word_gap = 0;
    end
    if (rehunt_armed && gen.word_index >= REHUNT_FIRST_INDEX && gen.word_index <= REHUNT_LAST_INDEX) begin
      rehunt_step = source_step;
      watch_step = source_step;
      watch_capture_ps = -1;
      rehunt_armed = 0;
    end
    source_words++;
    count_before = gen.multiframe_count;
    word = gen.next_word(sof);
    if (gen.multiframe_count != count_before) begin
      mf_word0_step[gen.multiframe_count] = source_step;
    end
    entry.valid = 1;
    entry.marker = sof;
    entry.data = word;
    noted = '0;
    if (rehunt_lane >= 0 && !sof) begin
      entry.flip[rehunt_lane] = 1'b1;
      noted.rehunt = 1;
      rehunt_lane = -1;
    end
    if (source_step == rehunt_step) begin
      entry.flip[0] = 1'b1;
      noted.rehunt = 1;
    end
    if (loss_marker && sof) begin
      entry.flip = 4'hF;
      sof = 0;
      loss_marker = 0;
    end
    if (dead_words > 0) begin
      entry.dead = 4'b0010;
      noted.rehunt = !dead_noted;
      dead_noted = 1;
      dead_words--;
    end else begin
      dead_noted = 0;
    end
    lane_fifo.push_back(entry);
    if (feed_model && (entry.dead == 0 || noted.rehunt)) begin
      noted.word = word;
      noted.sof = sof;
      noted.step = source_step;
      model_backlog.push_back(noted);
    end
    feed_model_backlog();
  endfunction

  initial begin
    #(SOURCE_PHASE_PS / 1000.0);
    forever begin
      produce();
      ->stepped;
      #(LANE_PERIOD);
    end
  end

  // OUTPUT MONITOR
  // Outputs are read and out_ready is changed at the falling edge. Words
  // go to the scoreboard through the output backlog, and are counted here
  // as they leave the port.
  int     ready_percent = 100;
  int     ready_every = 1;         // out_ready high in one cycle of this many
  int     ready_low_cycles;
  longint core_cycles;
  bit     held_valid;
  bit [127:0] held_data;
  bit [18:0]  held_fields;
  longint port_words;
  longint port_packets [TRIB_MAX];
  longint port_bytes [TRIB_MAX];
  longint port_error_packets [TRIB_MAX];
  int     burst_left;              // words of the burst at the port still to come
  longint held_cycles;             // cycles with a word offered and not taken
  int     take_gap;                // cycles since the last word was taken
  longint gap_words;               // words taken after 50 cycles or more without one
  bit     sent_check_on;           // taken words also go to the check against the frames sent

  function automatic void clear_port_counts();
    port_words = 0;
    for (int c = 0; c < TRIB_MAX; c++) begin
      port_packets[c] = 0;
      port_bytes[c] = 0;
      port_error_packets[c] = 0;
    end
  endfunction

  always @(negedge core_clk) begin
    bit ready;
    output_entry_t entry;
    core_cycles++;
    ready = (ready_low_cycles == 0) && (core_cycles % ready_every == 0)
            && (ready_percent >= 100 || bench_random.chance(ready_percent));
    if (ready_low_cycles > 0) begin
      ready_low_cycles--;
    end
    out_ready = ready;
    if (rst_n === 1'b1 && core_release_edges >= 5) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown after reset");
      end else if (out_valid && $isunknown({out_data, out_channel, out_sop, out_eop, out_error, out_bytes})) begin
        fail("burst output is unknown while out_valid is high");
      end
      if (held_valid && (out_valid !== 1'b1 || out_data !== held_data
                         || {out_channel, out_sop, out_eop, out_error, out_bytes} !== held_fields)) begin
        fail("burst word changed or withdrawn before it was taken");
      end
      if (out_valid === 1'b1 && ready) begin
        entry.data = out_data;
        entry.channel = out_channel;
        entry.sop = out_sop;
        entry.eop = out_eop;
        entry.cut = out_error;
        entry.count = out_bytes;
        entry.at = now_ps();
        output_backlog.push_back(entry);
        if (sent_check_on) begin
          sent_check_word(entry);
        end
        port_words++;
        if (take_gap >= 50) begin
          gap_words++;
        end
        take_gap = 0;
        if (burst_left == 0) begin
          burst_left = (int'(out_bytes) + 15) / 16;
        end
        burst_left--;
        if (out_channel < TRIB_MAX && burst_left == 0) begin
          port_bytes[out_channel] += longint'(out_bytes);
        end
        if (out_channel < TRIB_MAX && out_eop) begin
          port_packets[out_channel]++;
          if (out_error) begin
            port_error_packets[out_channel]++;
          end
        end
        held_valid = 0;
      end else begin
        take_gap++;
        if (out_valid === 1'b1) begin
          held_cycles++;
        end
        held_valid = (out_valid === 1'b1);
        held_data = out_data;
        held_fields = {out_channel, out_sop, out_eop, out_error, out_bytes};
      end
    end else begin
      held_valid = 0;
      burst_left = 0;
      if (rst_n === 1'b0 && core_reset_edges >= 5 && out_valid !== 1'b0) begin
        fail("out_valid is not low in reset");
      end
    end
    feed_outputs();
  end

  // RING MASTER
  ring_word_queue ring_rx;
  bit [63:0] ring_collect;
  int        ring_count;
  bit        ring_loss_allowed;
  longint    ring_request_ps;      // edge that took byte 0 of the last request
  longint    ring_reply_ps;
  longint    reply_first_ps;       // edge that drove the first byte of the last reply
  int        ring_accesses;        // completed accesses, each of which toggles the acknowledge

  always @(negedge ring_clk) begin
    if (rst_n !== 1'b1 || ring_release_edges < 2) begin
      if (rst_n === 1'b0 && ring_release_edges == 0 && ring_out_valid === 1'b1 && $realtime > 20.0) begin
        fail("ring_out_valid is high in reset");
      end
      ring_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_collect = {ring_collect[55:0], ring_out_data};
      ring_count++;
      if (ring_count == 1) begin
        reply_first_ps = now_ps() - RING_PS / 2;
        rehunt_armed = rehunt_on_reply;
        rehunt_on_reply = 0;
      end
      if (ring_count == 8) begin
        ring_rx.push(ring_collect);
        ring_reply_ps = now_ps();
        ring_count = 0;
      end
    end else begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_count != 0 && !ring_loss_allowed) begin
        fail($sformatf("ring packet ended after %0d bytes", ring_count));
      end
      ring_count = 0;
    end
  end

  task automatic ring_send(bit [63:0] packet);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = packet[63 - 8 * i -: 8];
      if (i == 0) begin
        ring_request_ps = now_ps() + RING_PS / 2;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait(output bit [63:0] packet, output bit ok);
    ok = 0;
    for (int i = 0; i < 400; i++) begin
      if (ring_rx.size() > 0) begin
        packet = ring_rx.pop();
        ok = 1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] value, output bit [31:0] result,
                            output bit ok);
    bit [63:0] reply;
    ring_send({8'h00, 7'h00, write, address, value});
    ring_wait(reply, ok);
    result = reply[31:0];
    if (ok) begin
      ring_accesses++;
    end
    if (!ok) begin
      if (!ring_loss_allowed) begin
        fail($sformatf("ring access to %04h timed out", address));
      end
      return;
    end
    if (reply[63:32] != {8'hFF, 7'h40, write, address}) begin
      fail($sformatf("ring reply %016h to a %0s of %04h", reply, write ? "write" : "read", address));
      ok = 0;
    end else if (write && reply[31:0] != value) begin
      fail($sformatf("ring write reply carries %08h, written %08h", reply[31:0], value));
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    bit [31:0] result;
    bit ok;
    reg_access(1, address, value, result, ok);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value);
    bit ok;
    reg_access(0, address, '0, value, ok);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] mask, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask));
    end
  endtask

  // REGISTER ADDRESSES
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONFIG = 16'h0001;
  localparam bit [15:0] REG_SCRATCH = 16'h0002;
  localparam bit [15:0] REG_STATUS = 16'h0003;
  localparam bit [15:0] REG_MARKER_ERRORS = 16'h0008;
  localparam bit [15:0] REG_OVERFLOWS = 16'h0009;
  localparam bit [15:0] REG_FRAME_LOSSES = 16'h000B;
  localparam bit [15:0] REG_MULTIFRAME_LOSSES = 16'h000C;
  localparam bit [15:0] REG_DISCARDS = 16'h000D;
  localparam bit [15:0] REG_OH = 16'h0010;
  localparam bit [15:0] REG_COMMIT = 16'h0020;
  localparam bit [15:0] REG_CHANNEL_ENABLE = 16'h0021;
  localparam bit [15:0] REG_CAL_STANDBY = 16'h0040;
  localparam bit [15:0] REG_CAL_ACTIVE = 16'h0060;
  localparam bit [15:0] REG_TRIB_STATUS = 16'h0080;
  localparam bit [15:0] REG_COUNT = 16'h1000;
  localparam bit [31:0] STATUS_PENDING = 32'h0010_0000;

  // RESET
  task automatic reset_pulse(int ring_cycles);
    @(negedge core_clk);
    rst_n = 0;
    ring_loss_allowed = 1;
    sb.clear_counts();
    #(ring_cycles * 2 * RING_HALF);
    @(negedge core_clk);
    rst_n = 1;
  endtask

  task automatic wait_ring_ready();
    wait (rst_n === 1'b1 && ring_release_edges >= 2 && core_release_edges >= 5);
    @(negedge ring_clk);
    ring_loss_allowed = 0;
    ring_rx.clear();
  endtask

  task automatic read_config();
    bit [31:0] value;
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4750_5258, "ID");
    reg_read(REG_CONFIG, value);
    n_trib = int'(value[4:0]);
    if (n_trib < 8 || n_trib > 20) begin
      fail($sformatf("CONFIG gives N_TRIB %0d", n_trib));
      n_trib = 8;
    end
  endtask

  task automatic bring_up();
    rst_n = 0;
    ring_loss_allowed = 1;
    #(20 * 2 * RING_HALF);
    @(negedge core_clk);
    rst_n = 1;
    wait_ring_ready();
    read_config();
  endtask

  function automatic bit [31:0] all_channels();
    return (32'h1 << n_trib) - 32'h1;
  endfunction

  // STREAM SET-UP
  int start_trib [SLOTS];
  bit start_enable [SLOTS];

  function automatic void calendar_round_robin(int count);
    for (int s = 0; s < SLOTS; s++) begin
      start_trib[s] = s % count;
      start_enable[s] = 1;
    end
  endfunction

  function automatic void new_stream(int first_omfi, int lead_words);
    gen = new(n_trib, first_omfi, lead_words, 64'(seed) * 1000 + 64'(source_words % 997));
    model = new(n_trib);
    sb.attach(n_trib, gen, model);
    model_backlog.delete();
    output_backlog.delete();
    hold_step = -1;
    mf_word0_step.delete();
    gen.set_calendar(start_trib, start_enable);
    for (int t = 0; t < n_trib; t++) begin
      gen.trib[t].cm_target = gen.trib[t].period_words;
    end
  endfunction

  function automatic void set_traffic(int t, int min_length, int max_length, int idle);
    gen.trib[t].traffic_on = 1;
    gen.trib[t].min_length = min_length;
    gen.trib[t].max_length = max_length;
    gen.trib[t].long_percent = 0;
    gen.trib[t].idle_percent = idle;
  endfunction

  function automatic void traffic_off();
    for (int t = 0; t < TRIB_MAX; t++) begin
      gen.trib[t].traffic_on = 0;
    end
  endfunction

  function automatic int words_to_multiframe();
    int frames;
    frames = (MULTIFRAME - gen.omfi_of(gen.frame_count)) % MULTIFRAME;
    if (frames == 0 && gen.word_index > 0) begin
      frames = MULTIFRAME;
    end
    return frames * FRAME_WORDS - gen.word_index;
  endfunction

  // Counts source steps, with or without words.
  task automatic wait_words(longint count);
    longint stop;
    stop = source_step + count;
    while (source_step < stop) begin
      @(stepped);
    end
  endtask

  task automatic wait_frames(int count);
    wait_words(longint'(count) * FRAME_WORDS);
  endtask

  task automatic wait_multiframe(int index);
    while (gen.multiframe_count < index) begin
      @(stepped);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic write_calendar(int table_trib [SLOTS], bit table_enable [SLOTS], int first, int last);
    for (int s = first; s <= last; s++) begin
      reg_write(REG_CAL_STANDBY + 16'(s), {23'b0, table_enable[s], 3'b0, 5'(table_trib[s])});
    end
  endtask

  function automatic void reset_lane_queue();
    lane_entry_t entry;
    entry = '0;
    entry.step = -1;
    lane_fifo.delete();
    for (int i = 0; i < 2; i++) begin
      lane_fifo.push_back(entry);
    end
  endfunction

  // Starts the lanes and programs the calendar for the first multiframe.
  task automatic start_stream();
    reset_lane_queue();
    lane_gate = 1;
    feed_model = 1;
    source_on = 1;
    write_calendar(start_trib, start_enable, 0, SLOTS - 1);
    if (gen.multiframe_count > 0 || words_to_multiframe() < 200) begin
      fail("starting calendar is late for the first multiframe");
    end
    reg_write(REG_COMMIT, 32'h1);
    model.commit(start_trib, start_enable);
  endtask

  task automatic end_stream();
    source_on = 0;
    feed_model = 0;
    lane_gate = 0;
    lane_fifo.delete();
    wait_words(4);
  endtask

  // DRAIN AND CHECKS
  function automatic bit tx_busy();
    for (int t = 0; t < n_trib; t++) begin
      if (gen.trib[t].cm_current > 0 && gen.trib[t].frame_read < gen.trib[t].frame_bytes.size()) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic drain(int limit_frames);
    longint stop;
    bit waiting;
    traffic_off();
    stop = gen.words_sent + longint'(limit_frames) * FRAME_WORDS;
    while (tx_busy() && gen.words_sent < stop) begin
      wait_words(100);
    end
    wait_words(400);
    do begin
      waiting = 0;
      for (int c = 0; c < n_trib; c++) begin
        if (sb.missing(c) > 0) begin
          waiting = 1;
        end
      end
      if (waiting || sb.in_burst) begin
        wait_words(100);
      end
    end while ((waiting || sb.in_burst) && gen.words_sent < stop);
    wait_words(300);
  endtask

  task automatic read_counter(int channel, int index, output longint value);
    bit [31:0] value_low;
    bit [31:0] value_high;
    reg_read(REG_COUNT + 16'(16 * channel + 2 * index), value_low);
    reg_read(REG_COUNT + 16'(16 * channel + 2 * index + 1), value_high);
    value = {value_high, value_low};
  endtask

  task automatic check_counter(int channel, int index, longint low, longint high);
    longint value;
    read_counter(channel, index, value);
    if (value < low || value > high) begin
      if (low == high) begin
        fail($sformatf("channel %0d counter %0d reads %0d, expected %0d", channel, index, value, low));
      end else begin
        fail($sformatf("channel %0d counter %0d reads %0d, expected %0d to %0d", channel, index, value, low, high));
      end
    end
  endtask

  task automatic check_channel_counters(int channel);
    check_counter(channel, 0, sb.packets[channel], sb.packets[channel]);
    check_counter(channel, 1, sb.bytes[channel], sb.bytes[channel]);
    check_counter(channel, 2, sb.error_packets[channel], sb.error_packets[channel]);
    check_counter(channel, 3, model.drops_min[channel], model.drops_max[channel]);
    check_counter(channel, 4, model.losses_min[channel], model.losses_max[channel]);
    check_counter(channel, 5, model.cuts_min[channel], model.cuts_max[channel]);
  endtask

  task automatic wait_synced(int first, int last, int limit_frames);
    longint stop;
    bit waiting;
    stop = gen.words_sent + longint'(limit_frames) * FRAME_WORDS;
    do begin
      waiting = 0;
      for (int c = first; c <= last; c++) begin
        if (sb.model_packets[c] == 0) begin
          waiting = 1;
        end
      end
      if (waiting) begin
        wait_words(200);
      end
    end while (waiting && gen.words_sent < stop);
    if (waiting) begin
      fail($sformatf("model: channels %0d to %0d not delivering after %0d frames", first, last, limit_frames));
    end
  endtask

  task automatic finish_traffic(int first, int last, int limit_frames);
    drain(limit_frames);
    sb.final_check();
    for (int c = first; c <= last; c++) begin
      check_channel_counters(c);
    end
  endtask

  // WATCHDOG
  real watchdog_us = 400.0;

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) begin
      #(watchdog_us * 1000.0 - $realtime);
    end
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    int total;
    for (int c = 0; c < n_trib; c++) begin
      if (sb.packets[c] > 0) begin
        $display("channel %0d: %0d packets, %0d with error, %0d bytes", c, sb.packets[c], sb.error_packets[c], sb.bytes[c]);
      end
    end
    total = errors + sb.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  `include "gfprx_power_commit.svh"
  `include "gfprx_power_tests.svh"
  `include "gfprx_power_alignment.svh"
  `include "gfprx_power_relock.svh"
  `include "gfprx_power_domain.svh"

  // RUN SELECTION
  initial begin
    real period;
    sb = new();
    ring_rx = new();
    lane_gate = 0;
    lane_stray = 0;
    lane_valid = 0;
    lane_marker = 0;
    lane_valids = '0;
    lane_markers = '0;
    lane_dead = '0;
    for (int n = 0; n < 4; n++) begin
      lane_data[n] = '0;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = $floor(core_period * 1000.0 + 0.5) / 1000.0 - core_high;
    core_ps = longint'((core_high + core_low) * 1000.0);
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "commit_sweep";
    end
    bench_random = new(64'(seed) * 7919);
    rst_n = 0;
    out_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    $display("test %s, seed %0d, core_clk period %0.5f ns", test_name, seed, core_period);
    case (test_name)
      "commit_sweep":  test_commit_sweep();
      "bank_reads":    test_bank_reads();
      "register_hold": test_register_hold();
      "reset_hold":    test_reset_hold();
      "reset_counts":  test_reset_counts();
      "reset_sweep":   test_reset_sweep();
      "event_counts":  test_event_counts();
      "reset_calendar": test_reset_calendar();
      "rehunt_joins":  test_rehunt_joins();
      "rehunt_close":  test_rehunt_close();
      "alignment_events": test_alignment_events();
      "alignment_overflow": test_alignment_overflow();
      "alignment_window": test_alignment_window();
      "alignment_resets": test_alignment_resets();
      "revision":      test_revision();
      "relock_omfi":   test_relock_omfi();
      "relock_frame":  test_relock_frame();
      "relock_marker": test_relock_marker();
      "domain_ring":   test_domain_ring();
      "domain_lanes":  test_domain_lanes();
      "domain_lanes_zero": test_domain_lanes_zero();
      default:         fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
