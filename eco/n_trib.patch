diff -ruN a/rtl/gfprx.sv b/rtl/gfprx.sv
--- a/rtl/gfprx.sv
+++ b/rtl/gfprx.sv
@@ -1,8 +1,14 @@
 // Receive mapper: one 100G ODUC slice to per-tributary client bursts.
+
+// Default size. A bench may set it to build the block at another N_TRIB.
+`ifndef GFPRX_N_TRIB
+`define GFPRX_N_TRIB 8
+`endif
+
 module gfprx
   import gfprx_pkg::*;
 #(
-  parameter int N_TRIB = 8
+  parameter int N_TRIB = `GFPRX_N_TRIB
 ) (
   input  logic         core_clk,
   input  logic         rst_n,
