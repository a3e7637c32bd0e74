diff -ruN a/rtl/gfprx_regs.sv b/rtl/gfprx_regs.sv
--- a/rtl/gfprx_regs.sv
+++ b/rtl/gfprx_regs.sv
@@ -46,6 +46,7 @@
 );
 
   localparam logic [31:0] ID = 32'h4750_5258;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // REQUEST HANDSHAKE
   // A request is pending while the synchronized toggle differs from the
@@ -105,6 +106,8 @@
   logic       low_page;
   logic [7:0] offset;
   logic       scratch_hit;
+  logic       config_hit;
+  logic       status_hit;
   logic       commit_hit;
   logic       standby_hit;
   logic       counter_hit;
@@ -112,6 +115,8 @@
   assign low_page = access_addr[15:8] == 8'h00;
   assign offset = access_addr[7:0];
   assign scratch_hit = low_page && offset == 8'h02;
+  assign config_hit = low_page && offset == 8'h01;
+  assign status_hit = low_page && offset == 8'h03;
   assign commit_hit = low_page && offset == 8'h20;
   assign standby_hit = low_page && offset[7:5] == 3'b010 && offset[4:0] < 5'd20;
   assign counter_hit = access_addr[15:9] == 7'h08 && access_addr[8:4] < 5'(N_TRIB) &&
@@ -172,6 +177,27 @@
   assign mf_losses = counters[4];
   assign discards = counters[5];
 
+  // ALIGNMENT LOST
+  // A re-hunt counted in the cycle of a clearing write leaves the bit set.
+  // The lane reset event is left out, because a lane goes into reset only
+  // with the core, which clears the bit.
+  logic alignment_set;
+  logic alignment_clear;
+  logic alignment_lost;
+
+  assign alignment_set = event_q[0] || event_q[1];
+  assign alignment_clear = state == ACCESS && access_write && status_hit && access_wdata[21];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      alignment_lost <= 1'b0;
+    end else if (alignment_set) begin
+      alignment_lost <= 1'b1;
+    end else if (alignment_clear) begin
+      alignment_lost <= 1'b0;
+    end
+  end
+
   // READ MULTIPLEXER
   logic [31:0] scratch;
   logic [31:0] count_high;
@@ -271,6 +297,7 @@
   logic high_clk;
   logic rdata_enable;
   logic rdata_clk;
+  logic [31:0] release_bits;
 
   assign high_enable = rst || (state != IDLE && state != ACCESS && count_ack);
   assign rdata_enable = (state == ACCESS && !access_write) || (state == COUNT && count_ack);
@@ -297,11 +324,15 @@
     .gclk    (rdata_clk)
   );
 
+  // The revision and bit 21 join the register read value only, where the
+  // metal-only change adds them to the read multiplexer's OR terms.
+  assign release_bits = {10'b0, status_hit && alignment_lost, 9'b0, {4{config_hit}} & REVISION, 8'b0};
+
   always_ff @(posedge rdata_clk) begin
     if (state == COUNT) begin
       ack_rdata <= count_value[31:0];
     end else begin
-      ack_rdata <= read_value;
+      ack_rdata <= read_value | release_bits;
     end
   end
 
