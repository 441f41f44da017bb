--- a/rtl/link_unit.sv
+++ b/rtl/link_unit.sv
@@ -1,8 +1,9 @@
 // One link's input register, word checks and link bus register. A word in the
-// input register is accepted when it is in an open window and the link had no
-// accepted word in the previous cycle. We subtract the phi offset latched at
-// the window's first cycle, pick the sub-sector from the local phi and number
-// the stub within its run, and the result is registered onto the link bus.
+// input register is accepted when it is in an open window, the link is enabled
+// for that window and the link had no accepted word in the previous cycle. We
+// subtract the phi offset latched at the window's first cycle, pick the
+// sub-sector from the local phi and number the stub within its run, and the
+// result is registered onto the link bus.
 
 module link_unit (
   input  logic        clk,
@@ -17,6 +18,7 @@
   input  logic        window_first,
   input  logic [1:0]  window_event,
   input  logic [15:0] phi_offset,
+  input  logic        link_enable,
 
   output logic        bus_valid,
   output logic [63:0] bus_data,
@@ -53,11 +55,25 @@
     end
   end
 
+  // Enable of the window
+  // The new value applies in the window's first cycle and the held one after,
+  // as for the phi offset.
+  logic window_enable;
+  logic enabled;
+
+  assign enabled = window_first ? link_enable : window_enable;
+
+  always_ff @(posedge clk) begin
+    if (window_first) begin
+      window_enable <= link_enable;
+    end
+  end
+
   // Acceptance
   logic accepted_last;
   logic accept;
 
-  assign accept = in_valid && window_open && !accepted_last && !rst;
+  assign accept = in_valid && window_open && !accepted_last && !rst && enabled;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -148,7 +164,7 @@
   // Check flags
   always_ff @(posedge clk) begin
     outside_window <= in_valid && !window_open && !rst;
-    rate_error     <= in_valid && window_open && accepted_last && !rst;
+    rate_error     <= in_valid && window_open && accepted_last && !rst && enabled;
     framing_error  <= accept && (first_word ? !in_sof : in_sof);
     order_error    <= accept && earlier_word && key < last_key;
   end
--- a/rtl/menkib_srt.sv
+++ b/rtl/menkib_srt.sv
@@ -141,6 +141,7 @@
 
   // Link units and link bus
   logic [7:0][15:0] phi_offset;
+  logic [7:0]       link_enable;
   logic [7:0]       bus_valid;
   logic [7:0][63:0] bus_data;
   logic [7:0][1:0]  bus_sub;
@@ -163,6 +164,7 @@
       .window_first   (window_first),
       .window_event   (window_event),
       .phi_offset     (phi_offset[i]),
+      .link_enable    (link_enable[i]),
       .bus_valid      (bus_valid[i]),
       .bus_data       (bus_data[i]),
       .bus_sub        (bus_sub[i]),
@@ -239,6 +241,7 @@
     .rdata_core     (rdata_core),
     .phi_offset     (phi_offset),
     .trunc_limit    (trunc_limit),
+    .link_enable    (link_enable),
     .stub_accepted  (bus_valid),
     .outside_window (outside_window),
     .rate_error     (rate_error),
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -17,6 +17,7 @@
 
   output logic [7:0][15:0] phi_offset,
   output logic [3:0][6:0]  trunc_limit,
+  output logic [7:0]       link_enable,
 
   input  logic [7:0]       stub_accepted,
   input  logic [7:0]       outside_window,
@@ -78,6 +79,7 @@
   // Write decode
   logic [7:0] phi_offset_write;
   logic [3:0] trunc_limit_write;
+  logic       link_enable_write;
   logic [3:0] drop_count_write;
   logic       event_count_write;
   logic       sync_error_count_write;
@@ -97,6 +99,7 @@
       trunc_limit_write[k] = write && addr_held == 8'h08 + 8'(k);
       drop_count_write[k] = write && addr_held == 8'h10 + 8'(k);
     end
+    link_enable_write = write && addr_held == 8'h0C;
     event_count_write = write && addr_held == 8'h14;
     sync_error_count_write = write && addr_held == 8'h15;
     rate_error_clear = (write && addr_held == 8'h18) ? wdata_held[7:0] : 8'd0;
@@ -127,6 +130,15 @@
     end
   end
 
+  // Link enables
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      link_enable <= 8'hFF;
+    end else if (link_enable_write) begin
+      link_enable <= wdata_held[7:0];
+    end
+  end
+
   // Counters
   // A write clears a counter whatever the data, and the increment of the same
   // cycle is kept. The clear selects after the adder to keep the address
@@ -216,6 +228,7 @@
     case (addr_held)
       8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07: read_value = 32'(phi_offset[addr_held[2:0]]);
       8'h08, 8'h09, 8'h0A, 8'h0B: read_value = 32'(trunc_limit[addr_held[1:0]]);
+      8'h0C: read_value = 32'(link_enable);
       8'h10, 8'h11, 8'h12, 8'h13: read_value = drop_count[addr_held[1:0]];
       8'h14: read_value = event_count;
       8'h15: read_value = sync_error_count;
