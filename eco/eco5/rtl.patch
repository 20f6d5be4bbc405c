--- a/rtl/cfe_apb_core.sv
+++ b/rtl/cfe_apb_core.sv
@@ -54,8 +54,9 @@
 
   // Reset notice
   // An acknowledge still high from an earlier notice may clear a new one.
-  // That is safe, because the APB side starts no transfer while its
-  // acknowledge is high and waits a cycle after lowering it.
+  // That is safe, because the APB side raises no request while its
+  // acknowledge is high, nor in the two cycles after it lowers it, by which
+  // time a notice that was high when it lowered it has been seen.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       notice <= 1'b1;
--- a/rtl/cfe_apb_slave.sv
+++ b/rtl/cfe_apb_slave.sv
@@ -47,6 +47,7 @@
   logic [2:0]  wait_count;
   logic        ack_seen;
   logic        notice_seen;
+  logic        notice_ack_held;
   logic        start;
   logic        minimum_done;
   logic [31:0] captured_rdata;
@@ -72,6 +73,13 @@
   assign start        = apb_psel && (!apb_penable || !apb_pready);
   assign minimum_done = (wait_count == MIN_COUNT);
 
+  // The notice acknowledge of the cycle before. A request waits until the
+  // acknowledge has been low for two cycles, so that a notice that was high
+  // at the edge that lowered it has passed the synchronizer first.
+  always_ff @(posedge apb_pclk) begin
+    notice_ack_held <= notice_ack;
+  end
+
   // Transfer control
   always_ff @(posedge apb_pclk) begin
     if (!apb_rst_n) begin
@@ -100,11 +108,13 @@
           end
         end
 
-        // A core reset that has not been acknowledged fails the transfer
+        // A core reset that has not been acknowledged fails the transfer.
+        // The request is raised only in the access phase, so a transfer
+        // abandoned after its setup phase never reaches the core.
         PENDING: begin
           if (notice_seen) begin
             state <= FAIL;
-          end else if (!notice_ack && !ack_seen) begin
+          end else if (!notice_ack && !notice_ack_held && !ack_seen && apb_psel && apb_penable) begin
             req   <= 1'b1;
             state <= REQUEST;
           end
