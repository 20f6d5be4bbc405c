--- a/tb/cfe_tb.sv
+++ b/tb/cfe_tb.sv
@@ -3154,6 +3154,82 @@
     expect_settled(port_register(5, REG_UNDERFLOW), 32'(underflow_model), "UNDERFLOW_COUNT after an APB reset");
   endtask
 
+  // A write whose master is reset with the slave just after its setup
+  // phase, so that no access phase follows
+  task automatic apb_reset_after_setup(input logic [11:0] address, input logic [31:0] value,
+                                       input logic [31:0] kept, input string name);
+    logic [31:0] data;
+    @(negedge apb_pclk);
+    apb_psel <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b1;
+    apb_paddr <= address;
+    apb_pwdata <= value;
+    apb_pstrb <= 4'hF;
+    @(posedge apb_pclk);
+    #0.5;
+    apb_presetn <= 1'b0;
+    apb_idle();
+    repeat (6) @(posedge apb_pclk);
+    #0.5;
+    apb_presetn <= 1'b1;
+    @(negedge apb_pclk);
+    apb_read(address, data);
+
+    // A register that the write reached is put back, to keep the ports
+    // running for the later checks
+    if (data != kept) begin
+      fail($sformatf("%s is 0x%h after an APB reset that ended its write at the setup phase, expected 0x%h",
+                     name, data, kept));
+      apb_write(address, kept);
+    end
+  endtask
+
+  // A core reset of 4 cycles, then one of 2 cycles apart ns later, which
+  // falls lead ns after the setup phase of a SCRATCH write. An acknowledge
+  // left high by the first notice can clear the second before the APB side
+  // sees it, and the write is then carried out after the reset. The write
+  // must therefore either end with PSLVERR and leave SCRATCH at 0, or end
+  // without it and leave the value written.
+  task automatic reset_pair_near_setup(input real apart, input real lead, input logic [31:0] value);
+    logic [31:0] unused;
+    logic [31:0] wanted;
+    bit error;
+    int waits;
+    longint first;
+    longint second;
+    real ended;
+    string what;
+    wait_apb_settled();
+    @(negedge apb_pclk);
+    fork
+      begin
+        repeat (5) @(negedge apb_pclk);
+        apb_transfer(1'b1, REG_SCRATCH, value, 4'hF, unused, error, waits);
+        outcomes = {outcomes, error ? "E" : "+"};
+      end
+      begin
+        #(6.0 * APB_PERIOD + lead - apart - core_period);
+        @(cycle_done);
+        first = cycle + 1;
+        second = first + longint'($rtoi(apart / core_period + 0.5));
+        schedule_core_reset(first, first + 4);
+        restart_after_reset(first, first + 4);
+        wait_until_cycle(first + 5);
+        schedule_core_reset(second, second + 2);
+        restart_after_reset(second, second + 2);
+      end
+    join
+    what = $sformatf("write set up %0.1f ns before a second core reset %0.1f ns after the first",
+                     core_falls[$] - last_setup_time, core_falls[$] - core_falls[$ - 1]);
+    ended = (last_end_time - core_falls[$]) / APB_PERIOD;
+    if (error && ended > 8.5) fail($sformatf("%s ended with PSLVERR %0.1f APB cycles after the reset", what, ended));
+    wanted = error ? 32'h0 : value;
+    scratch_model = wanted;
+    wait_apb_settled();
+    expect_settled(REG_SCRATCH, wanted, $sformatf("SCRATCH after a %s %s", error ? "failed" : "completed", what));
+  endtask
+
   task automatic crossing_checks();
     logic [31:0] data;
     bit error;
@@ -3178,6 +3254,13 @@
       reset_pulse_near_setup(-85.0 + 8.5 * i + 0.3 * (i % 3), 1 + i % 2, 32'h5A00_0000 + 32'(i * 32'h0101));
     $display("short core resets from 85 ns before to 85 ns after a setup phase: %s", outcomes);
 
+    // Two core resets 4.8 to 5.8 APB cycles apart, the second 0 to 2 APB
+    // cycles after the setup phase of a write, in steps of 0.1 cycle
+    outcomes = "";
+    for (int i = 0; i <= 20; i++)
+      reset_pair_near_setup(48.0 + 0.5 * i, 1.0 * i, 32'hA500_0000 + 32'(i));
+    $display("second core reset from 0 to 2 APB cycles after a setup phase: %s", outcomes);
+
     // Core reset at the end of a read
     wait_apb_settled();
     checked_transfer(1'b1, REG_SCRATCH, 32'hC3A5_5A3C, data, error, settled);
@@ -3199,6 +3282,13 @@
       for (int kind = 0; kind < 3; kind++) apb_pulse_in_flight(phase, kind);
     end
 
+    // APB reset of master and slave just after the setup phase of a write
+    wait_apb_settled();
+    checked_transfer(1'b1, REG_SCRATCH, 32'h3C3C_0404, data, error, settled);
+    apb_reset_after_setup(REG_SCRATCH, 32'h5A00_0000, 32'h3C3C_0404, "SCRATCH");
+    for (int p = 0; p < 4; p++)
+      apb_reset_after_setup(port_register(p, REG_CONFIG), 32'h2, 32'h3, $sformatf("CONFIG of port %0d", p));
+
     // Transfers just after an APB reset
     for (int delay = 0; delay <= 6; delay++) transfer_after_apb_reset(delay, delay == 3);
 
