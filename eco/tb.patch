diff --git a/tb/kenora_tb.sv b/tb/kenora_tb.sv
index 640a455..c9542ca 100644
--- a/tb/kenora_tb.sv
+++ b/tb/kenora_tb.sv
@@ -120,6 +120,10 @@ module kenora_tb;
   int    checks_register = 0;
   int    checks_misc = 0;
   int    checks_tdm_quiet = 0;
+  int    checks_held = 0;
+  int    checks_dropped = 0;
+  int    checks_resumed_extract = 0;
+  int    checks_resumed_insert = 0;
   int    unknown_inserts = 0;
   int    unknown_tdm_frames = 0;
   int    open_tdm_words = 0;
@@ -470,7 +474,14 @@ module kenora_tb;
   int          disturb_from_n = 1 << 30;
   int          disturb_until_n = -1;
   int          bist_until_n = -1;
+  int          held_from_n = 1 << 30;       // inserted superframes that may still be zero after a hold
+  int          held_until_n = -1;
+  int          dropped_from_n = 1 << 30;    // TDM frames fed only from extract rows of a hold
+  int          dropped_until_n = -1;
+  int          resumed_n = -1;              // first TDM frame fed from a row written after a hold
+  int          insert_resumed_n = -1;       // first inserted superframe that the core rewrote after a hold
   int          line_stop = 0;
+  real         line_stretch = 0.0;          // added once to the next low phase of a_clk
   int          line_resets = 0;
   int          clock_gaps = 0;
 
@@ -561,6 +572,22 @@ module kenora_tb;
   event        tdm_frame_tick;           // TDM frame start, after the period bookkeeping
 
   // EXPECTED INSERTED WORDS
+  // Line clock edges on which the chip first sampled bist_en high and low
+  bit          bist_en_seen = 1'b0;
+  int          hold_rise_edge [16];
+  int          hold_fall_edge [16];
+  int          holds = 0;
+
+  // The line side sends zero in an inserted slot whose word it reads while bist_en is high. Slots within 32 line
+  // cycles of a change of bist_en are left out, because bist_en passes a synchronizer and the word is read a few
+  // cycles into the slot.
+  function automatic bit slot_held(input int e);
+    for (int h = 0; h < holds; h++)
+      if (e >= hold_rise_edge[h] + 32 && e + 32 <= hold_fall_edge[h])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic int latest_core_reset_virt(input int before_virt);
     int best;
     best = -(1 << 30);
@@ -622,6 +649,15 @@ module kenora_tb;
     word = {mic_vector[k * 16 + microphone][23:0], 8'h00};
   endfunction
 
+  // A whole word of the TDM peer on one channel, from any frame
+  function automatic bit tdm_shaped(input logic [31:0] data, input int channel, input int width);
+    logic [31:0] word;
+    word = data << (32 - width);
+    if (width < 16)
+      return 1'b0;
+    return data == slot_data(tdm_word(channel, int'({word[23:16], word[27:24]})) & width_mask(width), width);
+  endfunction
+
   // Word of a source for inserted superframe t, with the windows that the specification leaves open.
   function automatic void source_word(input int t, input int source, output logic [31:0] word, output int kind);
     if (source < 16)
@@ -641,6 +677,8 @@ module kenora_tb;
       kind = EXACT_OR_ZERO;
     if (t <= bist_until_n && kind == EXACT)
       kind = EXACT_OR_ZERO;
+    if (t >= held_from_n && t <= held_until_n && kind == EXACT)
+      kind = EXACT_OR_ZERO;
     if (t >= disturb_from_n && t <= disturb_until_n)
       kind = UNKNOWN;
   endfunction
@@ -648,7 +686,7 @@ module kenora_tb;
   // Checks one inserted slot; direction 0 downstream, 1 upstream.
   function automatic void check_insert(input int direction, input int label, input int k, input logic [12:0] entry,
                                        input logic [31:0] observed_data, input logic [3:0] observed_crc,
-                                       input int width, input string where);
+                                       input int width, input int slot_edge, input string where);
     logic [31:0] expected;
     logic [31:0] old_word;
     logic [31:0] mask;
@@ -663,6 +701,12 @@ module kenora_tb;
                      crc4(observed_data, width)));
       return;
     end
