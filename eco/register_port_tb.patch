--- a/tb/menkib_srt_tb.sv
+++ b/tb/menkib_srt_tb.sv
@@ -244,6 +244,7 @@
     logic [7:0] addr;
     logic [31:0] data;
     bit hold;
+    int keep;
     longint raise_at;
     longint take;
   } reg_op_t;
@@ -263,6 +264,7 @@
   longint reg_cycle = 0;
   longint host_ready_from = 0;
   int host_wait = 0;
+  int keep_left = 0;
   bit reg_rst_plan[longint];
   int port_low_run = 0;
   logic [31:0] rdata_expect = '0;
@@ -299,32 +301,39 @@
       report($sformatf("cycle %0d: reg_rdata %08h, expected it to hold %08h", cycle, rdata, rdata_expect));
   endfunction
 
+  // Next queued request, once its edge has come
+  function automatic void raise_next(logic ack);
+    if (reg_queue.size() == 0 || reg_cycle < host_ready_from || reg_cycle < reg_queue[0].raise_at || ack)
+      return;
+    reg_current = reg_queue.pop_front();
+    reg_addr = reg_current.addr;
+    reg_we = reg_current.we;
+    reg_wdata = reg_current.we ? reg_current.data : 32'($urandom);
+    reg_req = 1'b1;
+    raised_reg_cycle = reg_cycle;
+    if (reg_current.take >= 0) begin
+      placed_raise = reg_cycle;
+      placed_seen = -1;
+    end
+    model.reg_begin(reg_current.we, reg_current.addr, reg_current.data, reg_current.take);
+    host_wait = 0;
+    host_state = HOST_WAIT_HIGH;
+    ->reg_raised;
+  endfunction
+
   function automatic void run_host(logic ack, logic [31:0] rdata);
     case (host_state)
       HOST_IDLE: begin
         if (ack && !ack_before && port_low_run == 0 && rdata_known)
           report($sformatf("cycle %0d: reg_ack rose with no request%s", cycle,
                            core_reset_recent() ? " (after a core reset)" : ""));
-        if (reg_queue.size() > 0 && reg_cycle >= host_ready_from && reg_cycle >= reg_queue[0].raise_at && !ack) begin
-          reg_current = reg_queue.pop_front();
-          reg_addr = reg_current.addr;
-          reg_we = reg_current.we;
-          reg_wdata = reg_current.we ? reg_current.data : 32'($urandom);
-          reg_req = 1'b1;
-          raised_reg_cycle = reg_cycle;
-          if (reg_current.take >= 0) begin
-            placed_raise = reg_cycle;
-            placed_seen = -1;
-          end
-          model.reg_begin(reg_current.we, reg_current.addr, reg_current.data, reg_current.take);
-          host_wait = 0;
-          host_state = HOST_WAIT_HIGH;
-          ->reg_raised;
-        end
+        raise_next(ack);
       end
 
+      // An acknowledge seen while reg_rst_n is already low, but before the
+      // port has entered reset, is a real one. The port will not repeat it.
       HOST_WAIT_HIGH: begin
-        if (ack && port_low_run == 0) begin
+        if (ack && port_low_run < 4) begin
           string expected;
           bit ok;
           ack_reg_cycle = reg_cycle;
@@ -338,6 +347,7 @@
             last_read = rdata;
             rdata_expect = rdata;
           end
+          keep_left = reg_current.keep;
           host_state = HOST_DROP;
         end else if (++host_wait > 300) begin
           report($sformatf("cycle %0d: no acknowledge for the access to 0x%02h", cycle, reg_current.addr));
@@ -348,20 +358,32 @@
         end
       end
 
+      // Only a reset can take reg_ack down while reg_req is still high, and
+      // once it has fallen for an acknowledged request it must stay low.
       HOST_DROP: begin
-        if (!ack && !core_reset_recent())
+        if (ack_before && !ack && port_low_run == 0 && !core_reset_recent())
           report($sformatf("cycle %0d: reg_ack fell while reg_req was high", cycle));
-        reg_req = 1'b0;
-        host_state = HOST_WAIT_LOW;
-        host_wait = 0;
+        if (!ack_before && ack)
+          report($sformatf("cycle %0d: reg_ack rose again for the held %s of 0x%02h, acknowledged at reg_clk edge %0d",
+                           cycle, reg_current.we ? "write" : "read", reg_current.addr, ack_reg_cycle));
+        if (keep_left > 0) begin
+          keep_left--;
+        end else begin
+          reg_req = 1'b0;
+          host_state = HOST_WAIT_LOW;
+          host_wait = 0;
+        end
       end
 
+      // A host that kept its request raises the next one in the cycle in
+      // which it sees reg_ack low, the earliest that the handshake allows.
       HOST_WAIT_LOW: begin
         if (!ack) begin
           host_state = HOST_IDLE;
