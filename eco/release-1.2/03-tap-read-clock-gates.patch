Release 1.2: clock gates on the tap read registers.

Each tile's read registers of its two tap memories (lane_tap_even and lane_tap_odd) took the SRAM
output in every cycle, but a lane uses one only in the cycle after a read of its bank. Each is now
clocked through its own gate, opened by that bank's read enable delayed one cycle, which is half of
the cycles on the workload. An assertion in dseq_tile checks each enable against the read flag and the
parity, each delayed through other registers.

Applied by make to the copy of the sources in release 1.2's build folder (make sources-1.2).

--- a/rtl/dseq_tile.v
+++ b/rtl/dseq_tile.v
@@ -142,9 +142,41 @@
         odd_address <= write_odd ? write_address : address_q;
     end
 
-    // read data goes straight into flops
-    always @(posedge clk) begin
+    // read data goes straight into flops, clocked in the cycle after a read of their bank
+    reg  even_read_done;
+    reg  odd_read_done;
+    wire even_tap_clock;
+    wire odd_tap_clock;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            even_read_done <= 1'b0;
+            odd_read_done <= 1'b0;
+        end else begin
+            even_read_done <= even_read_enable;
+            odd_read_done <= odd_read_enable;
+        end
+    end
+
+    dseq_clock_gate u_even_tap_gate (
+        .clk         (clk),
+        .enable      (even_read_done),
+        .test_enable (scan_en),
+        .gclk        (even_tap_clock)
+    );
+
+    dseq_clock_gate u_odd_tap_gate (
+        .clk         (clk),
+        .enable      (odd_read_done),
+        .test_enable (scan_en),
+        .gclk        (odd_tap_clock)
+    );
+
+    always @(posedge even_tap_clock) begin
         lane_tap_even <= even_read_data;
+    end
+
+    always @(posedge odd_tap_clock) begin
         lane_tap_odd <= odd_read_data;
     end
 
@@ -179,4 +211,25 @@
         tile_sum <= {lane_accumulator_0[63:32] + lane_accumulator_1[63:32], lane_accumulator_0[31:0] + lane_accumulator_1[31:0]};
     end
 
+    // tap gate checks against the read flag and parity, delayed apart
+    reg read_valid_1;
+    reg read_valid_2;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            read_valid_1 <= 1'b0;
+            read_valid_2 <= 1'b0;
+        end else begin
+            read_valid_1 <= read_valid_q;
+            read_valid_2 <= read_valid_1;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst_n) begin
+            assert (even_read_done == (read_valid_2 && !parity_delay[1]));
+            assert (odd_read_done == (read_valid_2 && parity_delay[1]));
+        end
+    end
+
 endmodule
