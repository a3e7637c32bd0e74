diff -ruN a/rtl/gfprx.sv b/rtl/gfprx.sv
--- a/rtl/gfprx.sv
+++ b/rtl/gfprx.sv
@@ -285,42 +285,50 @@
   );
 
   // PACKET ASSEMBLER
-  buffer_write_t wr0;
-  buffer_write_t wr1;
-  logic          join0_valid;
-  page_join_t    join0;
-  logic          join1_valid;
-  page_join_t    join1;
-  logic          free_valid;
-  logic [6:0]    free_page;
-  logic          cut_valid;
-  logic [4:0]    cut_chan;
+  buffer_write_t     wr0;
+  buffer_write_t     wr1;
+  logic              join0_valid;
+  page_join_t        join0;
+  logic              join1_valid;
+  page_join_t        join1;
+  logic              free_valid;
+  logic [6:0]        free_page;
+  logic              cut_valid;
+  logic [4:0]        cut_chan;
+  logic              enable_write;
+  logic [N_TRIB-1:0] enable_data;
+  logic [N_TRIB-1:0] channel_enable;
+  logic              discard;
 
   gfprx_assembler #(
     .N_TRIB (N_TRIB)
   ) u_assembler (
-    .clk         (core_clk),
-    .rst         (core_rst),
-    .scan_en     (scan_en),
-    .in_valid    (gfp_valid),
-    .in_trib     (gfp_trib),
-    .in_data     (gfp_data),
-    .in_len_a    (gfp_len_a),
-    .in_eop_a    (gfp_eop_a),
-    .in_sop_b    (gfp_sop_b),
-    .in_len_b    (gfp_len_b),
-    .in_eop_b    (gfp_eop_b),
-    .in_abort    (gfp_abort),
-    .wr0         (wr0),
-    .wr1         (wr1),
-    .join0_valid (join0_valid),
-    .join0       (join0),
-    .join1_valid (join1_valid),
-    .join1       (join1),
-    .free_valid  (free_valid),
-    .free_page   (free_page),
-    .cut_valid   (cut_valid),
-    .cut_chan    (cut_chan)
+    .clk            (core_clk),
+    .rst            (core_rst),
+    .scan_en        (scan_en),
+    .in_valid       (gfp_valid),
+    .in_trib        (gfp_trib),
+    .in_data        (gfp_data),
+    .in_len_a       (gfp_len_a),
+    .in_eop_a       (gfp_eop_a),
+    .in_sop_b       (gfp_sop_b),
+    .in_len_b       (gfp_len_b),
+    .in_eop_b       (gfp_eop_b),
+    .in_abort       (gfp_abort),
+    .wr0            (wr0),
+    .wr1            (wr1),
+    .join0_valid    (join0_valid),
+    .join0          (join0),
+    .join1_valid    (join1_valid),
+    .join1          (join1),
+    .free_valid     (free_valid),
+    .free_page      (free_page),
+    .cut_valid      (cut_valid),
+    .cut_chan       (cut_chan),
+    .enable_write   (enable_write),
+    .enable_data    (enable_data),
+    .channel_enable (channel_enable),
+    .discard        (discard)
   );
 
   // PACKET BUFFER
@@ -503,7 +511,11 @@
     .count_chan         (count_chan),
     .count_index        (count_index),
     .count_ack          (count_ack),
-    .count_value        (count_value)
+    .count_value        (count_value),
+    .enable_write       (enable_write),
+    .enable_data        (enable_data),
+    .channel_enable     (channel_enable),
+    .discard            (discard)
   );
 
 endmodule
diff -ruN a/rtl/gfprx_assembler.sv b/rtl/gfprx_assembler.sv
--- a/rtl/gfprx_assembler.sv
+++ b/rtl/gfprx_assembler.sv
@@ -25,7 +25,11 @@
   input  logic              free_valid,
   input  logic [6:0]        free_page,
   output logic              cut_valid,
-  output logic [4:0]        cut_chan
+  output logic [4:0]        cut_chan,
+  input  logic              enable_write,
+  input  logic [N_TRIB-1:0] enable_data,
+  output logic [N_TRIB-1:0] channel_enable,
+  output logic              discard      // a packet start found its channel disabled
 );
 
   localparam logic [1:0] IDLE = 2'd0;
@@ -68,12 +72,28 @@
     end
   end
 
