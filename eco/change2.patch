--- a/rtl/carnelian_mot.sv
+++ b/rtl/carnelian_mot.sv
@@ -133,6 +133,7 @@
   logic [6:0]  live_count;
   logic [6:0]  accepted_count;
   logic        birth_drop;
+  logic        excess_drop;
 
   // macro users
   logic [255:0]  mean_rdata;
@@ -329,7 +330,7 @@
     .bank_closed    (bank_closed),
     .bank_count0    (bank_count0),
     .bank_count1    (bank_count1),
-    .drop           (),
+    .drop           (excess_drop),
     .wr_ce          (ingress_ce),
     .wr_we          (ingress_we),
     .wr_addr        (ingress_addr),
@@ -581,6 +582,7 @@
     .accepted_count  (accepted_count),
     .birth_drop      (birth_drop),
     .singular        (kalman_singular),
+    .excess_drop     (excess_drop),
     .ready           (status_ready),
     .fab_clk         (fab_clk),
     .fab_rst_n       (ahb_hresetn),
--- a/rtl/status_sync.sv
+++ b/rtl/status_sync.sv
@@ -8,6 +8,7 @@
   input  logic [6:0]  accepted_count,
   input  logic        birth_drop,
   input  logic        singular,
+  input  logic        excess_drop,
   output logic        ready,
 
   input  logic        fab_clk,
@@ -32,6 +33,7 @@
   logic        clear_pending;
   logic        clear_now;
   logic        sticky_drop;
+  logic        sticky_excess;
   logic        sticky_singular;
   logic        frame_error;
   logic [23:0] word;
@@ -105,6 +107,7 @@
     if (!core_rst_n) begin
       sticky_drop <= 1'b0;
       sticky_singular <= 1'b0;
+      sticky_excess <= 1'b0;
       frame_error <= 1'b0;
       clear_pending <= 1'b0;
       clear_now <= 1'b0;
@@ -119,6 +122,7 @@
       end
       sticky_drop <= (sticky_drop & ~clear_now) | birth_drop;
       sticky_singular <= (sticky_singular & ~clear_now) | singular;
+      sticky_excess <= (sticky_excess & ~clear_now) | excess_drop;
     end
   end
 
@@ -136,7 +140,7 @@
 
   always_ff @(posedge word_clk) begin
     word <= {1'b0, sticky_singular | singular, sticky_drop | birth_drop, accepted_count, det_count, live_count};
-    word_reserved <= 8'd0;
+    word_reserved <= {7'd0, sticky_excess | excess_drop};
     word_error <= frame_error | birth_drop | singular;
   end
 
