--- a/tb/cfe_tb.sv
+++ b/tb/cfe_tb.sv
@@ -464,6 +464,18 @@
   int     halves_lost     [PORTS];
   int     aligned_index   [PORTS];
 
+  // Error block owed by a change of the protocol in use while shifted
+  bit     change_marked   [PORTS];
+  int     change_marks    [PORTS];
+  int     errors_read     [PORTS];
+
+  // Blocks after the last start and error blocks, read in the first
+  // disabled cycle case
+  bit     late_watch      [PORTS];
+  int     late_blocks     [PORTS];
+  int     late_errors     [PORTS];
+  logic [7:0] late_start  [PORTS];
+
   // Blocks from fill_high_from up to fill_high_until arrive at a fill at or
   // above HIGH, so every idle column of a gap that has kept five characters
   // must be gone and none may be added
@@ -566,6 +578,9 @@
     half_loss_allowed[p] = 1'b0;
     halves_lost[p] = 0;
     aligned_index[p] = 1 << 30;
+    change_marked[p] = 1'b0;
+    change_marks[p] = 0;
+    errors_read[p] = 0;
     fill_high_from[p] = 1 << 30;
     fill_high_until[p] = 0;
   endtask
@@ -1174,11 +1189,22 @@
     resync_pending[p] = 1'b0;
   endtask
 
+  // The held half of a shifted port, past idle columns of the gap that were
+  // deleted before it (the lower column of a 0x33 after T0)
+  function automatic int held_position(input int p);
+    int position;
+    position = 2 * check_index[p] + column_half[p];
+    if (change_marked[p] && gap_open[p])
+      while (position / 2 < block_count[check_case[p]] && expected_half(p, position) == IDLE_HALF) position++;
+    return position;
+  endfunction
+
   task automatic check_columns(input int p, input logic [65:0] block);
     logic [87:0] characters;
     int position;
     bit used;
     characters = block_characters(block);
+    if (block == ERROR_BLOCK) errors_read[p]++;
     if (encode_characters(characters) != block)
       fail($sformatf("port %0d: block 0x%h is not what the encoder makes of its characters", p, block));
     if (column_half[p] == 1) begin
@@ -1218,12 +1244,26 @@
       return;
     end
 