-          host_ready_from = reg_cycle + 1;
+          host_ready_from = reg_current.keep > 0 ? reg_cycle : reg_cycle + 1;
           reg_finished++;
           ->reg_done;
+          raise_next(ack);
         end else if (++host_wait > 300) begin
           report($sformatf("cycle %0d: reg_ack stays high after the request fell", cycle));
           host_state = HOST_IDLE;
@@ -441,6 +463,7 @@
       op.addr = addr;
       op.data = data;
       op.hold = hold;
+      op.keep = 0;
       op.raise_at = 0;
       op.take = -1;
       reg_queue.push_back(op);
@@ -486,6 +509,7 @@
       op.addr = addr;
       op.data = data;
       op.hold = 1'b0;
+      op.keep = 0;
       op.raise_at = raise_at;
       op.take = take;
       reg_queue.push_back(op);
@@ -2058,6 +2082,156 @@
       reg_check(ADDR_EVENT_COUNT, 1);
     endtask
 
+    // Requests kept high across a register-port reset
+
+    // A request raised at a planned falling reg_clk edge, which the host
+    // keeps high for the given cycles after it has seen reg_ack
+    function int timed_post(bit we, logic [7:0] addr, logic [31:0] data, longint raise_at, int keep = 0);
+      reg_op_t op;
+      op.we = we;
+      op.addr = addr;
+      op.data = data;
+      op.hold = 1'b1;
+      op.keep = keep;
+      op.raise_at = raise_at;
+      op.take = -1;
+      reg_queue.push_back(op);
+      return reg_issued++;
+    endfunction
+
+    function void port_reset_at(longint fall, int length);
+      reg_rst_plan[fall] = 1'b0;
+      reg_rst_plan[fall + length] = 1'b1;
+    endfunction
+
+    task test_port_held();
+      longint raise_at;
+      longint take;
+      longint seen_at;
+      int first;
+      int second;
+
+      reg_write(ADDR_PHI_OFFSET + 5, 32'h5555);
+      reg_write(ADDR_PHI_OFFSET + 6, 32'h6666);
+
+      // Stale acknowledge and lost write
+      // Edges are counted as reg_cycle from the raise at R. The read of 0x05
+      // is acknowledged at R+5 while reg_rst_n is low from R+3 to R+7. The
+      // host drops it at R+10, sees reg_ack low at R+11 and raises the next
+      // request there, which must be passed to the core at R+13 and
+      // acknowledged at R+16.
+      for (int writing = 0; writing < 2; writing++) begin
+        string what = writing ? "write of 0x06" : "read of 0x06";
+        reg_flush();
+        raise_at = reg_cycle + 3;
+        first = timed_post(1'b0, ADDR_PHI_OFFSET + 5, '0, raise_at, 4);
+        second = timed_post(1'(writing), ADDR_PHI_OFFSET + 6, 32'h7004, raise_at + 11);
+        port_reset_at(raise_at + 3, 4);
+        reg_wait(first);
+        if (ack_reg_cycle != raise_at + 5)
+          report($sformatf("stimulus: read of 0x05 raised at reg_clk edge %0d acknowledged at %0d, planned %0d",
+                           raise_at, ack_reg_cycle, raise_at + 5));
+        reg_wait(second);
+        if (raised_reg_cycle != raise_at + 11)
+          report($sformatf("stimulus: %s raised at reg_clk edge %0d, planned %0d",
+                           what, raised_reg_cycle, raise_at + 11));
+        if (ack_reg_cycle != raise_at + 16)
+          report($sformatf("cycle %0d: %s after a kept read acknowledged at reg_clk edge %0d, expected %0d",
+                           cycle, what, ack_reg_cycle, raise_at + 16));
+        if (writing) begin
+          reg_check(ADDR_PHI_OFFSET + 6, 32'h7004);
+          reg_write(ADDR_PHI_OFFSET + 6, 32'h6666);
+        end else if (last_read !== 32'h6666) begin
+          report($sformatf("cycle %0d: %s after a kept read returned %08h, expected 00006666", cycle, what, last_read));
+        end
+      end
+
+      // Repeated W1C clear
+      // The clear of OUTSIDE_WINDOW bit 2 is kept for 20 cycles after its
+      // acknowledge, and the port is reset from every edge between R+3 (the
+      // earliest that lets the port show the acknowledge) and R+20 (the
+      // latest from which the reset ends while the request is still high).
+      // Link 2's word 40 core cycles after the core took the clear must stay
+      // flagged.
+      for (int fall = 3; fall <= 20; fall++) begin
+        put_word(2, cycle + 8, 1'b1, 8'h00, {$urandom, $urandom});
+        wait_cycles(20);
+        reg_check(ADDR_OUTSIDE_WINDOW, 32'h04);
+        reg_flush();
+        raise_at = reg_cycle + 3;
+        take = take_cycle_of(raise_at);
+        first = timed_post(1'b1, ADDR_OUTSIDE_WINDOW, 32'h04, raise_at, 20);
+        port_reset_at(raise_at + fall, 4);
+        put_word(2, take + 40, 1'b0, 8'h00, {$urandom, $urandom});
+        reg_wait(first);
+        if (ack_reg_cycle != raise_at + 5)
+          report($sformatf("stimulus: clear raised at reg_clk edge %0d acknowledged at %0d, planned %0d",
+                           raise_at, ack_reg_cycle, raise_at + 5));
+        reg_read(ADDR_OUTSIDE_WINDOW);
+        if (last_read !== 32'h04)
+          report($sformatf("cycle %0d: OUTSIDE_WINDOW reads %08h after a kept clear and a port reset from R+%0d",
+                           cycle, last_read, fall));
+        reg_write(ADDR_OUTSIDE_WINDOW, 32'hff);
+      end
+
+      // Request cut off before its acknowledge
+      // With reg_rst_n low from R+1 or R+2 the port enters reset before it
+      // can show the acknowledge. The kept read is passed to the core again
+      // on the third edge after the reset input rises, and acknowledged three
+      // edges after that.
+      for (int fall = 1; fall <= 2; fall++) begin
+        reg_flush();
+        raise_at = reg_cycle + 3;
+        first = timed_post(1'b0, ADDR_PHI_OFFSET + 5, '0, raise_at);
+        port_reset_at(raise_at + fall, 4);
+        reg_wait(first);
+        seen_at = raise_at + fall + 10;
+        if (ack_reg_cycle != seen_at)
+          report($sformatf("cycle %0d: read of 0x05 cut off by a port reset from R+%0d acknowledged at edge %0d, not %0d",
+                           cycle, fall, ack_reg_cycle, seen_at));
+        if (last_read !== 32'h5555)
+          report($sformatf("cycle %0d: read of 0x05 cut off by a port reset returned %08h, expected 00005555",
+                           cycle, last_read));
+      end
+
+      // One reset of each domain, in either order, while the host keeps its request
+      // The read of 0x05 is acknowledged at R+5 and kept for 30 cycles. With the
+      // core reset first, a core reset of the minimum length starts at R+6, so
+      // the core performs the read again after it without a second
+      // acknowledge, and the port is reset from R+14 to R+18. With the port
+      // reset first, the port is reset from R+7 to R+11 and the core from R+15.
+      // The port must not take the kept read again, and the write raised after
+      // the host has seen reg_ack low must land.
+      for (int port_first = 0; port_first < 2; port_first++) begin
+        string order = port_first ? "a port reset and a core reset" : "a core reset and a port reset";
+        reg_flush();
+        raise_at = reg_cycle + 3;
+        first = timed_post(1'b0, ADDR_PHI_OFFSET + 5, '0, raise_at, 30);
+        port_reset_at(raise_at + (port_first ? 7 : 14), 4);
+        while (reg_cycle < raise_at + (port_first ? 15 : 6))
+          @(cycle_done);
+        core_reset_at(cycle + 1, 40);
+        reg_wait(first);
+        if (ack_reg_cycle != raise_at + 5)
+          report($sformatf("stimulus: read of 0x05 raised at reg_clk edge %0d acknowledged at %0d, planned %0d",
+                           raise_at, ack_reg_cycle, raise_at + 5));
+        second = reg_post(1'b1, ADDR_PHI_OFFSET + 6, 32'h7004);
+        reg_wait(second);
+        if (ack_reg_cycle - raised_reg_cycle != 5)
+          report($sformatf("cycle %0d: write of 0x06 after %s acknowledged %0d edges after its raise, expected 5",
+                           cycle, order, ack_reg_cycle - raised_reg_cycle));
+        reg_check(ADDR_PHI_OFFSET + 6, 32'h7004);
+      end
+
+      // Traffic after all that
+      reg_write(ADDR_PHI_OFFSET + 5, '0);
+      reg_write(ADDR_PHI_OFFSET + 6, '0);
+      random_event(cycle + 8, 8'h70, 16, 1'b0);
+      wait_idle();
+      reg_check(ADDR_EVENT_COUNT, 1);
+      expect_events = 1;
+    endtask
+
     // End of a test
     task finish_run();
       wait_idle();
@@ -2165,6 +2339,7 @@
         "enable_traffic": test_enable_traffic();
         "enable_timing": test_enable_timing();
         "enable_reset": test_enable_reset();
+        "port_held": test_port_held();
         default: report($sformatf("unknown test %s", test_name));
       endcase
     endtask
