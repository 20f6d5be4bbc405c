--- a/rtl/cfe_realigner.sv
+++ b/rtl/cfe_realigner.sv
@@ -19,6 +19,8 @@
   input  logic                  high_reached,
   input  logic                  inserted,
   output logic                  shifted_now,
+  output logic                  shifted_any,
+  output logic                  held_continues,
   output logic                  held_idle,
   output logic                  lower_deletable,
   output logic                  upper_after_idle,
@@ -436,6 +438,12 @@
 
   assign shifted_now = shifted & realign;
 
+  // The shifted state and whether the held half continues a frame, whatever
+  // the protocol in use: the rate adapter reads both in the cycle in which
+  // the protocol stops being 10GBASE-R.
+  assign shifted_any    = shifted;
+  assign held_continues = held_end;
+
   assign lower_deleted = lower_ready & high_reached;
   assign upper_deleted = upper_ready & high_reached;
 
--- a/rtl/cfe_rate_adapter.sv
+++ b/rtl/cfe_rate_adapter.sv
@@ -53,6 +53,10 @@
   logic       frame_open;
 
   logic       shifted;
+  logic       shifted_any;
+  logic       held_continues;
+  logic       owed;
+  logic       error_owed;
   logic       held_idle;
   logic       lower_deletable;
   logic       upper_after_idle;
@@ -132,6 +136,8 @@
     .high_reached         (high_reached),
     .inserted             (inserted),
     .shifted_now          (shifted),
+    .shifted_any          (shifted_any),
+    .held_continues       (held_continues),
     .held_idle            (held_idle),
     .lower_deletable      (lower_deletable),
     .upper_after_idle     (upper_after_idle),
@@ -191,6 +197,15 @@
 
   assign written = shifted ? pair : block;
 
+  // A port that is shifted in the first cycle in which the protocol in use is
+  // not 10GBASE-R discards its held half. When a frame is open in the written
+  // stream or the held half continues one, the port owes an error block,
+  // which takes the place of the first block stored from this cycle on. The
+  // port acts on error_owed wherever it acts on error_pending for function;
+  // closing and the flop's scan hop keep the flop's own output.
+  assign owed       = shifted_any & ~realign & (in_frame | held_continues);
+  assign error_owed = error_pending | owed;
+
   // ---------------------------------------------------------------------------
   // Written-stream state
   // ---------------------------------------------------------------------------
@@ -233,11 +248,11 @@
     // The error block stays owed through a disable. A block stored while the
     // port is disabled pays it, or leaves it owed when that block keeps a
     // frame open; a frame that the disable cuts makes it owed.
-    pending = error_pending;
+    pending = error_owed;
     if (block_kept && full) begin
       pending = 1'b1;
     end else if (block_kept) begin
-      pending = ~enable & ~error_pending & frame;
+      pending = ~enable & ~error_owed & frame;
     end else if (!enable && frame) begin
       pending = 1'b1;
     end
@@ -249,7 +264,7 @@
       gap = 1'b1;
     end
 
-    idle_kept  = inserted | (block_kept & ~full & pair_idle & ~error_pending);
+    idle_kept  = inserted | (block_kept & ~full & pair_idle & ~error_owed);
     idle_block = gap_idle_block;
     if (block_kept && pair_terminate) begin
       idle_block = 1'b0;
@@ -282,7 +297,7 @@
     if (inserted) begin
       write_data = IDLE_BLOCK[BLOCK_BITS-1:2];
       write_flag = 1'b1;
-    end else if (error_pending || (shifted && pair_error)) begin
+    end else if (error_owed || (shifted && pair_error)) begin
       write_data = ERROR_BLOCK[BLOCK_BITS-1:2];
       write_flag = 1'b1;
     end