-    // A change of the protocol in use discards the held half
-    if (half_loss_allowed[p] && column_half[p] == 1 && check_index[p] + 1 < block_count[check_case[p]]
-        && block_memory[block_base[check_case[p]] + check_index[p] + 1][65:0] == block) begin
+    // A change of the protocol in use discards the held half. A port that
+    // owes an error block for it stores the error block in place of the next
+    // block, so the whole block after the held half is passed as well.
+    position = held_position(p);
+    if (half_loss_allowed[p] && position % 2 == 1 && position / 2 + 1 < block_count[check_case[p]]
+        && (block_memory[block_base[check_case[p]] + position / 2 + 1][65:0] == block
+            || (change_marked[p] && block == ERROR_BLOCK))) begin
+      while (2 * check_index[p] + column_half[p] < position) begin
+        gap_deleted_columns[p]++;
+        consume_half(p, 1'b0);
+      end
       consume_half(p, 1'b0);
       halves_lost[p]++;
       half_loss_allowed[p] = 1'b0;
+      if (block == ERROR_BLOCK) begin
+        consume_half(p, 1'b1);
+        consume_half(p, 1'b1);
+        change_marks[p]++;
+        return;
+      end
     end
 
     position = 2 * check_index[p] + column_half[p];
@@ -1256,6 +1296,7 @@
     logic [75:0] entry;
     bit done;
     if (!check_active[p]) return;
+    late_count(p, block);
 
     // Error block owed by an earlier disable, stored before this stream
     if (stale_errors[p] > 0) begin
@@ -1584,9 +1625,13 @@
   // Run steps wait on cycle_done, so that they always act after this block
   // within the same falling edge.
   event cycle_done;
+  realtime core_fall_time;
+  realtime core_step;
 
   always @(negedge core_clk) begin
     cycle++;
+    core_step = $realtime - core_fall_time;
+    core_fall_time = $realtime;
     for (int p = 0; p < PORTS; p++)
       if (cycle >= break_sure_at[p]) begin
         stretch_lo[p] = NEVER;
@@ -4770,6 +4815,266 @@
     if (shifted_reads[p] == 0) fail($sformatf("port %0d: never shifted before %s", p, what));
   endtask
 
+  // --------------------------------------------------------------------------
+  // Protocol change while shifted
+  // --------------------------------------------------------------------------
+
+  int change_hold_word;
+
+  // Error blocks stored for a change of the protocol in use, and errors
+  // read from a port whose stream has none
+  task automatic expect_marks(input int p, input string what, input int wanted);
+    int seen;
+    seen = (wanted > 0) ? change_marks[p] : errors_read[p];
+    if (seen == wanted) $display("CASE PASS port %0d: %s, %0d error blocks", p, what, seen);
+    else fail($sformatf("CASE FAIL port %0d: %s, %0d error blocks, expected %0d", p, what, seen, wanted));
+  endtask
+
+  // Ethernet decided at a hysteresis of 1, the shift, then an FC start that
+  // decides the FC family inside the frame it opens. The idle blocks before
+  // the shift are deleted, so their number only sets the word phase: the
+  // block after the FC start completes two words after it, which at the
+  // full rate puts it in the first cycle of FC.
+  task automatic build_family_change(input int g);
+    longint sent;
+    int idles;
+    build_begin(g);
+    repeat (100) build_block(IDLE_BLOCK);
+    repeat (5) build_frame(6, 0);
+    sent = 32 * word_count[building] + packed_bits;
+    idles = 10;
+    while ((sent + 66 * (idles + 11) + 31) / 32 - (sent + 66 * (idles + 10) + 31) / 32 != 2) idles++;
+    repeat (idles) build_block(IDLE_BLOCK);
+    build_shift_entry();
+    build_fc_frame(150, 20);
+    build_end();
+  endtask
+
+  // A T0 and then a 0x33 whose lower column is deleted at HIGH, so that the
+  // port holds the start half with nothing written. The sources wait there.
+  task automatic build_held_start(input int g);
+    build_begin(g);
+    repeat (100) build_block(IDLE_BLOCK);
+    repeat (5) build_frame(6, 0);
+    repeat (10) build_block(IDLE_BLOCK);
+    build_frame(6, 0);
+    build_block(encode_pair(IDLE_HALF, start_half()));
+    change_hold_word = next_word();
+    repeat (150) build_block(random_data());
+    build_block(terminate_block(0));
+    repeat (20) build_block(IDLE_BLOCK);
+    build_end();
+  endtask
+
+  // Ports 0-3 change by the family decision, 0-1 at the full rate with a
+  // block arriving in the first cycle of FC and 2-3 at 585 words a window
+  // with none. Ports 4-7 change by a FORCE write and 8-11 by a FORCE_PROTO
+  // write inside a frame, 4-9 with the source running and 10-11 held.
+  // Ports 12-13 hold a start half at a FORCE and a FORCE_PROTO write, and
+  // 14-15 are aligned in a frame at a FORCE write.
+  task automatic protocol_changes();
+    logic [31:0] classifier;
+    build_family_change(4);
+    build_held_start(5);
+    for (int p = 0; p < PORTS; p++) write_config(p, 32'h0);
+    drain_all();
+    for (int p = 0; p < PORTS; p++) begin
+      if (p < 4) classifier = 32'h1;
+      else if ((p >= 8 && p < 12) || p == 13) classifier = 32'h34;
+      else classifier = 32'h4;
+      apb_write(port_register(p, REG_CLASSIFIER), classifier);
+      apb_write(port_register(p, REG_THRESHOLD), (p >= 14) ? 32'hFF00 : 32'h0804);
+      write_config(p, 32'h3);
+      clear_shifted(p);
+      start_stream(p, (p < 4) ? CASES + 4 : (p == 12 || p == 13) ? CASES + 5 : CASES,
+                   (p == 2 || p == 3) ? 585 : 1024, cycle + 1);
+      check_rule[p] = RULE_NONE;
+      column_forced[p] = 1'b1;
+      half_loss_allowed[p] = p < 14;
+      change_marked[p] = p < 14;
+      set_reader(p, READ_THRESHOLD, 0, 0, 64);
+      if (p >= 4) hold_at[p] = (p == 12 || p == 13) ? change_hold_word : hold_words[0];
+    end
+    wait_held();
+    for (int p = 0; p < PORTS; p++) set_reader(p, READ_DRAIN, 0, 0, 0);
+    wait_cycles(300);
+
+    // Ports 12 and 13 write nothing while they hold the start half
+    for (int p = 4; p < PORTS; p++) begin
+      if (p < 12) expect_shifted(p, "the protocol change");
+      if (p < 10) begin
+        hold_at[p] = 1 << 30;
+        wait_cycles(6);
+      end
+      apb_write(port_register(p, REG_CLASSIFIER), 32'h54);
+    end
+    release_held();
+    wait_sources_done();
+    for (int p = 0; p < PORTS; p++) write_config(p, 32'h1);
+    drain_all();
+
+    for (int p = 0; p < PORTS; p++) begin
+      finish_port(p);
+      expect_stream_end(p);
+      check_counter(p, REG_OVERFLOW, 0, "OVERFLOW_COUNT");
+      if (p < 2) expect_marks(p, "family change while shifted in a frame, block arriving", 1);
+      else if (p < 4) expect_marks(p, "family change while shifted in a frame, no block arriving", 1);
+      else if (p < 8) expect_marks(p, "FORCE write while shifted in a frame, source running", 1);
+      else if (p < 10) expect_marks(p, "FORCE_PROTO write while shifted in a frame, source running", 1);
+      else if (p < 12) expect_marks(p, "FORCE_PROTO write while shifted in a frame, no block arriving", 1);
+      else if (p == 12) expect_marks(p, "FORCE write with a start held after T0", 1);
+      else if (p == 13) expect_marks(p, "FORCE_PROTO write with a start held after T0", 1);
+      else begin
+        expect_marks(p, "FORCE write while aligned in a frame", 0);
+        expect_equal($sformatf("shifted reads of aligned port %0d", p), shifted_reads[p], 0);
+      end
+      $display("port %2d shifted reads %0d halves lost %0d", p, shifted_reads[p], halves_lost[p]);
+      report_port(p);
+      write_config(p, 32'h0);
+    end
+    drain_all();
+    for (int p = 0; p < PORTS; p++) begin
+      apb_write(port_register(p, REG_CLASSIFIER), 32'h4);
+      apb_write(port_register(p, REG_THRESHOLD), 32'hE020);
+      write_config(p, 32'h3);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Family change in the first disabled cycle
+  // --------------------------------------------------------------------------
+
+  // Cycles from the rising edge that first samples the request of an APB
+  // transfer to the source release that puts the FC start two cycles ahead
+  // of the port's first disabled cycle
+  localparam int RELEASE_LEAD = -2;
+
+  int late_hold_word;
+  bit late_written;
+
+  // Bench cycle of the first rising edge of core_clk after time t
+  function automatic longint cycle_after(input realtime t);
+    longint c;
+    realtime rising;
+    c = cycle;
+    rising = core_fall_time + core_step / 2.0;
+    while (rising <= t) begin
+      c++;
+      rising += core_step;
+    end
+    return c;
+  endfunction
+
+  // Blocks read after the last start, and error blocks
+  task automatic late_count(input int p, input logic [65:0] block);
+    if (!late_watch[p] || block == IDLE_BLOCK) return;
+    if (block == ERROR_BLOCK) late_errors[p]++;
+    else if (block[1:0] == 2'b01 && (block[9:2] == 8'h33 || block[9:2] == 8'h78)) begin
+      late_blocks[p] = 0;
+      late_start[p] = block[9:2];
+    end else late_blocks[p]++;
+  endtask
+
+  // As build_family_change, with two rate windows of idle blocks after the
+  // Ethernet decision so that the rate is known before the FC start
+  task automatic build_late_family(input int g);
+    longint sent;
+    int idles;
+    build_begin(g);
+    repeat (100) build_block(IDLE_BLOCK);
+    repeat (5) build_frame(6, 0);
+    repeat (1100) build_block(IDLE_BLOCK);
+    repeat (5) build_frame(6, 0);
+    sent = 32 * word_count[building] + packed_bits;
+    idles = 10;
+    while ((sent + 66 * (idles + 11) + 31) / 32 - (sent + 66 * (idles + 10) + 31) / 32 != 2) idles++;
+    repeat (idles) build_block(IDLE_BLOCK);
+    build_shift_entry();
+    late_hold_word = next_word();
+    build_fc_frame(150, 20);
+    build_end();
+  endtask
+
+  // Ports 0 and 1 are shifted in a gap, hold an idle half and wait with the
+  // FC start one word short. The source is released by the timing of the
+  // disable write, so that the FC family is decided two cycles before the
+  // port first sees ENABLE = 0 and the first data block of the frame
+  // arrives in that cycle. map_proto shows 32GFC for exactly those two
+  // cycles when the timing is met.
+  task automatic first_disabled_cycle();
+    longint request_cycle;
+    longint release_cycle;
+    realtime setup_time;
+    int fast_cycles;
+    build_late_family(6);
+    for (int p = 0; p < 2; p++) begin
+      apb_write(port_register(p, REG_CLASSIFIER), 32'h1);
+      apb_write(port_register(p, REG_THRESHOLD), 32'h0804);
+      write_config(p, 32'h3);
+      clear_shifted(p);
+      start_stream(p, CASES + 6, 1024, cycle + 1);
+      check_rule[p] = RULE_NONE;
+      column_forced[p] = 1'b1;
+      half_loss_allowed[p] = 1'b1;
+      late_blocks[p] = 0;
+      late_errors[p] = 0;
+      late_start[p] = 8'h00;
+      late_watch[p] = 1'b1;
+      set_reader(p, READ_THRESHOLD, 0, 0, 64);
+      hold_at[p] = late_hold_word;
+    end
+    wait_held();
+    for (int p = 0; p < 2; p++) set_reader(p, READ_DRAIN, 0, 0, 0);
+    wait_cycles(300);
+
+    for (int p = 0; p < 2; p++) begin
+      setup_time = last_setup_time;
+      late_written = 1'b0;
+      fork
+        begin
+          write_config(p, 32'h2);
+          late_written = 1'b1;
+        end
+      join_none
+      while (last_setup_time == setup_time) @(cycle_done);
+      setup_time = last_setup_time;
+      request_cycle = cycle_after(setup_time + 1.5 * APB_PERIOD);
+      release_cycle = request_cycle + RELEASE_LEAD;
+      $display("port %0d: disable set up at %t, source released in cycle %0d", p, setup_time, release_cycle);
+      if (release_cycle <= cycle) fail($sformatf("port %0d: source release at cycle %0d is already past", p, release_cycle));
+      wait_until_cycle(release_cycle);
+      hold_at[p] = 1 << 30;
+      fast_cycles = 0;
+      repeat (60) begin
+        @(cycle_done);
+        if (proto_seen[p] == 3) fast_cycles++;
+      end
+      while (!late_written) @(cycle_done);
+      stop_source(p);
+      if (fast_cycles != 2)
+        fail($sformatf("port %0d: map_proto showed 32GFC for %0d cycles before the disable, expected 2", p, fast_cycles));
+    end
+    drain_all();
+
+    for (int p = 0; p < 2; p++) begin
+      finish_port(p);
+      late_watch[p] = 1'b0;
+      // Only a shifted port writes the FC start, a 0x78 block, as a 0x33
+      if (late_start[p] != 8'h33)
+        fail($sformatf("port %0d: last start read as type 0x%h, expected the shifted 0x33", p, late_start[p]));
+      check_counter(p, REG_OVERFLOW, 0, "OVERFLOW_COUNT");
+      if (late_blocks[p] == 0 && late_errors[p] == 1)
+        $display("CASE PASS port %0d: family change in the first disabled cycle, block arriving, 0 blocks after the start, 1 error blocks", p);
+      else
+        fail($sformatf("CASE FAIL port %0d: family change in the first disabled cycle, block arriving, %0d blocks after the start, %0d error blocks, expected 0 and 1",
+                       p, late_blocks[p], late_errors[p]));
+      report_port(p);
+      apb_write(port_register(p, REG_CLASSIFIER), 32'h4);
+      apb_write(port_register(p, REG_THRESHOLD), 32'hE020);
+      write_config(p, 32'h3);
+    end
+  endtask
+
   // Port pairs: 0-1 lock loss, 4-5 disable, 8-9 FORCE, 12-13 nothing, with
   // the held half in a frame; 2-3, 6-7, 10-11 and 14-15 the same in a gap
   task automatic run_eco2_breaks();
@@ -4813,10 +5118,12 @@
       expect_equal($sformatf("STATUS after the disable of port %0d", p), status[2:0], 0);
     end
 
-    // FORCE to 16GFC: the held half goes and blocks are written as they arrive
+    // FORCE to 16GFC: the held half goes and blocks are written as they
+    // arrive. Inside a frame the next stored block is the error block.
     for (int p = 8; p < 12; p++) begin
       expect_shifted(p, "the FORCE write");
       half_loss_allowed[p] = 1'b1;
+      change_marked[p] = p < 10;
       column_forced[p] = 1'b1;
       check_rule[p] = RULE_NONE;
       aligned_index[p] = hold_blocks[(p / 2) % 2];
@@ -4839,8 +5146,11 @@
         expect_equal($sformatf("relocks of port %0d", p), relocks_seen[p], 1);
         expect_equal($sformatf("upper halves discarded at the lock loss of port %0d", p), halves_lost[p], 1);
       end
-      if (p == 8 || p == 9)
+      if (p == 8 || p == 9) begin
         expect_equal($sformatf("held halves discarded by FORCE on port %0d", p), halves_lost[p], 1);
+        expect_marks(p, "FORCE write while shifted in a frame, no block arriving", 1);
+      end
+      if (p == 10 || p == 11) expect_marks(p, "FORCE write while shifted in a gap", 0);
       if (p >= 12) expect_shifted(p, "the end of the stream");
       check_counter(p, REG_OVERFLOW, 0, "OVERFLOW_COUNT");
       $display("port %2d shifted reads %0d halves lost %0d", p, shifted_reads[p], halves_lost[p]);
@@ -4900,6 +5210,9 @@
       expect_stream_end(p);
       report_port(p);
     end
+
+    protocol_changes();
+    first_disabled_cycle();
   endtask
 
   // ==========================================================================
