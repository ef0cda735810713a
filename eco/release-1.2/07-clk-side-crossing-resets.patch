Release 1.2: no asynchronous reset reaches the registers that the clk side hands to the AXI side.

The dseq specification, section Clocks and resets, wants the flops that feed the other clock domain, and
the logic that feeds them, kept clear of the asynchronous assertion of a reset. Two registers of the clk
side broke that in releases 1.0 and 1.1. core_ready, which the slave samples on axi_clk, listened to
core_busy, which a core reset sets at once, and in the clk cycle after a restart ends, where core_ready
and core_busy are both low, a core reset in the setup window moved its D input. response_data took
STATUS and DROPS straight from the FIFO flags, restart flags and drop counters, which a core reset clears
at once.

core_ready now listens to a clocked copy of core_busy, so it rises one clk cycle later after a restart.
STATUS and DROPS are read from a 16-bit copy of the addressed value taken on every clk edge, so a read
returns their value one clk cycle before the request is served. The copy's address is the request's,
which the slave holds from the axi_clk cycle before it launches the request (patch 05).

Applied by make to the copy of the sources in release 1.2's build folder (make sources-1.2).

--- a/rtl/dseq_regs.v
+++ b/rtl/dseq_regs.v
@@ -54,12 +54,21 @@
         end
     end
 
-    // core_ready only listens to core_busy while it is low, so the asynchronous
-    // rise of core_busy at a core reset never reaches a flop read by axi_clk
+    // a core reset sets core_busy at once, so core_ready, which axi_clk reads, listens to a clocked copy
+    reg core_busy_seen;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            core_busy_seen <= 1'b1;
+        end else begin
+            core_busy_seen <= core_busy;
+        end
+    end
+
     always @(posedge clk) begin
         if (!rst_n) begin
             core_ready <= 1'b0;
-        end else if (!core_busy) begin
+        end else if (!core_busy_seen) begin
             core_ready <= 1'b1;
         end
     end
@@ -145,6 +154,16 @@
 
     assign cfg = cfg_all[29*LANES-1:0];
 
+    // STATUS and DROPS
+    // their flags and counts are cleared at once by a core reset, so they are read from a copy taken on
+    // every clk edge, which keeps that reset out of response_data. the request's address is held from the
+    // axi_clk cycle before the request is launched, so the copy is of the register that is read.
+    reg [15:0] status_copy;
+
+    always @(posedge clk) begin
+        status_copy <= hit_drops ? drop_count[16*channel +: 16] : {pending_all, nonempty_all};
+    end
+
     // read data
     reg [31:0] read_data;
 
@@ -153,13 +172,13 @@
         if (hit_cfg) begin
             read_data = {3'b000, cfg_all[29*channel +: 29]};
         end else if (hit_drops) begin
-            read_data = {16'd0, drop_count[16*channel +: 16]};
+            read_data = {16'd0, status_copy};
         end else begin
             case (request_address)
                 10'h000: read_data = ID;
                 10'h001: read_data = {8'd0, TAP_SRAMS, WINDOW_SRAMS, LANE_COUNT};
                 10'h002: read_data = {24'd0, enable_all};
-                10'h003: read_data = {16'd0, pending_all, nonempty_all};
+                10'h003: read_data = {16'd0, status_copy};
                 default: read_data = 32'd0;
             endcase
         end
