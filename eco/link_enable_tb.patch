diff -ru a/tb/menkib_srt_tb.sv b/tb/menkib_srt_tb.sv
--- a/tb/menkib_srt_tb.sv	2026-12-25 23:21:18.037372415 +0000
+++ b/tb/menkib_srt_tb.sv	2026-12-26 00:14:24.236525086 +0000
@@ -113,6 +113,7 @@
   int seed = 1;
   longint cycle = 0;
   longint cycle_budget = 60000;
+  longint cycle_offset = 0;
   event cycle_done;
   int errors = 0;
   int shown = 0;
@@ -144,6 +145,7 @@
   longint last_stub_cycle = -1;
   int expect_events = -1;
   int expect_stubs = -1;
+  real stubs_per_cycle = -1.0;
 
   // Stubs sent in each slot, by lane and sof cycle
   int slot_log[NUM_LANES][longint];
@@ -634,7 +636,8 @@
       end
     endfunction
 
-    function void put_word(int link, longint at, logic sof, logic [7:0] tag, logic [63:0] data);
+    function void put_word(int link, longint at, logic sof, logic [7:0] tag, logic [63:0] data,
+                           bit back_to_back = 1'b0);
       link_word_t word;
       word.valid = 1'b1;
       word.sof = sof;
@@ -644,7 +647,7 @@
         report($sformatf("stimulus: word for cycle %0d planned at cycle %0d", at, cycle));
       if (link_plan[link].exists(at))
         report($sformatf("stimulus: two words planned on link %0d at cycle %0d", link, at));
-      if (!rate_errors_wanted && (link_plan[link].exists(at - 1) || link_plan[link].exists(at + 1)))
+      if (!rate_errors_wanted && !back_to_back && (link_plan[link].exists(at - 1) || link_plan[link].exists(at + 1)))
         report($sformatf("stimulus: words in consecutive cycles on link %0d at cycle %0d", link, at));
       link_plan[link][at] = word;
     endfunction
@@ -1471,7 +1474,7 @@
 
     task test_registers();
       longint base;
-      logic [7:0] unmapped[14] = '{8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h16, 8'h17, 8'h1d, 8'h1e, 8'h1f, 8'h28,
+      logic [7:0] unmapped[13] = '{8'h0d, 8'h0e, 8'h0f, 8'h16, 8'h17, 8'h1d, 8'h1e, 8'h1f, 8'h28,
                                    8'h2f, 8'h30, 8'h80, 8'hff};
       logic [31:0] written[12];
 
