diff -ruN a/rtl/lart.sv b/rtl/lart.sv
--- a/rtl/lart.sv	2026-12-23 17:43:06.364995403 +0000
+++ b/rtl/lart.sv	2026-12-23 17:44:52.887397338 +0000
@@ -292,6 +292,7 @@
   // Crossings between the APB and core domains
   logic [1:0]  apb_enable;
   logic        purge_toggle;
+  logic        apb_reset_mark;
   logic        snapshot_request_toggle;
   logic [2:0]  snapshot_select;
   logic        snapshot_ack_toggle;
@@ -313,6 +314,7 @@
     .snapshot_error          (snapshot_error),
     .apb_enable              (apb_enable),
     .purge_toggle            (purge_toggle),
+    .apb_reset_mark          (apb_reset_mark),
     .core_reset_status       (core_reset_status),
     .parity_sticky_status    (parity_sticky_status),
     .event_read_select       (event_read_select),
@@ -340,6 +342,7 @@
     .pslverr                 (apb_pslverr),
     .enable                  (apb_enable),
     .purge_toggle            (purge_toggle),
+    .reset_mark              (apb_reset_mark),
     .snapshot_request_toggle (snapshot_request_toggle),
     .snapshot_select         (snapshot_select),
     .snapshot_ack_toggle     (snapshot_ack_toggle),
diff -ruN a/rtl/lart_alb.sv b/rtl/lart_alb.sv
--- a/rtl/lart_alb.sv	2026-12-23 17:43:06.365062425 +0000
+++ b/rtl/lart_alb.sv	2026-12-23 17:44:19.826627764 +0000
@@ -408,10 +408,16 @@
     end
   end
 
-  // The fill rewrites a valid way that holds its key, else the PLRU victim
+  // The fill rewrites a valid way that holds its key, else the lowest invalid way, else the PLRU
+  // victim
   always_comb begin
     fill_choice = plru_victim(plru_bits[w_set]);
     for (int w = WAYS - 1; w >= 0; w--) begin
+      if (!w_valid_bits[w]) begin
+        fill_choice = 2'(w);
+      end
+    end
+    for (int w = WAYS - 1; w >= 0; w--) begin
       if (fill_match[w]) begin
         fill_choice = 2'(w);
       end
@@ -952,9 +958,9 @@
     .event_stray_response (event_stray_response)
   );
 
-  // Internal checks
+  // Internal checks, off in scan shift, where the block's function is not promised
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en) begin
       assert (!(miss_valid[0] && !alloc_any[0]))
         else $error("lart_alb: miss on lane 0 with the queue full");
       assert (!(miss_valid[1] && (!alloc_any[1] || (miss_valid[0] && alloc_entry[0] == alloc_entry[1]))))
diff -ruN a/rtl/lart_apb.sv b/rtl/lart_apb.sv
--- a/rtl/lart_apb.sv	2026-12-23 17:43:06.365147672 +0000
+++ b/rtl/lart_apb.sv	2026-12-23 17:44:48.748271780 +0000
@@ -19,6 +19,7 @@
   output logic        pslverr,
   output logic [1:0]  enable,
   output logic        purge_toggle,
+  output logic        reset_mark,
   output logic        snapshot_request_toggle,
   output logic [2:0]  snapshot_select,
   input  logic        snapshot_ack_toggle,
@@ -183,11 +184,18 @@
     end
   end
 
-  // CTRL takes the write as the access completes
+  // CTRL takes the write as the access completes. reset_mark is the APB reset one pclk edge late:
+  // the reset clears the purge toggle only once the mark has risen, and a write flips the toggle at
+  // the earliest one edge after the mark has fallen, because write_ctrl is loaded only out of reset.
+  // So the toggle and the mark never change at the same edge, and the core domain, which takes no
+  // change of the toggle for a command while it sees the mark, sees the reset's clear inside it.
   always_ff @(posedge pclk) begin
+    reset_mark <= preset;
     if (preset) begin
       enable <= 2'b11;
-      purge_toggle <= 1'b0;
+      if (reset_mark) begin
+        purge_toggle <= 1'b0;
+      end
     end else if (write_ctrl) begin
       enable <= pwdata[1:0];
       if (pwdata[2]) begin
diff -ruN a/rtl/lart_arf.sv b/rtl/lart_arf.sv
--- a/rtl/lart_arf.sv	2026-12-23 17:43:06.365186965 +0000
+++ b/rtl/lart_arf.sv	2026-12-23 17:44:28.226482025 +0000
@@ -260,7 +260,8 @@
       settle <= settle - 2'd1;
     end
 
