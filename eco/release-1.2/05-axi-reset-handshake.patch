Release 1.2: the AXI slave takes only what its port accepts as axi_rst_n falls, and launches its
requests to the clk side only from settled state.

When axi_rst_n is asserted, the port's awready, wready and arready fall at once, through the output of
the asynchronously asserted reset synchronizer. Releases 1.0 and 1.1 formed the terms that take an
address, data or a read address from the readies before that gate, so at the axi_clk edge after a fall
that came in the second half of a cycle the slave took what its port had refused, issued it, and the
register side, whose own clocked copy of the reset had not yet closed, applied a write so taken.

The take terms now carry the port's reset gate, so the slave and the port see one handshake. That gate is
asynchronous, so the take terms may drive only flops that stay in axi_clk: the held address and data, the
read grant, the busy flag, the write response, and a new launch flag. The request for the clk side is
launched from the launch flag one axi_clk cycle after the take, so that no asynchronous reset edge
reaches the logic of request_toggle, request_write, request_address, request_data or request_strobe
(dseq specification, section Clocks and resets). The payload registers load on the ready alone, as
before; a part refused by a falling reset leaves its payload behind, which no request carries. Every
response comes one axi_clk cycle later than in releases 1.0 and 1.1.

Applied by make to the copy of the sources in release 1.2's build folder (make sources-1.2).

--- a/rtl/dseq_axi_slave.v
+++ b/rtl/dseq_axi_slave.v
@@ -45,6 +45,8 @@
     reg caught;
     reg bvalid;
     reg rvalid;
+    reg launch;
+    reg launch_write;
 
     // live trails the clocked reset by one cycle, so the output gate below is
     // always open by the time the handshake logic starts to accept
@@ -63,14 +65,21 @@
     wire wready = idle & ~data_held & ~read_granted;
     wire arready = idle & read_granted;
 
-    wire take_address = s_axi_awvalid & awready;
-    wire take_data = s_axi_wvalid & wready;
-    wire take_read = s_axi_arvalid & arready;
+    // a part is taken only where the port shows its ready high, and the port's readies fall as soon as
+    // axi_rst_n is asserted. rst_n therefore reaches the take terms asynchronously, so they drive only the
+    // state below, and the request for the clk side is launched from that state a cycle later, once a
+    // take at a falling reset has settled. the payload loads on the ready alone, before the reset gate.
+    wire load_address = s_axi_awvalid & awready;
+    wire load_data = s_axi_wvalid & wready;
+    wire load_read = s_axi_arvalid & arready;
+    wire take_address = load_address & rst_n;
+    wire take_data = load_data & rst_n;
+    wire take_read = load_read & rst_n;
     wire write_complete = (address_held | take_address) & (data_held | take_data);
     wire grant_read = free & ~address_held & ~data_held & ~read_granted & s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;
     wire issue_write = write_complete & ~caught;
     wire issue = issue_write | take_read;
-    wire answered = busy & (acknowledge_toggle == request_toggle);
+    wire answered = busy & ~launch & (acknowledge_toggle == request_toggle);
     wire answer_error = response_error | ~open;
 
     // state
@@ -81,6 +90,8 @@
             read_granted <= 1'b0;
             busy <= 1'b0;
             caught <= 1'b0;
+            launch <= 1'b0;
+            launch_write <= 1'b0;
             request_toggle <= 1'b0;
         end else begin
             if (write_complete) begin
@@ -97,28 +108,32 @@
             end else if (take_read) begin
                 read_granted <= 1'b0;
             end
+            launch <= issue;
             if (issue) begin
-                request_toggle <= ~request_toggle;
+                launch_write <= issue_write;
                 busy <= 1'b1;
             end else if (answered) begin
                 busy <= 1'b0;
             end
+            if (launch) begin
+                request_toggle <= ~request_toggle;
+            end
         end
     end
 
     // payload for the clk side
     always @(posedge axi_clk) begin
-        if (take_address) begin
+        if (load_address) begin
             request_address <= s_axi_awaddr[11:2];
-        end else if (take_read) begin
+        end else if (load_read) begin
             request_address <= s_axi_araddr[11:2];
         end
-        if (take_data) begin
+        if (load_data) begin
             request_data <= s_axi_wdata;
             request_strobe <= s_axi_wstrb;
         end
-        if (issue) begin
-            request_write <= issue_write;
+        if (launch) begin
+            request_write <= launch_write;
         end
     end
 
