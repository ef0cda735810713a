Release 1.2: the AXI reset test with a write still offered when axi_rst_n falls.

The phases of test=axi_reset lowered the master's valids together with axi_rst_n, so the slave never
saw a valid at an axi_clk edge at which its readies were low because of the reset. Two phases are added
after the existing ones. Each offers a write, with address and data together and every strobe set, just
after an axi_clk edge while awready and wready are high, and drops axi_rst_n after the middle clk edge
of that axi_clk cycle. The write engine finds the reset at its sample point and keeps its valids up to
the next axi_clk edge, where the readies are low, so no transfer takes place. axi_rst_n stays low for
five more axi_clk cycles, and the register is read from the first cycle after release. It must hold its
old value, because the AXI reset alone changes no register.

Phase 9 writes ENABLE with the bit of channel LANES - 1 inverted, and phase 10 writes that channel's
CHAN_CFG. The channel carries no traffic in this test. The existing phases write CFG_HIGH there, whose
writable bits equal the case's setting of the channel, so phase 10 writes CFG_LOW, which differs from
it in every field.

Each new phase stops the run unless the write is offered to a ready slave in the first half of the cycle,
axi_rst_n is still high after the middle clk edge, and the valids are high and both readies low at the
following axi_clk edge. It prints where the reset fell between the two edges. The earlier phases and
their random draws are unchanged, and the case's traffic outlasts the new phases, so the generated
cases do not change.

Applied by make to the copy of the sources in release 1.2's build folder (make sources-1.2), after the
RTL patches.

--- a/tb/dseq_bench_tests.svh
+++ b/tb/dseq_bench_tests.svh
@@ -160,6 +160,45 @@
 localparam logic [31:0] CFG_HIGH = 32'h1F1F_FFF3;
 localparam logic [31:0] CFG_LOW = 32'h0000_0660;
 
+// the engine keeps its valids up to the next axi_clk edge when it finds the reset at its sample point, so
+// a reset that falls after the middle clk edge leaves that edge with the write offered and both readies low.
+task automatic reset_under_offered_write(input int phase);
+  realtime offered;
+  realtime middle;
+  realtime fall;
+  realtime refused;
+  offered = $realtime;
+  if (s_axi_awvalid || s_axi_wvalid) fail($sformatf("phase %0d: the write was offered before its axi_clk cycle", phase));
+
+  // first half, write offered to a ready slave
+  wait_falling();
+  if (axi_clk !== 1'b1 || !(s_axi_awvalid && s_axi_wvalid) || s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
+    fail($sformatf("phase %0d: no write offered to a ready slave in the first half (awvalid %b wvalid %b awready %b wready %b)",
+                   phase, s_axi_awvalid, s_axi_wvalid, s_axi_awready, s_axi_wready));
+
+  // fall after the middle edge
+  @(posedge clk);
+  middle = $realtime;
+  #(drive_delay);
+  if (axi_clk !== 1'b0 || axi_rst_n !== 1'b1 || middle - offered >= period_ns)
+    fail($sformatf("phase %0d: the reset does not fall in the second half of the write's axi_clk cycle", phase));
+  axi_rst_n = 1'b0;
+  fall = $realtime;
+
+  // next axi_clk edge
+  axi_sample();
+  if (!(s_axi_awvalid && s_axi_wvalid) || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
+    fail($sformatf("phase %0d: before the axi_clk edge awvalid %b wvalid %b awready %b wready %b, expected 1 1 0 0",
+                   phase, s_axi_awvalid, s_axi_wvalid, s_axi_awready, s_axi_wready));
+  @(posedge axi_clk);
+  refused = $realtime;
+  if (!(s_axi_awvalid && s_axi_wvalid) || axi_rst_n !== 1'b0 || refused - middle > 1.5 * period_ns)
+    fail($sformatf("phase %0d: the write was not held to the axi_clk edge after the reset", phase));
+  $display("axi_reset phase %0d: axi_rst_n fell %0.3f ns after the middle clk edge and %0.3f ns before the axi_clk edge",
+           phase, fall - middle, refused - fall);
+  $display("axi_reset phase %0d: at that edge awvalid and wvalid were high and awready and wready low", phase);
+endtask
+
 task automatic axi_reset_phase(input int phase);
   logic [11:0] target;
   logic [31:0] old_value;
@@ -169,6 +208,11 @@
   void'(shadow_value(target, old_value));
   if (target == ADDR_ENABLE) new_value = old_value ^ (32'd1 << (LANES - 1));
   else new_value = (old_value == CFG_HIGH) ? CFG_LOW : CFG_HIGH;
+
+  // CFG_HIGH reads back as the case's setting of this channel, and a taken write of it could not be
+  // seen, so the refused writes use CFG_LOW
+  if (phase >= 9 && target != ADDR_ENABLE && clamp_steps(new_value) == old_value) new_value = CFG_LOW;
+
   axi_acquire(MAIN);
   axi_progress = 0;
   case (phase)
@@ -197,12 +241,18 @@
       start_read(target, 0, 30);
       wait_progress(SEEN_R);
     end
+    9, 10: begin
+      start_write(target, new_value, 4'hF, 0, 0, -1);
+      reset_under_offered_write(phase);
+    end
     default: axi_step();
   endcase
 
   // reset
-  axi_rst_n = 1'b0;
-  axi_idle();
+  if (phase < 9) begin
+    axi_rst_n = 1'b0;
+    axi_idle();
+  end
   repeat (5) axi_step();
   end_transfers();
 
@@ -218,6 +268,10 @@
       fail($sformatf("a write caught by the AXI reset left 0x%08h (old 0x%08h, new 0x%08h)", data, old_value, new_value));
   end else if (phase == 5) begin
     if (data !== new_value) fail($sformatf("a write answered before the AXI reset left 0x%08h, not 0x%08h", data, new_value));
+  end else if (phase >= 9) begin
+    if (data !== old_value)
+      fail($sformatf("a write refused at the axi_clk edge after the AXI reset (phase %0d) changed 0x%03h from 0x%08h to 0x%08h",
+                     phase, target, old_value, data));
   end else if (data !== old_value) begin
     fail($sformatf("a transfer cut by the AXI reset changed 0x%03h to 0x%08h", target, data));
   end
@@ -392,7 +446,7 @@
 task automatic axi_reset_sequence();
   clk_steps(10 * ROUND);
   watch_rate(LANE_MASK & 8'h7F);
-  for (int phase = 0; phase < 9; phase++) begin
+  for (int phase = 0; phase < 11; phase++) begin
     axi_reset_phase(phase);
     clk_steps(random_below(FOR_TEST, 2 * ROUND));
   end
