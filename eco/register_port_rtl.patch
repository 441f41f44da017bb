--- a/rtl/menkib_srt.sv
+++ b/rtl/menkib_srt.sv
@@ -84,6 +84,7 @@
   logic reg_rst;
   logic core_reset_n;
   logic reg_reset_n;
+  logic port_core_reset_n;
 
   synchronizer u_core_reset_sync (
     .clk (clk),
@@ -97,6 +98,13 @@
     .q   (reg_reset_n)
   );
 
+  // The core reset in the reg_clk domain, for the register port's record of an acknowledged request
+  synchronizer u_port_core_reset_sync (
+    .clk (reg_clk),
+    .d   (rst_n),
+    .q   (port_core_reset_n)
+  );
+
   assign core_rst = !core_reset_n;
   assign reg_rst = !reg_reset_n;
 
@@ -257,6 +265,7 @@
   register_port u_port (
     .reg_clk     (reg_clk),
     .rst         (reg_rst),
+    .core_rst    (!port_core_reset_n),
     .reg_req     (reg_req),
     .reg_we      (reg_we),
     .reg_addr    (reg_addr),
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -2,11 +2,14 @@
 // request into the held registers only when the previous transfer has fully
 // returned, pass it to the core as req_to_core, and answer the host once the
 // synchronized ack_core is high. reg_ack falls only after both req_to_core
-// and the synchronized acknowledge are low again.
+// and the synchronized acknowledge are low again. A request that the host has
+// seen acknowledged is not taken again while the host still holds it, even
+// after a register-port reset.
 
 module register_port (
   input  logic        reg_clk,
   input  logic        rst,
+  input  logic        core_rst,
 
   input  logic        reg_req,
   input  logic        reg_we,
@@ -52,9 +55,23 @@
   logic take;
   logic respond;
 
-  assign take = req_in && !req_to_core && !ack && !reg_ack && !rst;
+  logic answered;
+
+  assign take = req_in && !answered && !req_to_core && !ack && !reg_ack && !rst;
   assign respond = req_to_core && ack && !reg_ack;
 
+  // Acknowledged request still held
+  // The port reset clears reg_ack but not this flag, so a request the host
+  // has seen acknowledged and still holds is not taken a second time. Only
+  // both resets together clear it, which gives it a value after power-up.
+  always_ff @(posedge reg_clk) begin
+    if (!req_in || (rst && core_rst)) begin
+      answered <= 1'b0;
+    end else if (respond && !rst) begin
+      answered <= 1'b1;
+    end
+  end
+
   always_ff @(posedge reg_clk) begin
     if (rst) begin
       req_to_core <= 1'b0;
