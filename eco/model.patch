diff -ruN a/model/gfprx_model_check.sv b/model/gfprx_model_check.sv
--- a/model/gfprx_model_check.sv
+++ b/model/gfprx_model_check.sv
@@ -5,6 +5,7 @@
   int last_id[TRIB_MAX];
   int complete[TRIB_MAX];
   int cut[TRIB_MAX];
+  bit delivered[longint];       // channel * 2^24 + packet number
 
   function automatic int packet_id(int channel, byte unsigned data[$]);
     if (data.size() < 4 || data[0] != 8'(channel)) begin
@@ -42,6 +43,7 @@
           end
         end else begin
           complete[c]++;
+          delivered[longint'(c) * 64'h100_0000 + id] = 1;
           if (entry.data.size() != gen.trib[c].sent[id].client.size()) begin
             fail($sformatf("channel %0d packet %0d: %0d bytes, sent %0d", c, id,
                            entry.data.size(), gen.trib[c].sent[id].client.size()));
@@ -207,6 +209,97 @@
     end
     $display("calendar change: channel 0 %0d packets, channel 1 %0d packets and %0d cut", complete[0], complete[1], cut[1]);
 
+    // CHANNEL ENABLE
+    // Channel 2 is disabled while one of its packets is open, enabled again
+    // exactly, then disabled and enabled through write windows.
+    reset_counts();
+    delivered.delete();
+    n_trib = 8;
+    gen = new(n_trib, 17, 12, 64'd4);
+    model = new(n_trib);
+    for (int s = 0; s < SLOTS; s++) begin
+      cal_trib[s] = s % 4;
+      cal_enable[s] = 1;
+    end
+    gen.set_calendar(cal_trib, cal_enable);
+    model.commit(cal_trib, cal_enable);
+    for (int t = 0; t < 4; t++) begin
+      gen.trib[t].traffic_on = 1;
+      gen.trib[t].min_length = 40;
+      gen.trib[t].max_length = 900;
+      gen.trib[t].cm_target = FRAME_PAYLOAD_WORDS * 5;
+    end
+    if (model.enable_register() != 32'hFF) begin
+      fail($sformatf("CHANNEL_ENABLE reads %08h after reset", model.enable_register()));
+    end
+    run_frames(gen, model, 30, 1);
+    begin
+      word_t word;
+      bit sof;
+      int open_id;
+      int first_discarded;
+      int first_after;
+      longint discards_exact;
+      do begin
+        word = gen.next_word(sof);
+        model.push_word(word, sof);
+      end while (model.trib[2].packet.size() < 8);
+      open_id = packet_id(2, model.trib[2].packet);
+      first_discarded = gen.trib[2].next_id;
+      model.set_enable(32'hFB);
+      if (model.enable_register() != 32'hFB) begin
+        fail($sformatf("CHANNEL_ENABLE reads %08h after writing FB", model.enable_register()));
+      end
+      run_frames(gen, model, 12, 0);
+      first_after = gen.trib[2].next_id;
+      model.set_enable(32'hFF);
+      run_frames(gen, model, 12, 0);
+      if (!delivered.exists(64'h200_0000 + open_id)) begin
+        fail($sformatf("channel 2: packet %0d, open when disabled, not delivered", open_id));
+      end
+      for (int id = first_discarded; id < first_after - 1; id++) begin
+        if (delivered.exists(64'h200_0000 + id)) begin
+          fail($sformatf("channel 2: packet %0d delivered while disabled", id));
+        end
+      end
+      discards_exact = model.discards_min;
+      if (model.discards_min != model.discards_max || discards_exact < first_after - 1 - first_discarded
+          || discards_exact > first_after - first_discarded) begin
+        fail($sformatf("DISCARDS %0d to %0d, packets %0d to %0d started disabled", model.discards_min,
+                       model.discards_max, first_discarded, first_after - 1));
+      end
+      if (cut[2] != 0 || model.cuts_max[2] != 0) begin
+        fail($sformatf("channel 2: %0d cut, %0d counted", cut[2], model.cuts_max[2]));
+      end
+      for (int c = 0; c < 4; c++) begin
+        if (c != 2 && (cut[c] != 0 || complete[c] < 20)) begin
+          fail($sformatf("channel %0d: %0d packets, %0d cut while channel 2 was disabled", c, complete[c], cut[c]));
+        end
+      end
+
+      // write windows: a frame each way
+      model.enable_write_start(32'hFB);
+      run_frames(gen, model, 1, 0);
+      model.enable_write_end();
+      run_frames(gen, model, 6, 0);
+      model.enable_write_start(32'hFF);
+      run_frames(gen, model, 1, 0);
+      model.enable_write_end();
+      run_frames(gen, model, 4, 0);
+      for (int t = 0; t < 4; t++) begin
+        gen.trib[t].traffic_on = 0;
+      end
+      run_frames(gen, model, 3, 0);
+      if (model.discards_max <= model.discards_min || model.discards_min <= discards_exact) begin
+        fail($sformatf("DISCARDS %0d to %0d after the write windows", model.discards_min, model.discards_max));
+      end
+      if (gen.trib[2].last_sent_id != last_id[2]) begin
+        fail($sformatf("channel 2: last packet sent %0d, last delivered %0d", gen.trib[2].last_sent_id, last_id[2]));
+      end
+      $display("channel enable: %0d packets on channel 2, discards %0d to %0d", complete[2], model.discards_min,
+               model.discards_max);
+    end
+
     if (failures == 0) begin
       $display("MODEL PASS");
     end else begin
diff -ruN a/model/gfprx_model_pkg.sv b/model/gfprx_model_pkg.sv
--- a/model/gfprx_model_pkg.sv
+++ b/model/gfprx_model_pkg.sv
@@ -18,6 +18,11 @@
   localparam int PRESYNC = 1;
   localparam int SYNC = 2;
 
+  // PACKET FATES BY THE CHANNEL ENABLE
+  localparam int DELIVER = 0;
+  localparam int DISCARD = 1;
+  localparam int EITHER = 2;      // started inside a write window
+
   typedef bit [127:0] word_t;
   typedef byte unsigned byte_queue_t[$];
 
@@ -737,6 +742,7 @@
     bit restart_at_multiframe;
     int covered;                // packets still covered by a window
     bit ended;                  // a packet ended in the last word
+    int fate;                   // of the open packet, from the enable at its first byte
     int sync_frames;
 
     function new(int channel, rx_model model);
@@ -755,6 +761,7 @@
       history = '0;
       frame_open = 0;
       packet.delete();
+      fate = DELIVER;
       waiting = 0;
       restart_at_multiframe = 0;
     endfunction
@@ -899,6 +906,9 @@
             end
           end
         end else if (frame_good) begin
+          if (packet.size() == 0) begin
+            fate = model.sample_enable(this);
+          end
           packet.push_back(clear);
           if (packet.size() == frame_pli - 4) begin
             deliver_packet();
@@ -912,6 +922,7 @@
       ended = 1;
       model.deliver(this, packet, 0, packet.size());
       packet.delete();
+      fate = DELIVER;
     endfunction
 
     function void cut_packet(bit exact);
@@ -919,6 +930,7 @@
         model.deliver_cut(this, packet, exact);
       end
       packet.delete();
+      fate = DELIVER;
     endfunction
 
     function void gfp_abort(bit loose);
@@ -1062,6 +1074,13 @@
     int frame_losses;
     int multiframe_losses;
 
+    // channel enable and DISCARDS, as a range where the DUT's timing decides
+    bit channel_enable[TRIB_MAX];
+    bit enable_before[TRIB_MAX];
+    bit enable_window;
+    longint discards_min;
+    longint discards_max;
+
     // ODUC frame and multiframe
     bit frame_sync;
     int next_index;
@@ -1101,6 +1120,8 @@
         cm_pending[t] = 0;
         accumulator[t] = 0;
         period[t] = 0;
+        channel_enable[t] = 1;
+        enable_before[t] = 1;
       end
       for (int s = 0; s < SLOTS; s++) begin
         cal_trib[s] = 0;
@@ -1108,6 +1129,61 @@
       end
     endfunction
 
+    // CHANNEL ENABLE
+    // A write whose moment is known to the word stream.
+    function void set_enable(bit [TRIB_MAX-1:0] value);
+      for (int t = 0; t < TRIB_MAX; t++) begin
+        channel_enable[t] = (t < n_trib) ? value[t] : 1'b1;
+        enable_before[t] = channel_enable[t];
+      end
+      enable_window = 0;
+    endfunction
+
+    // A write in flight: packets that start until enable_write_end may use
+    // the old or the new value.
+    function void enable_write_start(bit [TRIB_MAX-1:0] value);
+      for (int t = 0; t < TRIB_MAX; t++) begin
+        enable_before[t] = channel_enable[t];
+        channel_enable[t] = (t < n_trib) ? value[t] : 1'b1;
+      end
+      enable_window = 1;
+    endfunction
+
+    function void enable_write_end();
+      for (int t = 0; t < TRIB_MAX; t++) begin
+        enable_before[t] = channel_enable[t];
+      end
+      enable_window = 0;
+    endfunction
+
+    // The register's read value.
+    function bit [31:0] enable_register();
+      bit [31:0] value = '0;
+      for (int t = 0; t < n_trib; t++) begin
+        value[t] = channel_enable[t];
+      end
+      return value;
+    endfunction
+
+    // Sampled at a packet's first client byte. A discard is counted there,
+    // whatever happens to the packet later.
+    function int sample_enable(rx_trib source);
+      int channel = source.channel;
+      bit known = source.covered == 0 && !source.blind;
+      if (enable_window && enable_before[channel] != channel_enable[channel]) begin
+        discards_max++;
+        return EITHER;
+      end
+      if (!channel_enable[channel]) begin
+        discards_max++;
+        if (known) begin
+          discards_min++;
+        end
+        return DISCARD;
+      end
+      return DELIVER;
+    endfunction
+
     // EXPECTED PACKETS
     function void push(int channel, expect_entry entry);
       expected[channel].push(entry);
@@ -1138,6 +1214,9 @@
         source.covered--;
         return;
       end
+      if (source.fate == DISCARD) begin
+        return;
+      end
       if (source.blind) begin
         open_window(channel, 1, 1);
         return;
@@ -1146,6 +1225,10 @@
         open_window(channel, 1);
         return;
       end
+      if (source.fate == EITHER) begin
+        open_window(channel, error);
+        return;
+      end
       entry = new();
       entry.error = error;
       for (int i = 0; i < length; i++) begin
@@ -1159,6 +1242,14 @@
     function void deliver_cut(rx_trib source, byte unsigned data[$], bit exact);
       int channel = source.channel;
       last_cut_bytes[channel] = data.size();
+      if (source.fate == DISCARD) begin
+        return;
+      end
+      if (source.fate == EITHER) begin
+        cuts_max[channel]++;
+        open_window(channel, 1, source.blind);
+        return;
+      end
       if (exact && !output_loose && source.covered == 0 && !source.blind) begin
         cuts_min[channel]++;
         cuts_max[channel]++;
