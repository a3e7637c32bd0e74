diff -ruN a/model/gfprx_model_pkg.sv b/model/gfprx_model_pkg.sv
--- a/model/gfprx_model_pkg.sv
+++ b/model/gfprx_model_pkg.sv
@@ -23,6 +23,10 @@
   localparam int DISCARD = 1;
   localparam int EITHER = 2;      // started inside a write window
 
+  // REGISTERS OF RELEASE 1.5
+  localparam bit [3:0] REVISION = 4'd1;
+  localparam int ALIGNMENT_LOST_BIT = 21;
+
   typedef bit [127:0] word_t;
   typedef byte unsigned byte_queue_t[$];
 
@@ -1114,6 +1118,11 @@
     longint discards_min;
     longint discards_max;
 
+    // STATUS bit 21, set by a re-hunt but not by a frame or multiframe loss
+    bit alignment_lost;
+    bit alignment_window;
+    bit alignment_either;
+
     // ODUC frame and multiframe
     bit frame_sync;
     int next_index;
@@ -1217,6 +1226,34 @@
       return DELIVER;
     endfunction
 
+    // CONFIG AND ALIGNMENT LOST
+    function bit [31:0] config_register();
+      return {20'b0, REVISION, 3'b0, 5'(n_trib)};
+    endfunction
+
+    // A STATUS write whose moment is known to the word stream.
+    function void status_write(bit [31:0] value);
+      if (value[ALIGNMENT_LOST_BIT]) begin
+        alignment_lost = 0;
+        alignment_either = 0;
+      end
+    endfunction
+
+    // A clearing write in flight: a re-hunt until status_write_end may leave
+    // the bit set or clear.
+    function void status_write_start(bit [31:0] value);
+      status_write(value);
+      alignment_window = value[ALIGNMENT_LOST_BIT];
+    endfunction
+
+    function void status_write_end();
+      alignment_window = 0;
+    endfunction
+
+    function bit alignment_allowed(bit value);
+      return alignment_either || value == alignment_lost;
+    endfunction
+
     // EXPECTED PACKETS
     function void push(int channel, expect_entry entry);
       expected[channel].push(entry);
@@ -1379,6 +1416,8 @@
     endfunction
 
     function void rehunt();
+      alignment_lost = 1;
+      alignment_either = alignment_window;
       abort_all(0);
       frame_sync = 0;
       locked = 0;