@@ -1654,7 +1657,408 @@
       reg_check(ADDR_EVENT_COUNT, 32'(events));
     endtask
 
-    // Verdict
+    // Link enables
+
+    // Stubs that STUB_COUNT and each slot must show, from enabled links only
+    int enabled_stubs[NUM_LINKS];
+    int planned_slots[NUM_LANES][longint];
+
+    function void random_links(int per_link_max, int skip = -1);
+      for (int i = 0; i < NUM_LINKS; i++)
+        if (i != skip)
+          repeat ($urandom_range(per_link_max, 1))
+            build[i].push_back(make_stub($urandom_range(3)));
+      for (int i = 0; i < NUM_LINKS; i++) begin
+        if (i == skip)
+          continue;
+        sort_link(i);
+        place_random(i, 0, WINDOW_CYCLES - 2);
+      end
+    endfunction
+
+    // A link named as back to back may send in consecutive cycles
+    function void emit_enabled(longint start, logic [7:0] tag, logic [7:0] enable, int back_to_back = -1);
+      for (int k = 0; k < NUM_LANES; k++) begin
+        int count = 0;
+        for (int i = 0; i < NUM_LINKS; i++)
+          if (enable[i])
+            foreach (build[i][j])
+              count += build[i][j].phi[15:14] == k;
+        planned_slots[k][start] = count < LIMIT_CEILING ? count : LIMIT_CEILING;
+        if (count > LIMIT_CEILING)
+          expect_drop[k] += count - LIMIT_CEILING;
+      end
+      for (int i = 0; i < NUM_LINKS; i++)
+        if (enable[i])
+          enabled_stubs[i] += build[i].size();
+      sync_plan[start] = 1'b1;
+      for (int i = 0; i < NUM_LINKS; i++) begin
+        foreach (build[i][j])
+          put_word(i, start + build[i][j].at, j == 0, tag,
+                   {build[i][j].phi + offset_now[i], build[i][j].radius, build[i][j].rest}, i == back_to_back);
+        build[i].delete();
+      end
+    endfunction
+
+    function void retag(int link, longint start, logic [7:0] tag);
+      foreach (link_plan[link][at])
+        if (at >= start && at < start + WINDOW_CYCLES)
+          link_plan[link][at].tag = tag;
+    endfunction
+
+    // Slots, stub counts, drop counts and flags after the planned events
+    task check_enabled(string what, logic [31:0] rate = 0, logic [31:0] framing = 0, logic [31:0] order = 0,
+                       logic [31:0] tag = 0, logic [31:0] outside = 0);
+      logic [31:0] flags[NUM_FLAGS] = '{rate, framing, order, tag, outside};
+      wait_idle();
+      for (int k = 0; k < NUM_LANES; k++) begin
+        foreach (planned_slots[k][start])
+          check_slot(k, start, planned_slots[k][start], what);
+        planned_slots[k].delete();
+      end
+      for (int i = 0; i < NUM_LINKS; i++)
+        reg_check(ADDR_STUB_COUNT + 8'(i), 32'(enabled_stubs[i]));
+      for (int k = 0; k < NUM_LANES; k++)
+        reg_check(ADDR_DROP_COUNT + 8'(k), 32'(expect_drop[k]));
+      for (int f = 0; f < NUM_FLAGS; f++)
+        reg_check(ADDR_RATE_ERROR + 8'(f), flags[f]);
+      for (int f = 0; f < NUM_FLAGS; f++)
+        reg_write(ADDR_RATE_ERROR + 8'(f), 32'hff);
+    endtask
+
+    task test_enable_traffic();
+      longint base;
+      logic [7:0] masks[8] = '{8'hff, 8'hff, 8'hf7, 8'hf7, 8'hcf, 8'hcf, 8'hff, 8'hff};
+      idle_junk = 1'b1;
+
+      // Link 3 and then pair 2 disabled by writes during traffic
+      base = cycle + 8;
+      for (int e = 0; e < 8; e++) begin
+        random_links(8);
+        emit_enabled(base + WINDOW_CYCLES * e, 8'(e), masks[e]);
+      end
+      write_in_window(base + WINDOW_CYCLES, ADDR_LINK_ENABLE, 32'hf7);
+      write_in_window(base + 3 * WINDOW_CYCLES, ADDR_LINK_ENABLE, 32'hcf);
+      write_in_window(base + 5 * WINDOW_CYCLES, ADDR_LINK_ENABLE, 32'hff);
+      check_enabled("link 3 and then links 4 and 5 disabled in traffic");
+
+      // Both links of pair 1 disabled. They carry 64 lane-1 stubs, which
+      // would push the lane over its limit if they were accepted.
+      reg_write(ADDR_LINK_ENABLE, 32'hf3);
+      reg_check(ADDR_LINK_ENABLE, 32'hf3);
+      base = cycle + 8;
+      for (int i = 0; i < NUM_LINKS; i++) begin
+        int count = i / 2 == 1 ? 32 : 5;
+        repeat (count)
+          build[i].push_back(make_stub(1));
+        if (i / 2 != 1)
+          repeat (8)
+            build[i].push_back(make_stub(($urandom_range(2) + 2) % NUM_LANES));
+      end
+      sort_and_place(1'b1);
+      emit_enabled(base, 8'h20, 8'hf3);
+      random_links(8);
+      emit_enabled(base + WINDOW_CYCLES, 8'h21, 8'hf3);
+      check_enabled("links 2 and 3 disabled");
+
+      // Lane 0 over its limit with link 7 disabled. The enabled links send
+      // 70 lane-0 stubs, so 6 are dropped. Link 7's 24 would sort first.
+      reg_write(ADDR_LINK_ENABLE, 32'h7f);
+      base = cycle + 8;
+      for (int i = 0; i < NUM_LINKS; i++) begin
+        if (i == 7) begin
+          repeat (24)
+            build[i].push_back(make_stub(0, $urandom_range(12'hfff, 12'hf00)));
+        end else begin
+          repeat (10)
+            build[i].push_back(make_stub(0, $urandom_range(12'heff, 12'h000)));
+          repeat (6)
+            build[i].push_back(make_stub($urandom_range(3, 1)));
+        end
+      end
+      sort_and_place(1'b0);
+      emit_enabled(base, 8'h28, 8'h7f);
+      if (expect_drop[0] != 6)
+        report($sformatf("stimulus: lane 0 expects %0d drops, planned 6", expect_drop[0]));
+      check_enabled("lane 0 over its limit with link 7 disabled");
+
+      // Link 0 disabled while it sends a wrong tag. Link 1 then gives the
+      // reference, so only a link that differs from link 1 is flagged.
+      reg_write(ADDR_LINK_ENABLE, 32'hfe);
+      base = cycle + 8;
+      random_links(6);
+      emit_enabled(base, 8'h30, 8'hfe);
+      retag(0, base, 8'h3f);
+      wait_until(base + SLOT_LATENCY + 10);
+      reg_check(ADDR_TAG_MISMATCH, 0);
+      base = cycle + 8;
+      random_links(6);
+      emit_enabled(base, 8'h31, 8'hfe);
+      retag(0, base, 8'h3f);
+      retag(2, base, 8'h99);
+      wait_until(base + SLOT_LATENCY + 10);
+      reg_check(ADDR_TAG_MISMATCH, 32'h04);
+      reg_write(ADDR_TAG_MISMATCH, 32'h04);
+      check_enabled("link 0 disabled with a wrong tag");
+
+      // Link 6 disabled while it sends back to back, without sof on its
+      // first word, with sof on a later one, with falling keys and another tag
+      reg_write(ADDR_LINK_ENABLE, 32'hbf);
+      base = cycle + 8;
+      random_links(8, 6);
+      for (int j = 0; j < 6; j++) begin
+        int pattern[6] = '{0, 1, 2, 10, 11, 20};
+        build[6].push_back(make_stub(j % 4, 12'h100 + 12'(16 * j)));
+        build[6][j].at = pattern[j];
+      end
+      emit_enabled(base, 8'h40, 8'hbf, 6);
+      link_plan[6][base].sof = 1'b0;
+      link_plan[6][base + 10].sof = 1'b1;
+      retag(6, base, 8'h77);
+      check_enabled("link 6 disabled with rate, framing, order and tag faults");
+
+      // All links disabled. Every lane still starts a slot, with no stub.
+      // Words outside every window from disabled links are still flagged.
+      reg_write(ADDR_LINK_ENABLE, 32'h00);
+      base = cycle + 8;
+      random_links(8);
+      emit_enabled(base, 8'h50, 8'h00);
+      random_links(8);
+      emit_enabled(base + WINDOW_CYCLES, 8'h51, 8'h00);
+      put_word(3, base + 2 * WINDOW_CYCLES, 1'b1, 8'h51, {$urandom, $urandom});
+      put_word(1, base + 200, 1'b1, 8'h52, {$urandom, $urandom});
+      put_word(6, base + 203, 1'b0, 8'h52, {$urandom, $urandom});
+      check_enabled("all links disabled", 0, 0, 0, 0, 32'h4a);
+      reg_check(ADDR_LINK_ENABLE, 32'h00);
+
+      // Every link enabled again
+      reg_write(ADDR_LINK_ENABLE, 32'hff);
+      base = cycle + 8;
+      random_links(8);
+      emit_enabled(base, 8'h60, 8'hff);
+      check_enabled("every link enabled again");
+      reg_check(ADDR_EVENT_COUNT, 17);
+      expect_events = 17;
+    endtask
+
+    // Link 5 sends eight lane-2 stubs from window cycle 0 in two events, and
+    // the other links a few stubs each
+    function void enable_pair_of_events(longint start, logic [7:0] tag, logic [7:0] first, logic [7:0] second);
+      for (int e = 0; e < 2; e++) begin
+        repeat (8)
+          build[5].push_back(make_stub(2));
+        sort_link(5);
+        place_packed(5, 0);
+        random_links(3, 5);
+        emit_enabled(start + WINDOW_CYCLES * e, tag + 8'(e), e == 0 ? first : second);
+      end
+    endfunction
+
+    task test_enable_timing();
+      longint base;
+      longint raise_at;
+      longint take;
+      int ticket;
+      int events = 0;
+
+      // A write taken in event cycle 0 applies to that event, one taken in
+      // cycle 1 or 2 from the next event. Link 5 is disabled, then enabled.
+      for (int round = 0; round < 2; round++) begin
+        logic [7:0] old_enable = round == 0 ? 8'hff : 8'hdf;
+        logic [7:0] new_enable = round == 0 ? 8'hdf : 8'hff;
+        for (int taken = 0; taken <= 2; taken++) begin
+          string what = $sformatf("LINK_ENABLE %02h taken in event cycle %0d", new_enable, taken);
+          reg_write(ADDR_LINK_ENABLE, 32'(old_enable));
+          reg_flush();
+          raise_at = reg_cycle + 3;
+          take = take_cycle_of(raise_at);
+          base = take - taken;
+          enable_pair_of_events(base, 8'(16 * round + 4 * taken), taken == 0 ? new_enable : old_enable, new_enable);
+          ticket = placed_post(ADDR_LINK_ENABLE, 32'(new_enable), raise_at, take);
+          placed_wait(ticket, ADDR_LINK_ENABLE, raise_at, take);
+          check_enabled(what);
+          events += 2;
+        end
+      end
+
+      // Events N and N+1 back to back, with link 3 sending in pin cycles 63
+      // and 64. A write taken in cycle 40 of N changes its enable for N+1.
+      // Disabled for N+1, the cycle-63 word is accepted in N and the
+      // cycle-64 word sets no rate error. Enabled only for N+1, the
+      // cycle-64 word is the first of N+1.
+      for (int round = 0; round < 2; round++) begin
+        logic [7:0] old_enable = round == 0 ? 8'hff : 8'hf7;
+        logic [7:0] new_enable = round == 0 ? 8'hf7 : 8'hff;
+        string what = $sformatf("link 3 back to back, LINK_ENABLE %02h from event N+1", new_enable);
+        reg_write(ADDR_LINK_ENABLE, 32'(old_enable));
+        reg_flush();
+        raise_at = reg_cycle + 8;
+        take = take_cycle_of(raise_at);
+        base = take - 40;
+        if (base < cycle + 4)
+          report($sformatf("stimulus: event N at cycle %0d is already past at cycle %0d", base, cycle));
+        for (int e = 0; e < 2; e++) begin
+          repeat (4)
+            build[3].push_back(make_stub($urandom_range(3)));
+          sort_link(3);
+          if (e == 0)
+            place_packed_end(3, WINDOW_CYCLES - 1);
+          else
+            place_packed(3, 0);
+          random_links(8, 3);
+          emit_enabled(base + WINDOW_CYCLES * e, 8'(8'h40 + 2 * round + e), e == 0 ? old_enable : new_enable, 3);
+        end
+        ticket = placed_post(ADDR_LINK_ENABLE, 32'(new_enable), raise_at, take);
+        placed_wait(ticket, ADDR_LINK_ENABLE, raise_at, take);
+        check_enabled(what);
+        events += 2;
+      end
+
+      reg_write(ADDR_LINK_ENABLE, 32'hff);
+      reg_check(ADDR_EVENT_COUNT, 32'(events));
+      expect_events = events;
+    endtask
+
+    task test_enable_reset();
+      longint base;
+      longint start;
+      logic [31:0] value;
+      logic [31:0] old_value;
+      longint take;
+      int ticket;
+      bit done_first;
+      int repeated = 0;
+      int undone = 0;
+      logic [31:0] patterns[4] = '{32'hffff_ff00, 32'h0000_00a5, 32'h5a5a_5a5a, 32'hffff_ffff};
+
+      // Reset value, and bits 31:8 ignored
+      reg_check(ADDR_LINK_ENABLE, 32'hff);
+      foreach (patterns[n]) begin
+        reg_write(ADDR_LINK_ENABLE, patterns[n]);
+        reg_check(ADDR_LINK_ENABLE, patterns[n] & 32'hff);
+      end
+
+      // A register-port reset leaves LINK_ENABLE as it is
+      reg_write(ADDR_LINK_ENABLE, 32'h5a);
+      port_reset_after(1, 4);
+      wait_cycles(100);
+      reg_check(ADDR_LINK_ENABLE, 32'h5a);
+      base = cycle + 8;
+      random_links(8);
+      emit_enabled(base, 8'h10, 8'h5a);
+      check_enabled("LINK_ENABLE 5a after a register-port reset");
+
+      // Core reset in mid-traffic with every link disabled, inputs driven during it
+      reg_write(ADDR_LINK_ENABLE, 32'h00);
+      base = cycle + 8;
+      for (int e = 0; e < 4; e++) begin
+        random_links(8);
+        emit_enabled(base + WINDOW_CYCLES * e, 8'(8'h20 + e), 8'h00);
+      end
+      start = base + WINDOW_CYCLES + 30;
+      wait_until(start - 20);
+      clear_plans_from(start);
+      for (int k = 0; k < NUM_LANES; k++)
+        planned_slots[k].delete();
+      core_reset_at(start, 40);
+      sync_plan[start + 6] = 1'b1;
+      for (int t = 8; t < 32; t += 2)
+        put_word(t % NUM_LINKS, start + t, 1'b1, 8'h5a, {$urandom, $urandom});
+      wait_until(start + 40);
+      foreach (enabled_stubs[i])
+        enabled_stubs[i] = 0;
+      foreach (expect_drop[k])
+        expect_drop[k] = 0;
+      reg_check(ADDR_LINK_ENABLE, 32'hff);
+
+      // Every link is accepted again
+      base = cycle + 8;
+      for (int e = 0; e < 2; e++) begin
+        random_links(8);
+        emit_enabled(base + WINDOW_CYCLES * e, 8'(8'h30 + e), 8'hff);
+      end
+      check_enabled("every link after a core reset with all disabled");
+      reg_check(ADDR_EVENT_COUNT, 2);
+      reg_check(ADDR_LINK_ENABLE, 32'hff);
+
+      // Core reset in every cycle of a write, and a read as soon as the reset
+      // ends. A write that the core would take after it has entered reset
+      // (three cycles after rst_n falls at the latest) must be performed
+      // after the reset, and one whose transfer the host finished before
+      // rst_n falls must be undone by it. In between, either value is allowed.
+      // In our simulator @(reg_raised) resumes at once when the event fired
+      // earlier with no process waiting, so we wait for the raise by its edge.
+      for (int d = 0; d < 128; d++) begin
+        longint raised_before = raised_reg_cycle;
+        value = {24'($urandom), 8'($urandom_range(8'hfe))};
+        ticket = reg_post(1'b1, ADDR_LINK_ENABLE, value);
+        while (raised_reg_cycle == raised_before)
+          @(cycle_done);
+        take = take_cycle_of(raised_reg_cycle);
+        start = cycle + 1 + d;
+        core_reset_at(start, 40);
+        wait_until(start);
+        done_first = reg_finished > ticket;
+        reg_flush();
+        wait_until(start + 40);
+        reg_read(ADDR_LINK_ENABLE);
+        if (start + 3 < take && last_read != (value & 32'hff))
+          report($sformatf("cycle %0d: LINK_ENABLE write met by a core reset %0d cycles before its take is lost",
+                           cycle, take - start));
+        if (done_first && last_read != 32'hff)
+          report($sformatf("cycle %0d: LINK_ENABLE keeps a write finished before a core reset", cycle));
+        if (last_read == (value & 32'hff))
+          repeated++;
+        else if (last_read == 32'hff)
+          undone++;
+        else
+          report($sformatf("cycle %0d: LINK_ENABLE reads %08h after a write of %08h and a core reset",
+                           cycle, last_read, value));
+        wait_until(start + 60);
+      end
+      if (repeated == 0 || undone == 0)
+        report($sformatf("stimulus: of the writes met by a core reset, %0d were repeated and %0d undone",
+                         repeated, undone));
+
+      // Register-port reset in every reg_clk cycle of a write, request
+      // dropped or held, and a read as soon as the reset ends. The reset
+      // input is low from the edge after the request at the earliest, so the
+      // port has passed the write to the core before it enters reset, and
+      // every write stays written.
+      for (int d = 0; d < 28; d++) begin
+        bit hold = d >= 14;
+        longint raised_before;
+        reg_read(ADDR_LINK_ENABLE);
+        old_value = last_read;
+        value = {24'($urandom), 8'(old_value) ^ 8'($urandom_range(8'hff, 8'h01))};
+        raised_before = raised_reg_cycle;
+        void'(reg_post(1'b1, ADDR_LINK_ENABLE, value, hold));
+        while (raised_reg_cycle == raised_before)
+          @(cycle_done);
+        port_reset_after(d % 14, 4);
+        reg_flush();
+        while (reg_rst_plan.size() > 0)
+          @(cycle_done);
+        reg_read(ADDR_LINK_ENABLE);
+        if (last_read != (value & 32'hff))
+          report($sformatf("cycle %0d: LINK_ENABLE reads %08h after a write of %08h %s across a port reset, %08h before",
+                           cycle, last_read, value, hold ? "held" : "dropped", old_value));
+      end
+
+      // Traffic with a link disabled after all that
+      foreach (enabled_stubs[i])
+        enabled_stubs[i] = 0;
+      foreach (expect_drop[k])
+        expect_drop[k] = 0;
+      reg_write(ADDR_LINK_ENABLE, 32'hef);
+      base = cycle + 8;
+      random_links(8);
+      emit_enabled(base, 8'h40, 8'hef);
+      check_enabled("LINK_ENABLE ef after the reset sweeps");
+      reg_check(ADDR_EVENT_COUNT, 1);
+    endtask
+
+    // End of a test
     task finish_run();
       wait_idle();
       reg_flush();
@@ -1676,11 +2080,17 @@
         report("no event reached the lanes");
 
       $display("test %s seed %0d: %0d events, %0d slots, %0d stubs, %0d register accesses, %0d cycles",
-               test_name, seed, model.accepted_events, seen_sofs, seen_stubs, reg_finished, cycle);
+               test_name, seed, model.accepted_events, seen_sofs, seen_stubs, reg_finished, cycle - cycle_offset);
+      if (test_name == "workload")
+        stubs_per_cycle = real'(seen_stubs) / real'(last_stub_cycle - first_stub_cycle + 1);
+    endtask
+
+    // Verdict over every test of the run
+    task verdict();
       $display("FIGURE latency_cycles %0d", latency_max);
       $display("FIGURE event_span_cycles %0d", span_max);
-      if (test_name == "workload")
-        $display("FIGURE stubs_per_cycle %0.3f", real'(seen_stubs) / real'(last_stub_cycle - first_stub_cycle + 1));
+      if (stubs_per_cycle >= 0.0)
+        $display("FIGURE stubs_per_cycle %0.3f", stubs_per_cycle);
       if (errors > 0)
         $display("%0d mismatches", errors);
       if (errors == 0)
@@ -1690,12 +2100,57 @@
       $finish;
     endtask
 
-    task run();
-      foreach (expect_drop[k])
-        expect_drop[k] = 0;
-      if (test_name == "resets")
-        cycle_budget = 200000;
-      power_up();
+    // A test that follows another in the same run starts from both resets
+    // at their minimum lengths and from the bench state of a power-on. Its
+    // first cycle has the reg_clk phase of cycle 90 after a power-on, so
+    // with the same seed it repeats its own run cycle for cycle.
+    task reset_between(string name, int next_seed);
+      longint resume_at = (cycle + 100) / 10 * 10;
+      idle_junk = 1'b0;
+      rate_errors_wanted = 1'b0;
+      if (!plans_empty() || reg_queue.size() > 0 || host_state != HOST_IDLE || reg_rst_plan.size() > 0)
+        report($sformatf("stimulus: test %s has not finished at cycle %0d", test_name, cycle));
+      wait_until(resume_at - 71);
+
+      test_name = name;
+      seed = next_seed;
+      void'($urandom(seed));
+      cycle_offset = resume_at - 90;
+      cycle_budget = cycle_offset + budget_of(test_name);
+      model = new();
+      model.request_delay = int'($floor(5.0 / period_ns));
+      seen_sofs = 0;
+      seen_stubs = 0;
+      first_stub_cycle = -1;
+      last_stub_cycle = -1;
+      expect_events = -1;
+      expect_stubs = -1;
+      foreach (slot_log[k])
+        slot_log[k].delete();
+      foreach (span_open[k])
+        span_open[k] = 1'b0;
+      reg_issued = 0;
+      reg_finished = 0;
+      rdata_known = 1'b0;
+      rdata_expect = '0;
+      last_read = '0;
+      raised_reg_cycle = -1;
+      ack_reg_cycle = -1;
+      placed_raise = -1;
+      placed_seen = -1;
+
+      core_reset_at(resume_at - 70, 40);
+      port_reset_after(0, 4);
+      wait_until(resume_at);
+      foreach (offset_now[i])
+        offset_now[i] = '0;
+    endtask
+
+    function longint budget_of(string name);
+      return name == "resets" || name == "enable_reset" ? 200000 : 60000;
+    endfunction
+
+    task run_test();
       case (test_name)
         "workload": test_workload();
         "truncation": test_truncation();
@@ -1707,15 +2162,33 @@
         "errors": test_errors();
         "registers": test_registers();
         "random": test_random();
+        "enable_traffic": test_enable_traffic();
+        "enable_timing": test_enable_timing();
+        "enable_reset": test_enable_reset();
         default: report($sformatf("unknown test %s", test_name));
       endcase
+    endtask
+
+    task run(string follows = "", int follows_seed = 1);
+      foreach (expect_drop[k])
+        expect_drop[k] = 0;
+      if (follows != "") begin
+        reset_between(follows, follows_seed);
+      end else begin
+        cycle_budget = budget_of(test_name);
+        power_up();
+      end
+      run_test();
       finish_run();
     endtask
 
   endclass
 
+  // A second test can follow in the same run (+then=NAME +then_seed=N)
   initial begin : test_sequence
     scenario bench;
+    string next_test;
+    int next_seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -1724,6 +2197,12 @@
     model.request_delay = int'($floor(5.0 / period_ns));
     bench = new();
     bench.run();
+    if ($value$plusargs("then=%s", next_test)) begin
+      void'($value$plusargs("then_seed=%d", next_seed));
+      bench = new();
+      bench.run(next_test, next_seed);
+    end
+    bench.verdict();
   end
 
 endmodule
diff -ru a/tb/srt_model_pkg.sv b/tb/srt_model_pkg.sv
--- a/tb/srt_model_pkg.sv	2026-12-25 23:21:18.037517037 +0000
+++ b/tb/srt_model_pkg.sv	2026-12-25 23:21:29.188582811 +0000
@@ -7,14 +7,17 @@
   localparam int SLOT_LATENCY = 70;
   localparam int LIMIT_CEILING = 64;
   localparam int LIMIT_RESET = 64;
+  localparam int ENABLE_RESET = 8'hff;
 
-  // Event cycles in which the phi offsets and the truncation limits are latched
+  // Event cycles in which the phi offsets, link enables and truncation limits are latched
   localparam int OFFSET_LATCH = 1;
+  localparam int ENABLE_LATCH = 1;
   localparam int LIMIT_LATCH = 2;
 
   // Register map
   localparam logic [7:0] ADDR_PHI_OFFSET = 8'h00;
   localparam logic [7:0] ADDR_TRUNC_LIMIT = 8'h08;
+  localparam logic [7:0] ADDR_LINK_ENABLE = 8'h0C;
   localparam logic [7:0] ADDR_DROP_COUNT = 8'h10;
   localparam logic [7:0] ADDR_EVENT_COUNT = 8'h14;
   localparam logic [7:0] ADDR_SYNC_ERROR_COUNT = 8'h15;
@@ -158,6 +161,7 @@
   class event_record;
     longint start = 0;
     logic [15:0] offset[NUM_LINKS];
+    logic [7:0] enable;
     int limit[NUM_LANES];
     bit has_word[NUM_LINKS] = '{default: 1'b0};
     logic [7:0] tag[NUM_LINKS];
@@ -189,9 +193,9 @@
     slot_record slots[NUM_LANES][$];
 
     // Registers
-    logic [31:0] rw_value[12];
-    logic [31:0] rw_alt[12];
-    bit rw_alt_valid[12];
+    logic [31:0] rw_value[13];
+    logic [31:0] rw_alt[13];
+    bit rw_alt_valid[13];
     effect_track drop_count[NUM_LANES];
     effect_track event_count;
     effect_track sync_error_count;
@@ -252,10 +256,14 @@
         return int'(addr);
       if (addr >= 8'h08 && addr <= 8'h0B)
         return int'(addr);
+      if (addr == ADDR_LINK_ENABLE)
+        return int'(addr);
       return -1;
     endfunction
 
     function logic [31:0] rw_mask(int index);
+      if (index == int'(ADDR_LINK_ENABLE))
+        return 32'h0000_00ff;
       return index < 8 ? 32'h0000_ffff : 32'h0000_007f;
     endfunction
 
@@ -283,7 +291,10 @@
 
     function void reset_registers();
       foreach (rw_value[j]) begin
-        rw_value[j] = j < 8 ? 32'd0 : 32'(LIMIT_RESET);
+        if (j == int'(ADDR_LINK_ENABLE))
+          rw_value[j] = 32'(ENABLE_RESET);
+        else
+          rw_value[j] = j < 8 ? 32'd0 : 32'(LIMIT_RESET);
         rw_alt_valid[j] = 1'b0;
       end
       foreach (drop_count[k])
@@ -365,6 +376,10 @@
         foreach (link[i]) begin
           if (!link[i].valid)
             continue;
+          // A word of a disabled link in the window has no effect at all,
+          // not even on the rate check.
+          if (window_open && !open_event.enable[i])
+            continue;
           if (!window_open) begin
             // Outside the window right after an accepted word: either check may name it.
             if (prev_accept[i] == now - 1) begin
@@ -394,6 +409,7 @@
       entry.start = now;
       foreach (entry.offset[i])
         entry.offset[i] = latched(i, now + OFFSET_LATCH)[15:0];
+      entry.enable = latched(int'(ADDR_LINK_ENABLE), now + ENABLE_LATCH)[7:0];
       foreach (entry.limit[k])
         entry.limit[k] = int'(latched(8 + k, now + LIMIT_LATCH)[6:0]);
       foreach (rw_value[j])