+    if (slot_held(slot_edge)) begin
+      if (observed_data != 32'h0)
+        fail($sformatf("%s slot %0d: inserted %h while bist_en is high, expected zero", where, k, observed_data));
+      checks_held++;
+      return;
+    end
     source_word(label, int'(entry[12:8]), expected, kind);
     relaxed = (label >= entry_write_n[direction][k] && label <= entry_write_n[direction][k] + 2);
     if (relaxed) begin
@@ -682,6 +726,10 @@ module kenora_tb;
                  label);
     end else if (kind == EXACT_OR_ZERO) begin
       ok = (observed_data == 32'h0) || (observed_data == slot_data(expected & mask, width));
+      // The core's first words after BIST can come from the TDM frame that it received when bist_en rose.
+      if (label >= held_from_n && label <= held_until_n && entry[12:8] >= 16 &&
+          tdm_shaped(observed_data, int'(entry[11:8]), width))
+        ok = 1'b1;
     end else begin
       ok = (observed_data == slot_data(expected & mask, width));
     end
@@ -689,6 +737,8 @@ module kenora_tb;
       fail($sformatf("%s slot %0d (source %0d, row %0d): inserted %h, expected %h%s", where, k, entry[12:8], label,
                      observed_data, slot_data(expected & mask, width), (kind == EXACT_OR_ZERO) ? " or zero" : ""));
     checks_insert++;
+    if (ok && !relaxed && kind == EXACT && label == insert_resumed_n && expected != 32'h0)
+      checks_resumed_insert++;
     if (!relaxed && kind == EXACT && entry[12:8] < 16 && mic_label >= 0 && label - 4 - mic_label >= 0) begin
       checks_mic++;
       if (label == burst_label)
@@ -1297,7 +1347,7 @@ module kenora_tb;
         else
           crc = {crc[2:0], plain_bit};
       end
-      check_insert(0, n, k, dn_entry[s][k], data, crc, width, where);
+      check_insert(0, n, k, dn_entry[s][k], data, crc, width, start_edge + start, where);
     end
   endfunction
 
@@ -1369,7 +1419,7 @@ module kenora_tb;
         else
           crc = {crc[2:0], plain_bit};
       end
-      check_insert(1, label, k, up_entry[r][k], data, crc, width, where);
+      check_insert(1, label, k, up_entry[r][k], data, crc, width, start_edge + start, where);
     end
   endfunction
 
@@ -1464,6 +1514,16 @@ module kenora_tb;
       return;
     end
     checks_misc++;
+    if (f >= dropped_from_n && f <= dropped_until_n) begin
+      for (int c = 0; c < 16; c++)
+        if (observed[c] != 32'h0) begin
+          fail($sformatf("TDM frame at superframe %0d channel %0d: %h, expected zero from a row extracted during BIST",
+                         f, c, observed[c]));
+          break;
+        end
+      checks_dropped++;
+      return;
+    end
     if (f <= bist_until_n + 2)
       return;
     known = extract_row(f - 2, expected, open);
@@ -1495,6 +1555,12 @@ module kenora_tb;
         checks_extract_nonzero++;
     end
     checks_tdm_out++;
+    if (f == resumed_n && same)
+      for (int c = 0; c < 16; c++)
+        if (!open[c] && expected[c] != 32'h0) begin
+          checks_resumed_extract++;
+          break;
+        end
     if (same || (kind == EXACT_OR_ZERO && zero))
       return;
     same_late = extract_row(f - 3, late, late_open);
@@ -1545,6 +1611,16 @@ module kenora_tb;
       lock_drop(0, e);
       lock_drop(1, e);
     end
+    if (bist_en != bist_en_seen) begin
+      if (bist_en && holds < 16) begin
+        hold_rise_edge[holds] = e;
+        hold_fall_edge[holds] = 1 << 30;
+        holds++;
+      end else if (!bist_en && holds > 0) begin
+        hold_fall_edge[holds - 1] = e;
+      end
+      bist_en_seen = bist_en;
+    end
     a_in[x] = a_rx;
     a_virt[x] = a_drive_virt;
     b_in[x] = b_rx;
@@ -1648,6 +1724,10 @@ module kenora_tb;
         observe_a();
       a_clk = 1'b0;
       #(LINE_PERIOD / 2.0);
+      if (line_stretch > 0.0) begin
+        #(line_stretch);
+        line_stretch = 0.0;
+      end
     end
   end
 
@@ -2574,10 +2654,11 @@ module kenora_tb;
     edges = 0;
   endtask
 
-  // Stops a_clk for 40 line periods, past the line reset threshold. The upstream insert slots of test=bist end at
-  // A bit 828, and a slot cut by the reset would go out with a bad CRC, so the clock stops at A bit 900.
-  task automatic line_reset_after_bist();
-    while ((a_drive_virt & 1023) != 900)
+  // Stops a_clk for 40 line periods at an A bit, past the line reset threshold. The node below counts a_clk edges,
+  // so each stop moves its superframe 40 A bits later. The upstream insert slots of test=bist end at A bit 828,
+  // then 868 and 908 after the first two stops, and a slot cut by the reset would go out with a bad CRC.
+  task automatic line_reset_after_bist(input int position);
+    while ((a_drive_virt & 1023) != position)
       @(posedge a_clk);
     fork
       stop_line_clock(40);
@@ -2594,8 +2675,13 @@ module kenora_tb;
   endtask
 
   task automatic test_bist();
-    int edges;
-    int returned;
+    int  edges;
+    int  returned;
+    int  width;
+    int  last_bit;
+    int  target_n;
+    int  sample_edge;
+    real h0_time;
 
     // ABORT AND RESTART
     // The core side is done about 950 a_clk edges after rst_n rises, so 1,500 edges after it the line side is
@@ -2651,8 +2737,8 @@ module kenora_tb;
       fail("bist_done and bist_fail must hold until reset");
 
     // AFTER BIST
-    // bist_en stops the core's frame steps, and the resets below follow each other closely, so the bench
-    // expects no inserted or TDM word from here on.
+    // bist_en stops the core's frame steps, and the resets below follow each other closely, so up to the last
+    // step the bench checks no TDM word, and an inserted word only for the zero sent while bist_en is high.
     disturb_from_n = drive_n;
     disturb_until_n = 1 << 30;
     write_register(REG_DN_FORMAT, 32'h0000_0408);
@@ -2663,25 +2749,19 @@ module kenora_tb;
     command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
     hold_bist_pins(1200, 1'b1, 1'b0, "core reset with bist_en high");
 
-    // The same with four extract slots: the line side writes port A of the downstream slot buffer while the
-    // core side tests port B, so good macros fail.
+    // The same with four extract slots. The line side holds its port of the slot buffers while bist_en is high,
+    // so the core side's run on port B passes.
     for (int k = 0; k < 4; k++)
       slot_entry(0, k, EXTRACT, k);
     command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
-    await_bist_pin(1'b1, 1'b1, 1'b1, 1200, "core reset with bist_en high and extract slots", edges);
-    $display("bist_fail rose %0d a_clk edges after a core reset with extract slots during BIST", edges);
-    bist_fail_expected = 1'b1;
-    bist_fail_change_edge = edge_count;
-    hold_bist_pins(1200, 1'b1, 1'b1, "after the core side's run with extract slots");
+    hold_bist_pins(1200, 1'b1, 1'b0, "core reset with bist_en high and extract slots");
     expect_status();
 
-    // Line reset with bist_en high: the core side's flag returns, and the line side runs again once the line reset
-    // and the core side's done have passed their synchronizers, so bist_done rises on the 2,573rd a_clk edge.
-    line_reset_after_bist();
-    await_bist_pin(1'b1, 1'b1, 1'b0, 16, "line reset with bist_en high", edges);
+    // Line reset with bist_en high: the line side runs again once the line reset and the core side's done have
+    // passed their synchronizers, so bist_done rises on the 2,573rd a_clk edge. The core side's flag is low.
+    line_reset_after_bist(900);
+    await_bist_pin(1'b0, 1'b1, 1'b0, 3000, "line reset with bist_en high", edges);
     returned = 1 + edges;
-    await_bist_pin(1'b0, 1'b1, 1'b1, 3000, "line reset with bist_en high", edges);
-    returned += edges;
     bist_expected = 1'b1;
     bist_done_change_edge = edge_count;
     $display("bist_done rose again %0d a_clk edges after a_clk returned", returned);
@@ -2689,18 +2769,144 @@ module kenora_tb;
       fail($sformatf("bist_done rose %0d a_clk edges after a_clk returned, expected 2,573", returned));
     read_first_locked(REG_NODE, 32'h0000_0101);
 
-    // core reset with bist_en low: the core side's flag clears and bist_done holds
+    // core reset with bist_en low: bist_done holds
     bist_en = 1'b0;
     command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
-    await_bist_pin(1'b1, 1'b0, 1'b1, 200, "core reset after BIST with bist_en low", edges);
-    bist_fail_expected = 1'b0;
-    bist_fail_change_edge = edge_count;
     hold_bist_pins(1200, 1'b1, 1'b0, "core reset after BIST with bist_en low");
 
     // line reset with bist_en low: bist_done stays low for longer than the line side's run
-    line_reset_after_bist();
+    line_reset_after_bist(900);
     hold_bist_pins(3000, 1'b0, 1'b0, "line reset after BIST with bist_en low");
     read_first_locked(REG_NODE, 32'h0000_0101);
+
+    // SLOTS THROUGH BIST
+    // bist_en rises once more with the extract slots in use and a downstream insert slot fed from TDM channel 0.
+    // The core reset above cleared the core side's done, so both sides run. Inserted slots carry zero while
+    // bist_en is high, and the extracted words are dropped, so TDM carries the rows that the March test left at
+    // zero. bist_en falls in superframe m at A bit 400, after those slots, and the core first steps in m + 1. Row
+    // m + 1 is the first that the line side writes after the hold, and the core reads it at its step m + 3.
+    // Inserted superframes up to m + 3 may still be zero, and from m + 4 on they carry the core's words.
+    while (drive_n < lock_gain_n + 5)
+      wait_superframes(1);
+    disturb_until_n = drive_n;
+    slot_entry(0, 4, INSERT, 16);
+    wait_superframes(1);
+    while ((a_drive_virt & 1023) != 600)
+      @(posedge a_clk);
+    bist_en = 1'b1;
+    held_from_n = drive_n + 1;
+    held_until_n = 1 << 30;
+    dropped_from_n = drive_n + 1;
+    dropped_until_n = 1 << 30;
+    await_bist_pin(1'b0, 1'b1, 1'b0, 4000, "BIST with slots in use", edges);
+    bist_expected = 1'b1;
+    bist_done_change_edge = edge_count;
+    wait_superframes(2);
+    while ((a_drive_virt & 1023) != 400)
+      @(posedge a_clk);
+    bist_en = 1'b0;
+    held_until_n = drive_n + 3;
+    dropped_until_n = drive_n + 2;
+    resumed_n = drive_n + 3;
+    insert_resumed_n = drive_n + 4;
+    wait_superframes(5);
+    hold_bist_pins(1, 1'b1, 1'b0, "after BIST with slots in use");
+
+    // BIST_EN FALLING IN THE LINE SIDE'S RUN
+    // From here the bench checks only the BIST pins and the zero inserted while bist_en is high. bist_en is raised
+    // before the line reset so that the upstream slot cut by the reset carries zero. The reset clears the line
+    // side's result, and the line side alone runs again once a_clk returns in superframe p. bist_en falls just
+    // before the A index steps in superframe p + 3. The core's frame step then reads the extract row on port B
+    // while the line controller runs on up to the third a_clk edge after the fall, an overlap that the
+    // specification allows. bist_done must stay low, and bist_fail too, since a port B read does not disturb the
+    // March on port A.
+    while ((a_drive_virt & 1023) != 700)
+      @(posedge a_clk);
+    disturb_from_n = drive_n;
+    disturb_until_n = 1 << 30;
+    bist_en = 1'b1;
+    target_n = drive_n + 3;
+    line_reset_after_bist(960);
+    if (entry_action(reg_dn_slot[0][12:0]) != EXTRACT)
+      fail("bench: downstream slot 0 is not an extract slot when bist_en falls in the line side's run");
+    while (a_drive_virt != target_n * 1024 + 1)
+      @(posedge a_clk);
+    if (lock_state[0] != LOCKED)
+      fail("bench: the A side is not locked when bist_en falls in the line side's run");
+    #2.0;
+    bist_en = 1'b0;
+    hold_bist_pins(300, 1'b0, 1'b0, "bist_en fell in the line side's run with an extract slot");
+
+    // WRITE IN FLIGHT AT THE HOLD
+    // The core reset clears the core side's done, so both sides run. The line side's fail flag keeps what it saw
+    // in the step above, so this run's bist_fail covers that step as well.
+    // The line port registers the write of extract slot 0 three edges after the edge that samples the slot's last
+    // CRC bit. bist_en is raised so that this edge is H0, and the a_clk period after H0 is 55 ns, under the gap
+    // detector's eight core cycles. The write reaches port A on H1, 55 ns after H0, when the core side's first
+    // March element has written only address 0, so the write must go to row 0. The A index counts superframe
+    // starts from rst_n, and a line reset's release stands in for the start that it cut, so superframe s uses
+    // row s mod 8. The lock model keeps lock over the long period, so line_lock must stay high.
+    command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
+    target_n = (drive_n + 8) & ~7;
+    width = slot_width(int'(reg_dn_format[10:8]));
+    last_bit = slot_begin(0, width) + width + 3;
+    while (a_drive_virt != target_n * 1024 + last_bit + 1)
+      @(posedge a_clk);
+    if (lock_state[0] != LOCKED || entry_action(dn_entry[target_n & (RING - 1)][0]) != EXTRACT)
+      fail("bench: no locked extract slot 0 for the write in flight at the hold");
+    if (get_bits(dn_plain[target_n & (RING - 1)], slot_begin(0, width), width) == 64'h0)
+      fail("bench: the word of the write in flight at the hold is zero, as the March background");
+    sample_edge = edge_count - 1;
+    @(negedge a_clk);
+    bist_en = 1'b1;
+    @(posedge a_clk);
+    @(posedge a_clk);
+    h0_time = $realtime;
+    line_stretch = 55.0 - LINE_PERIOD;
+    if (hold_rise_edge[holds - 1] != sample_edge + 2)
+      fail($sformatf("bench: bist_en first sampled high on edge %0d, the write is registered on edge %0d",
+                     hold_rise_edge[holds - 1], sample_edge + 3));
+    @(posedge a_clk);
+    $display("write in flight at the hold: superframe %0d, H0 at %0.1f ns, H1 %0.2f ns later", target_n, h0_time,
+             $realtime - h0_time);
+    if ($realtime - h0_time < 54.9 || $realtime - h0_time > 55.1)
+      fail($sformatf("bench: a_clk period after H0 is %0.2f ns, expected 55", $realtime - h0_time));
+    await_bist_pin(1'b0, 1'b1, 1'b0, 4000, "write in flight at the hold", edges);
+    if (edges > 0) begin
+      bist_expected = 1'b1;
+      bist_done_change_edge = edge_count;
+      $display("bist_done rose %0d a_clk edges after H0 with a write in flight", edges + 1);
+    end
+
+    // RST_N WITH A_CLK STOPPED
+    // rst_n resets port_a_idle, so after a chip reset while a_clk is stopped the core side waits for a_clk before
+    // it starts (specification, Resets and a stopped a_clk during BIST). a_clk stops for 1,500 line periods
+    // (30.5 us), and rst_n is low for 1 us from 90 core cycles into the stop; a core side that started at once
+    // would be done 19.3 us after rst_n rises, before a_clk returns. When a_clk returns both sides run, the core
+    // side first, so bist_done rises about 3,523 a_clk edges after a_clk returns, as after power-on, where the
+    // line side alone would take 2,573. The bound allows four edges either way for the phase of the two clocks.
+    fork
+      stop_line_clock(1500);
+      begin
+        #(90.0 * core_period);
+        chip_reset(a_drive_virt & 1023);
+        bist_expected = 1'b0;
+        bist_fail_expected = 1'b0;
+        bist_done_change_edge = edge_count;
+        bist_fail_change_edge = edge_count;
+        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
+          fail($sformatf("rst_n with a_clk stopped: bist_done %b and bist_fail %b, both must be low", bist_done,
+                         bist_fail));
+      end
+    join
+    await_bist_pin(1'b0, 1'b1, 1'b0, 4000, "rst_n with a_clk stopped", edges);
+    returned = 1 + edges;
+    bist_expected = 1'b1;
+    bist_done_change_edge = edge_count;
+    $display("bist_done rose %0d a_clk edges after a_clk returned from the reset", returned);
+    if (returned < 3519 || returned > 3527)
+      fail($sformatf("bist_done rose %0d a_clk edges after a_clk returned from the reset, expected 3,519 to 3,527",
+                     returned));
   endtask
 
   task automatic test_slot_limits();
@@ -2790,6 +2996,10 @@ module kenora_tb;
       "bist": begin
         require("microphone samples", checks_mic, 16 * 15);
         require("non-zero microphone samples", checks_mic_nonzero, 16 * 12);
+        require("inserted slots while bist_en is high", checks_held, 16 * 4);
+        require("TDM frames from rows extracted during BIST", checks_dropped, 3);
+        require("extracted words in the first TDM frame after BIST", checks_resumed_extract, 1);
+        require("inserted words in the first superframe after BIST", checks_resumed_insert, 1);
       end
       "slot_limits": begin
         require("inserted slots", checks_insert, 300);
@@ -2810,6 +3020,9 @@ module kenora_tb;
              checks_pass, checks_insert, unknown_inserts, checks_mic, checks_mic_nonzero, checks_tdm_in, checks_tdm_out,
              unknown_tdm_frames, open_tdm_words, checks_extract_nonzero, checks_response, checks_register, checks_tdm_quiet,
              checks_misc);
+    if (test_name == "bist")
+      $display("checks during and after BIST: %0d inserted slots held, %0d TDM frames of dropped rows, %0d resumed TDM frames, %0d resumed inserted slots",
+               checks_held, checks_dropped, checks_resumed_extract, checks_resumed_insert);
     $display("latency: downstream %0d, upstream %0d line cycles; %0d errors; %0.1f us simulated", latency_down, latency_up,
              errors, $realtime / 1000.0);
     if (errors != 0)
diff --git a/tests/bist_fault.sh b/tests/bist_fault.sh
index fd372cc..ff26b53 100644
--- a/tests/bist_fault.sh
+++ b/tests/bist_fault.sh
@@ -35,7 +35,8 @@ fi
 # RUNS
 # Good macros, once straight through and once for each March element with reads on each controller, with
 # bist_en dropped as the element's first read is issued and raised again. Then one run for every read data
-# bit of every macro port, stuck at 0 and at 1.
+# bit of every macro port, stuck at 0 and at 1. The good run, the aborts and the downstream slot buffer's
+# stuck bits are repeated with downstream extract and insert slots in use on the line side during BIST.
 runs=0
 failed=0
 
@@ -55,15 +56,19 @@ run() {
 }
 
 run none
+run none_traffic +traffic
 
-for side in core line; do
-  passed=0
-  element=1
-  while [ $element -le 5 ]; do
-    run "abort_${side}_${element}" "+abort=$side" "+element=$element" && passed=$((passed + 1))
-    element=$((element + 1))
+for traffic in "" "+traffic"; do
+  for side in core line; do
+    passed=0
+    element=1
+    while [ $element -le 5 ]; do
+      run "abort_${side}_${element}${traffic:+_traffic}" "+abort=$side" "+element=$element" $traffic &&
+        passed=$((passed + 1))
+      element=$((element + 1))
+    done
+    echo "$side controller${traffic:+ with traffic}: $passed of 5 aborted and restarted runs pass"
   done
-  echo "$side controller: $passed of 5 aborted and restarted runs pass"
 done
 
 for port in slot_dn_a:32 slot_dn_b:32 slot_up_a:32 slot_up_b:32 \
@@ -82,10 +87,24 @@ for port in slot_dn_a:32 slot_dn_b:32 slot_up_a:32 slot_up_b:32 \
   echo "$name: $caught of $((2 * width)) stuck read data bits caught"
 done
 
-# The good run, five aborts on each controller, and every port with a stuck bit, both values:
-# 1 + 2 x 5 + 2 x (6 x 32 + 4 x 48).
-if [ $runs -ne 779 ]; then
-  echo "BIST_FAULT FAIL: $runs runs, 779 expected"
+for name in slot_dn_a slot_dn_b; do
+  caught=0
+  k=0
+  while [ $k -lt 32 ]; do
+    for value in 0 1; do
+      run "${name}_${k}_${value}_traffic" "+port=$name" "+bit=$k" "+value=$value" +traffic &&
+        caught=$((caught + 1))
+    done
+    k=$((k + 1))
+  done
+  echo "$name with traffic: $caught of 64 stuck read data bits caught"
+done
+
+# The good run, five aborts on each controller, and every port with a stuck bit, both values, then the good
+# run, the aborts and both downstream slot buffer ports with traffic:
+# 1 + 2 x 5 + 2 x (6 x 32 + 4 x 48) + 1 + 2 x 5 + 2 x 2 x 32.
+if [ $runs -ne 918 ]; then
+  echo "BIST_FAULT FAIL: $runs runs, 918 expected"
   exit 1
 fi
 if [ $failed -ne 0 ]; then
diff --git a/tests/bist_fault_tb.sv b/tests/bist_fault_tb.sv
index 0e63025..80d6431 100644
--- a/tests/bist_fault_tb.sv
+++ b/tests/bist_fault_tb.sv
@@ -14,6 +14,7 @@ module bist_fault_tb;
   logic       rst_n = 1'b0;
   logic       a_clk = 1'b0;
   logic       bist_en = 1'b1;
+  logic       a_rx = 1'b0;
   wire        bist_done;
   wire        bist_fail;
   wire        line_lock;
@@ -34,7 +35,7 @@ module bist_fault_tb;
     .scan_en   (1'b0),
     .bist_en   (bist_en),
     .a_clk     (a_clk),
-    .a_rx      (1'b0),
+    .a_rx      (a_rx),
     .b_rx      (1'b0),
     .pdm_data  (8'h00),
     .tdm_din   (2'b00),
@@ -100,6 +101,138 @@ module bist_fault_tb;
 
   `undef STUCK_BIT
 
+  // LINE TRAFFIC
+  // With +traffic, bist_en is low when rst_n rises. The main node discovers the node, gives it eight downstream
+  // slots of 24 bits, extracts slots 0 to 3 and inserts into slots 4 and 5. bist_en rises at the end of a
+  // superframe once the last entry is in use, so that the slots of the next superframe fall within the core
+  // side's run, while port B is tested.
+  localparam logic [15:0] SYNC_DOWN = 16'hE4B1;
+  localparam int          SLOT_START = 80;
+  localparam int          SLOT_WIDTH = 24;
+  localparam int          SLOT_COUNT = 8;
+  localparam int          TRAFFIC_COMMANDS = 10;
+  localparam int          BIST_START_SUPERFRAME = TRAFFIC_COMMANDS + 2;
+
+  bit            traffic = 1'b0;
+  logic [63:0]   traffic_command [TRAFFIC_COMMANDS];
+  logic [1023:0] scramble_mask;
+  logic [1023:0] line_wire = '0;
+  int            line_superframe = 0;
+  int            line_bit = 0;
+  logic [31:0]   random_state = 32'h2545_F491;
+
+  function automatic logic [31:0] random_word();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 17);
+    random_state = random_state ^ (random_state << 5);
+    return random_state;
+  endfunction
+
+  function automatic logic [1023:0] make_scramble_mask();
+    logic [1023:0] mask;
+    logic [14:0]   state;
+    logic          out;
+    mask = '0;
+    state = 15'h7FFF;
+    for (int i = 16; i < 1024; i++) begin
+      out = state[14] ^ state[13];
+      mask[i] = out;
+      state = {state[13:0], out};
+    end
+    return mask;
+  endfunction
+
+  function automatic logic [7:0] crc8(input logic [55:0] data);
+    logic [7:0] c;
+    logic       f;
+    c = 8'h00;
+    for (int j = 55; j >= 0; j--) begin
+      f = c[7] ^ data[j];
+      c = {c[6:0], 1'b0} ^ (f ? 8'h07 : 8'h00);
+    end
+    return c;
+  endfunction
+
+  function automatic logic [3:0] crc4(input logic [SLOT_WIDTH-1:0] data);
+    logic [3:0] c;
+    logic       f;
+    c = 4'h0;
+    for (int j = SLOT_WIDTH - 1; j >= 0; j--) begin
+      f = c[3] ^ data[j];
+      c = {c[2:0], 1'b0} ^ (f ? 4'b0011 : 4'b0000);
+    end
+    return c;
+  endfunction
+
+  function automatic logic [63:0] control_frame(input int command, input logic [7:0] register,
+                                                input logic [31:0] data);
+    logic [55:0] body;
+    body = {8'd1, 4'(command), register, data, 4'h0};
+    return {body, crc8(body)};
+  endfunction
+
+  // Discovery goes out three times, since the node locks on the second or third sync word after reset and
+  // ignores a discovery once it has an address.
+  task automatic make_traffic_commands();
+    for (int n = 0; n < 3; n++)
+      traffic_command[n] = control_frame(1, 8'h00, 32'h0);
+    traffic_command[3] = control_frame(2, 8'h02, 32'h0000_0408);
+    for (int k = 0; k < 4; k++)
+      traffic_command[4 + k] = control_frame(2, 8'h40 + 8'(k), (32'(k) << 8) | 32'd1);
+    for (int k = 4; k < 6; k++)
+      traffic_command[4 + k] = control_frame(2, 8'h40 + 8'(k), (32'(12 + k) << 8) | 32'd2);
+  endtask
+
+  function automatic logic [1023:0] traffic_superframe(input int n);
+    logic [1023:0] plain;
+    logic [63:0]   frame;
+    logic [SLOT_WIDTH-1:0] data;
+    logic [3:0]    crc;
+    int            start;
+    plain = '0;
+    frame = (n >= 1 && n <= TRAFFIC_COMMANDS) ? traffic_command[n - 1] : 64'h0;
+    for (int j = 0; j < 16; j++)
+      plain[j] = SYNC_DOWN[15 - j];
+    for (int j = 0; j < 64; j++)
+      plain[16 + j] = frame[63 - j];
+    for (int k = 0; k < SLOT_COUNT; k++) begin
+      start = SLOT_START + k * (SLOT_WIDTH + 4);
+      data = SLOT_WIDTH'(random_word());
+      for (int j = 0; j < SLOT_WIDTH; j++)
+        plain[start + j] = data[SLOT_WIDTH - 1 - j];
+      crc = crc4(data);
+      for (int j = 0; j < 4; j++)
+        plain[start + SLOT_WIDTH + j] = crc[3 - j];
+    end
+    return plain ^ scramble_mask;
+  endfunction
+
+  // The main node drives each bit 1 ns after the rising a_clk edge.
+  always @(posedge a_clk) begin
+    #1.0;
+    if (traffic) begin
+      if (line_bit == 0)
+        line_wire = traffic_superframe(line_superframe);
+      a_rx = line_wire[line_bit];
+      line_bit = (line_bit + 1) & 1023;
+      if (line_bit == 0)
+        line_superframe++;
+    end
+  end
+
+  // Functional accesses to port A of the downstream slot buffer
+  wire slot_dn_a_functional = dut.u_core.u_slot_dn.u_macro.A_MEN & !dut.u_core.u_slot_dn.u_macro.A_BIST_EN;
+  wire slot_dn_a_write = slot_dn_a_functional & dut.u_core.u_slot_dn.u_macro.A_WEN;
+  int  slot_dn_a_accesses = 0;
+  int  slot_dn_a_writes = 0;
+
+  always @(posedge a_clk) begin
+    if (slot_dn_a_functional)
+      slot_dn_a_accesses++;
+    if (slot_dn_a_write)
+      slot_dn_a_writes++;
+  end
+
   // ABORT SELECTION
   // With +abort=core or +abort=line and +element=1 to 5, bist_en falls as that controller issues the first read
   // of the element, and rises again after ABORT_NS. The macros are good, so the restarted run must pass.
@@ -183,6 +316,8 @@ module bist_fault_tb;
   // MAIN
   initial begin : main
     real done_ns;
+    int  accesses_before;
+    int  writes_before;
     bit  faulty;
     bit  aborted;
     string label;
@@ -191,11 +326,14 @@ module bist_fault_tb;
     void'($value$plusargs("value=%d", fault_value));
     void'($value$plusargs("abort=%s", abort_side));
     void'($value$plusargs("element=%d", abort_element));
+    traffic = $test$plusargs("traffic");
     faulty = fault_port != "none";
     aborted = abort_side != "none";
     abort_line = abort_side == "line";
     label = aborted ? $sformatf("abort %s %0d", abort_side, abort_element) :
                       $sformatf("%s %0d %0d", fault_port, fault_bit, fault_value);
+    if (traffic)
+      label = {label, " with traffic"};
     if (aborted && abort_side != "core" && abort_side != "line")
       fail($sformatf("no controller %s to abort", abort_side));
     if (aborted && (abort_element < 1 || abort_element > 5))
@@ -207,6 +345,11 @@ module bist_fault_tb;
     if (fault_value != 0 && fault_value != 1)
       fail($sformatf("stuck value %0d is not 0 or 1", fault_value));
     fault_armed = 1'b1;
+    if (traffic) begin
+      scramble_mask = make_scramble_mask();
+      make_traffic_commands();
+      bist_en = 1'b0;
+    end
 
     // RESET
     rst_n = 1'b0;
@@ -216,6 +359,22 @@ module bist_fault_tb;
     @(negedge core_clk);
     rst_n = 1'b1;
 
+    // SLOTS IN USE
+    if (traffic) begin
+      while (line_superframe < BIST_START_SUPERFRAME - 1 || line_bit < 1000)
+        @(negedge a_clk);
+      if (line_lock !== 1'b1)
+        fail("line_lock low when BIST starts with slots in use");
+      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
+        fail($sformatf("bist_done %b, bist_fail %b with bist_en low", bist_done, bist_fail));
+      if (slot_dn_a_writes == 0)
+        fail("no extracted word was written to the downstream slot buffer before BIST");
+      $display("bist_en high at %0.1f ns, superframe %0d, %0d extracted words written before", $realtime,
+               line_superframe, slot_dn_a_writes);
+      accesses_before = slot_dn_a_accesses;
+      bist_en = 1'b1;
+    end
+
     // ABORT AND RESTART
     // The macro models' outputs start at 0 in this simulation, which element 1 expects, so an abort at element 1
     // is preceded by one at the write after element 2's first read. That leaves a 1 on the output of each macro.
@@ -256,11 +415,30 @@ module bist_fault_tb;
         fail($sformatf("bist_fail rose on good macros, core controller fail flag %b, line controller fail flag %b",
                        dut.u_core.u_mbist_core.fail, dut.u_core.u_mbist_line.fail));
       end
+      if (traffic)
+        $display("%0d functional accesses to port A of the downstream slot buffer from bist_en rising to bist_done",
+                 slot_dn_a_accesses - accesses_before);
       #(AFTER_DONE_NS);
       if (bist_done !== 1'b1 || bist_fail !== faulty)
         fail($sformatf("bist_done %b, bist_fail %b did not hold after BIST", bist_done, bist_fail));
     end
 
+    // SLOTS AFTER BIST
+    // Four superframes after bist_en falls, the extract slots must have been written again for at least two.
+    if (traffic && errors == 0) begin
+      @(negedge a_clk);
+      bist_en = 1'b0;
+      writes_before = slot_dn_a_writes;
+      repeat (4 * 1024)
+        @(negedge a_clk);
+      $display("%0d extracted words written in the four superframes after bist_en fell",
+               slot_dn_a_writes - writes_before);
+      if (slot_dn_a_writes - writes_before < 8)
+        fail("extract slots not written again after BIST");
+      if (bist_done !== 1'b1 || bist_fail !== faulty)
+        fail($sformatf("bist_done %b, bist_fail %b did not hold after bist_en fell", bist_done, bist_fail));
+    end
+
     if (errors != 0)
       $display("BIST_FAULT FAIL %s: %0d errors", label, errors);
     else