-    assert (arw_valid == 2'b00 || (!reset && settle == 2'd0))
+    // Off in scan shift, where the block's function is not promised
+    assert (scan_en || arw_valid == 2'b00 || (!reset && settle == 2'd0))
       else $error("lart_arf: execution-unit write while the core domain is in reset or in the two cycles after");
   end
 
diff -ruN a/rtl/lart_cdc.sv b/rtl/lart_cdc.sv
--- a/rtl/lart_cdc.sv	2026-12-23 17:43:06.365241337 +0000
+++ b/rtl/lart_cdc.sv	2026-12-23 17:44:48.752440582 +0000
@@ -21,6 +21,7 @@
   output logic        snapshot_error,
   input  logic [1:0]  apb_enable,
   input  logic        purge_toggle,
+  input  logic        apb_reset_mark,
   output logic        core_reset_status,
   output logic        parity_sticky_status,
   output logic [2:0]  event_read_select,
@@ -44,14 +45,19 @@
   assign ualb_enable = enable_sync[0];
   assign alb_enable = enable_sync[1];
 
-  // Purge command into the core domain
+  // Purge command into the core domain, with the APB reset's mark. An APB reset clears the toggle
+  // at least one pclk cycle after the mark rises and no command flips it until one pclk cycle after
+  // the mark falls, so the two bits never change together, and the synchronized mark is high
+  // whenever the reset's clear of the toggle arrives. A change of the toggle under the mark is no
+  // command.
   logic purge_sync;
   logic purge_seen;
+  logic reset_mark_sync;
 
-  lart_sync #(.WIDTH(1)) u_purge_sync (
+  lart_sync #(.WIDTH(2)) u_purge_sync (
     .clk (clk),
-    .d   (purge_toggle),
-    .q   (purge_sync)
+    .d   ({apb_reset_mark, purge_toggle}),
+    .q   ({reset_mark_sync, purge_sync})
   );
 
   // The two edge detectors follow their synchronizers during a core reset
@@ -67,7 +73,7 @@
     if (reset) begin
       purge <= 1'b0;
     end else begin
-      purge <= enable_sync != enable_seen || purge_sync != purge_seen;
+      purge <= enable_sync != enable_seen || (purge_sync != purge_seen && !reset_mark_sync);
     end
   end
 
diff -ruN a/rtl/lart_req.sv b/rtl/lart_req.sv
--- a/rtl/lart_req.sv	2026-12-23 17:43:06.365363891 +0000
+++ b/rtl/lart_req.sv	2026-12-23 17:44:28.225818292 +0000
@@ -327,8 +327,10 @@
     purge_seen <= purge;
   end
 
+  // This check and the next are off in scan shift, where every clock gate is open and the block's
+  // function is not promised
   always_ff @(posedge clk) begin
-    if (!reset && eax_armed) begin
+    if (!reset && !scan_en && eax_armed) begin
       assert (cr8_eax == eax_seen || purge_seen)
         else $error("CR8 EAX changed without a purge");
     end
@@ -336,7 +338,7 @@
 
   // The registered count matches the valid bits
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en) begin
       assert (needed_one == 4'd1 + 4'(a_valid[0]) + 4'(a_valid[1]) + 4'(r_valid[0]) + 4'(r_valid[1])
                             + 4'(c_valid[0]) + 4'(c_valid[1]))
         else $error("in-flight count out of step");
diff -ruN a/rtl/lart_result.sv b/rtl/lart_result.sv
--- a/rtl/lart_result.sv	2026-12-23 17:43:06.365464893 +0000
+++ b/rtl/lart_result.sv	2026-12-23 17:44:28.226219210 +0000
@@ -211,8 +211,9 @@
     end
   end
 
+  // Off in scan shift, where the block's function is not promised
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en) begin
       assert (count_wide <= (COUNT_BITS + 1)'(DEPTH))
         else $error("slow-result queue overflow");
       assert ((fast_valid & ~allow_history[2]) == 2'b00)
diff -ruN a/rtl/lart_ualb.sv b/rtl/lart_ualb.sv
--- a/rtl/lart_ualb.sv	2026-12-23 17:43:06.365569561 +0000
+++ b/rtl/lart_ualb.sv	2026-12-23 17:44:19.827477749 +0000
@@ -159,9 +159,9 @@
     end
   end
 
-  // Invariants
+  // Invariants, off in scan shift
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en) begin
       assert ((hit_vector[0] & (hit_vector[0] - 1'b1)) == '0 && (hit_vector[1] & (hit_vector[1] - 1'b1)) == '0)
         else $error("micro-ALB lookup hit more than one entry");
       assert (!pending_valid || (fill_match & (fill_match - 1'b1)) == '0)