+  // CHANNEL ENABLE
+  // A packet start of a disabled channel is masked here, so the packet never
+  // opens a context and the rest of it meets an idle one.
+  logic enable_sel;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      channel_enable <= '1;
+    end else if (enable_write) begin
+      channel_enable <= enable_data;
+    end
+  end
+
+  assign enable_sel = (in_trib < 5'(N_TRIB)) ? channel_enable[in_trib] : 1'b1;
+  assign discard = in_valid && !rst && in_sop_b && !enable_sel;
+
   always_ff @(posedge clk) begin
     in_q_trib <= in_trib;
     in_q_data <= in_data;
     in_q_len_a <= in_len_a;
     in_q_eop_a <= in_eop_a;
-    in_q_sop_b <= in_sop_b;
+    in_q_sop_b <= in_sop_b && enable_sel;
     in_q_len_b <= in_len_b;
     in_q_eop_b <= in_eop_b;
   end
diff -ruN a/rtl/gfprx_regs.sv b/rtl/gfprx_regs.sv
--- a/rtl/gfprx_regs.sv
+++ b/rtl/gfprx_regs.sv
@@ -37,7 +37,11 @@
   output logic [4:0]              count_chan,
   output logic [2:0]              count_index,
   input  logic                    count_ack,
-  input  logic [63:0]             count_value
+  input  logic [63:0]             count_value,
+  output logic                    enable_write,
+  output logic [N_TRIB-1:0]       enable_data,
+  input  logic [N_TRIB-1:0]       channel_enable,
+  input  logic                    discard
 );
 
   localparam logic [31:0] ID = 32'h4750_5258;
@@ -112,6 +116,8 @@
   logic [31:0] lane_resets;
   logic [31:0] frame_losses;
   logic [31:0] mf_losses;
+  logic        discard_q;
+  logic [31:0] discards;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -121,6 +127,8 @@
       lane_resets <= '0;
       frame_losses <= '0;
       mf_losses <= '0;
+      discard_q <= 1'b0;
+      discards <= '0;
     end else begin
       event_q <= {mf_loss_event, frame_loss_event, lane_reset_event, overflow_event, marker_error_event};
       marker_errors <= marker_errors + 32'(event_q[0]);
@@ -128,6 +136,8 @@
       lane_resets <= lane_resets + 32'(event_q[2]);
       frame_losses <= frame_losses + 32'(event_q[3]);
       mf_losses <= mf_losses + 32'(event_q[4]);
+      discard_q <= discard;
+      discards <= discards + 32'(discard_q);
     end
   end
 
@@ -151,6 +161,8 @@
     read_value |= {32{low_page && offset == 8'h0A}} & lane_resets;
     read_value |= {32{low_page && offset == 8'h0B}} & frame_losses;
     read_value |= {32{low_page && offset == 8'h0C}} & mf_losses;
+    read_value |= {32{low_page && offset == 8'h0D}} & discards;
+    read_value |= {32{low_page && offset == 8'h21}} & 32'(channel_enable);
     read_value |= {32{commit_hit}} & 32'(commit_pending);
     for (int r = 0; r < 4; r++) begin
       for (int i = 0; i < 4; i++) begin
@@ -237,4 +249,10 @@
   assign count_chan = access_addr[8:4];
   assign count_index = access_addr[3:1];
 
+  // CHANNEL ENABLE
+  // The assembler holds the register, so that it sits beside the input
+  // register that it masks.
+  assign enable_write = (state == ACCESS) && access_write && low_page && offset == 8'h21;
+  assign enable_data = access_wdata[N_TRIB-1:0];
+
 endmodule
diff -ruN a/rtl/gfprx_ring.sv b/rtl/gfprx_ring.sv
--- a/rtl/gfprx_ring.sv
+++ b/rtl/gfprx_ring.sv
@@ -36,7 +36,11 @@
   output logic [4:0]              count_chan,
   output logic [2:0]              count_index,
   input  logic                    count_ack,
-  input  logic [63:0]             count_value
+  input  logic [63:0]             count_value,
+  output logic                    enable_write,
+  output logic [N_TRIB-1:0]       enable_data,
+  input  logic [N_TRIB-1:0]       channel_enable,
+  input  logic                    discard
 );
 
   // RING DOMAIN RESET
@@ -113,7 +117,11 @@
     .count_chan         (count_chan),
     .count_index        (count_index),
     .count_ack          (count_ack),
-    .count_value        (count_value)
+    .count_value        (count_value),
+    .enable_write       (enable_write),
+    .enable_data        (enable_data),
+    .channel_enable     (channel_enable),
+    .discard            (discard)
   );
 
 endmodule
