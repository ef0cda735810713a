Release 1.1: the test that a channel acquires from CHAN_CFG's reset value.

A new bench run, test=acquire_from_reset, leaves every channel's CHAN_CFG at its reset value, switches
each channel to DD mode as software does (it reads CHAN_CFG and writes it back with the mode bit set)
and scores acquisition on the block's own output: over the last 500 symbols the slicer error power
stays under the model's limit and the decisions match the sent symbols in one quarter turn. A
difference from the model in that run is counted and fails the run at its end, after the acquisition
verdict. The case generator writes the new case from the reference model, whose acquisition schedule
now starts from the register's reset value and whose criterion the bench applies. That schedule's
switch to DD mode sets the mode bit alone, so test=acquire's case changes with it (mu_ff stays 6,
32'h0C03_0761 in place of 32'h0C03_0771). The bench's reset value of CHAN_CFG is release 1.1's.

make eco-1.1 applies this after the reset value's patch and then writes every case again with the
copy's generator, so the generated cases (acquire and acquire_from_reset change) are not part of the
patch.

--- a/model/channel.py
+++ b/model/channel.py
@@ -1,8 +1,9 @@
 import cmath
+import dataclasses
 import math
 import random
 
-from dseq_model import CM, DD, Config, pack_pair, unpack_pair
+from dseq_model import CHAN_CFG_RESET, DD, cfg_from_word, pack_pair, unpack_pair
 
 ECHOES = ((-1, 0.06 - 0.04j), (1, 0.20 + 0.10j), (2, -0.10 + 0.06j), (4, 0.05 - 0.03j))
 PULSE_SPAN = 8
@@ -91,9 +92,33 @@
     return sum(1 for word in words for value in unpack_pair(word) if value in (-FULL_SCALE, FULL_SCALE - 1))
 
 
+# acquisition
+# The error power limits are in units of 2^-24. They put half the decision distance (256 and 128) at 4.5
+# standard deviations per axis, where the symbol error rate is about 1e-5.
+ERROR_POWER_LIMIT = {0: 6400, 1: 1600}
+MEASURED_SYMBOLS = 500
+ACQUIRED_DELAY = 3
+
+
 def acquisition(qam):
+    # the register's reset value, with qam set for 256-QAM, and then the same word with the mode bit set
     cm_symbols, dd_symbols = (1000, 1500) if qam == 0 else (2000, 2000)
+    cm_config = dataclasses.replace(cfg_from_word(CHAN_CFG_RESET), qam=qam)
     return [
-        (cm_symbols, Config(mode=CM, qam=qam, mu_ff=6, mu_fb=7, kp=3, ki=12)),
-        (dd_symbols, Config(mode=DD, qam=qam, mu_ff=7, mu_fb=7, kp=3, ki=12)),
+        (cm_symbols, cm_config),
+        (dd_symbols, dataclasses.replace(cm_config, mode=DD)),
     ]
+
+
+def alignment(decisions, symbols, qam, start, end):
+    # fewest decision errors over delays and quarter turns, as (errors, delay, quarter turns)
+    best = None
+    for delay in range(2, 5):
+        for quarter_turns in range(4):
+            errors = sum(
+                1 for n in range(start, end)
+                if decisions[n] != decision_byte(rotate(symbols[n - delay], quarter_turns), qam)
+            )
+            if best is None or errors < best[0]:
+                best = (errors, delay, quarter_turns)
+    return best
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,16 +2,12 @@
 import time
 
 import channel
+from channel import ACQUIRED_DELAY, ERROR_POWER_LIMIT, MEASURED_SYMBOLS
 from dseq_model import (
-    CM, DD, CENTER_TAP, TAP_ONE, Channel, Config, cfg_from_word, cfg_word, pack_pair, rhaz, rhu, rtz,
-    sat12, sat16, sincos, slice_axis, tap_update, unpack_pair, wrap,
+    CHAN_CFG_RESET, CM, DD, CENTER_TAP, TAP_ONE, Channel, Config, cfg_from_word, cfg_word, pack_pair, rhaz, rhu,
+    rtz, sat12, sat16, sincos, slice_axis, tap_update, unpack_pair, wrap,
 )
 
-# Error power limits in units of 2^-24. They put half the decision distance (256 and 128) at 4.5
-# standard deviations per axis, where the symbol error rate is about 1e-5.
-ERROR_POWER_LIMIT = {0: 6400, 1: 1600}
-MEASURED_SYMBOLS = 500
-
 
 def test_rounding():
     assert rhaz(5, 1) == 3
@@ -81,8 +77,9 @@
 
 
 def test_configuration_word():
-    assert cfg_word(Config()) == 0x0C040CA0
-    assert cfg_from_word(0x0C040CA0) == Config()
+    assert CHAN_CFG_RESET == 0x0C030760
+    assert cfg_word(Config()) == 0x0C030760
+    assert cfg_from_word(0x0C030760) == Config(mode=CM, qam=0, mu_ff=6, mu_fb=7, kp=3, ki=12)
     assert cfg_from_word(0x1F1F0033) == Config(mode=DD, qam=1, mu_ff=6, mu_fb=6, kp=31, ki=31)
     assert Config(mu_ff=2, mu_fb=0) == Config(mu_ff=6, mu_fb=6)
     assert cfg_from_word(0xE0E0F0F0) == Config(mu_ff=15, mu_fb=6, kp=0, ki=0)
@@ -165,17 +162,8 @@
             error_power.append(u[0] ** 2 + u[1] ** 2)
             modes.append(cfg.mode)
 
-    # align the decisions with the symbols over delay and quarter turns
     start = count - MEASURED_SYMBOLS
-    best = None
-    for delay in range(2, 5):
-        for quarter_turns in range(4):
-            errors = sum(
-                1 for n in range(start, count)
-                if decisions[n] != channel.decision_byte(channel.rotate(symbols[n - delay], quarter_turns), qam)
-            )
-            if best is None or errors < best[0]:
-                best = (errors, delay, quarter_turns)
+    best = channel.alignment(decisions, symbols, qam, start, count)
 
     # first decision-directed symbol from which the running error power stays under the limit
     limit = ERROR_POWER_LIMIT[qam]
@@ -201,10 +189,17 @@
     result = run_acquisition(qam, seed)
     assert result["error_power"] < ERROR_POWER_LIMIT[qam], result
     assert result["symbol_errors"] == 0, result
-    assert result["delay"] == 3, result
+    assert result["delay"] == ACQUIRED_DELAY, result
     print(f"{('64', '256')[qam]}-QAM seed {seed}:", ", ".join(f"{key} {value}" for key, value in result.items()))
 
 
+def test_acquisition_starts_from_reset():
+    assert channel.acquisition(0)[0][1] == Config()
+    assert channel.acquisition(1)[0][1] == Config(qam=1)
+    assert cfg_word(channel.acquisition(1)[0][1]) == 0x0C030762
+    assert [cfg_word(schedule[1][1]) for schedule in map(channel.acquisition, (0, 1))] == [0x0C030761, 0x0C030763]
+
+
 def test_acquisition_64qam():
     check_acquisition(0, 1)
 
--- a/tb/dseq_bench.svh
+++ b/tb/dseq_bench.svh
@@ -11,7 +11,7 @@
 localparam logic [11:0] ADDR_STATUS = 12'h00C;
 localparam logic [31:0] ID_VALUE = 32'h4453_4551;
 localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(LANES), 8'd4, 8'(LANES)};
-localparam logic [31:0] CFG_RESET = 32'h0C04_0CA0;
+localparam logic [31:0] CFG_RESET = 32'h0C03_0760;
 localparam logic [31:0] CFG_FIELDS = 32'h1F1F_0FF3;
 localparam logic [1:0] OKAY = 2'b00;
 localparam logic [1:0] SLVERR = 2'b10;
@@ -26,6 +26,7 @@
 localparam logic [3:0] ITEM_DISABLE = 4'd6;
 localparam logic [3:0] ITEM_ENABLE = 4'd7;
 localparam logic [3:0] ITEM_BARRIER = 4'd8;
+localparam logic [3:0] ITEM_SET = 4'd9;
 
 // channel states
 localparam int RUN = 0;
@@ -172,20 +173,28 @@
   return value;
 endfunction
 
+// Some simulators end the run only at the end of the time step, so the caller is held here and cannot
+// print a verdict of its own after the failure.
 task automatic fail(input string message);
   $display("ERROR at cycle %0d: %s", cycle, message);
   $display("BENCH FAIL");
   $finish;
+  forever @(posedge clk);
 endtask
 
 // case file
-// Word 0 holds 'dseq' and LANES, word 1 the ENABLE value and words 2 to 9 the CHAN_CFG values. The items
-// of channel c start at HEADER + c * MAX_ITEMS, in the layout that tests/gen_cases.py gives.
+// Word 0 holds 'dseq' and LANES, word 1 the ENABLE value in bits 7:0 and the channels left at their CHAN_CFG
+// reset value in bits 15:8, words 2 to 9 the CHAN_CFG values, and word 10 the acquisition limits of error
+// power for 64-QAM in bits 15:0 and 256-QAM in bits 31:16. The items of channel c start at
+// HEADER + c * MAX_ITEMS, in the layout that tests/gen_cases.py gives.
 logic [127:0] case_memory [0:HEADER + 8 * MAX_ITEMS - 1];
 int pair_item [0:8 * MAX_ITEMS - 1];
 int longest_stream = 0;
 logic [7:0] case_enable = 8'd0;
+logic [7:0] case_at_reset = 8'd0;
 logic [31:0] case_config [8];
+int power_limit [2];
+bit scoring = 0;
 
 function automatic logic [127:0] case_item(input int channel, input int index);
   return case_memory[HEADER + channel * MAX_ITEMS + index];
@@ -199,6 +208,10 @@
   if (case_memory[0][127:96] !== 32'h6473_6571 || case_memory[0][95:88] !== 8'(LANES))
     fail($sformatf("%s is missing or was not generated for LANES = %0d", path, LANES));
   case_enable = case_memory[1][7:0];
+  case_at_reset = case_memory[1][15:8];
+  power_limit[0] = int'(case_memory[10][15:0]);
+  power_limit[1] = int'(case_memory[10][31:16]);
+  scoring = case_memory[10] != 128'd0;
   for (int c = 0; c < 8; c++) begin
     int pairs = 0;
     int index = 0;
@@ -214,6 +227,21 @@
   end
 endtask
 
+// differences from the model
+// A run that scores acquisition counts its differences and goes on, so that a block which differs from the
+// model still gets the acquisition verdict on its own output. The differences fail the run at its end.
+int differences = 0;
+string first_difference = "";
+
+task automatic difference(input string message);
+  if (!scoring) fail(message);
+  if (differences == 0) begin
+    first_difference = $sformatf("at cycle %0d: %s", cycle, message);
+    $display("difference %s", first_difference);
+  end
+  differences++;
+endtask
+
 // register shadow
 logic [7:0] shadow_enable = 8'd0;
 logic [31:0] shadow_config [8];
@@ -595,6 +623,10 @@
 logic [127:0] command_queue [0:31];
 int command_head [8];
 int command_tail [8];
+longint power_total [8];
+int scored [8];
+bit scored_qam [8];
+int turn_errors [8][4];
 
 bit checking = 0;
 longint rate_start = 0;
@@ -625,6 +657,10 @@
     last_symbol_cycle[c] = 0;
     command_head[c] = 0;
     command_tail[c] = 0;
+    power_total[c] = 0;
+    scored[c] = 0;
+    scored_qam[c] = 0;
+    for (int turn = 0; turn < 4; turn++) turn_errors[c][turn] = 0;
   end
 endtask
 
@@ -659,6 +695,62 @@
     if (!tolerant[c]) drain(c);
 endtask
 
+// acquisition
+// A scored pair carries the constellation in bit 56 and, in 55:48, the decision byte of the symbol sent
+// three symbols before it. The block's decisions must match it in one of the four quarter turns.
+function automatic longint axis_power(input logic [15:0] value, input logic [3:0] index, input bit qam);
+  int level;
+  int error;
+  level = qam ? 256 * (int'(index) - 8) + 128 : 512 * (int'(index) - 4) + 256;
+  error = level - int'($signed(value));
+  if (error > 32767) error = 32767;
+  if (error < -32768) error = -32768;
+  return longint'(error) * longint'(error);
+endfunction
+
+function automatic logic [7:0] quarter_turn(input logic [7:0] decision, input bit qam);
+  logic [3:0] top;
+  top = qam ? 4'd15 : 4'd7;
+  return {top - decision[3:0], decision[7:4]};
+endfunction
+
+task automatic score_symbol(input int channel, input logic [127:0] entry);
+  logic [7:0] sent;
+  bit qam;
+  qam = entry[56];
+  sent = entry[55:48];
+  power_total[channel] += axis_power(fec_soft_i, fec_decision[7:4], qam) + axis_power(fec_soft_q, fec_decision[3:0], qam);
+  for (int turn = 0; turn < 4; turn++) begin
+    if (fec_decision !== sent) turn_errors[channel][turn]++;
+    sent = quarter_turn(sent, qam);
+  end
+  scored_qam[channel] = qam;
+  scored[channel]++;
+endtask
+
+task automatic check_acquisition();
+  int fewest;
+  int turns;
+  string miss;
+  miss = "";
+  for (int c = 0; c < LANES; c++) begin
+    if (scored[c] > 0) begin
+      fewest = turn_errors[c][0];
+      turns = 0;
+      for (int turn = 1; turn < 4; turn++)
+        if (turn_errors[c][turn] < fewest) begin
+          fewest = turn_errors[c][turn];
+          turns = turn;
+        end
+      $display("channel %0d: error power %0.1f over %0d symbols (limit %0d), %0d decision errors at %0d quarter turns",
+               c, real'(power_total[c]) / real'(scored[c]), scored[c], power_limit[scored_qam[c]], fewest, turns);
+      if (miss == "" && (fewest != 0 || power_total[c] >= longint'(power_limit[scored_qam[c]]) * longint'(scored[c])))
+        miss = $sformatf("channel %0d did not acquire", c);
+    end
+  end
+  if (miss != "") fail(miss);
+endtask
+
 // symbol checker
 task automatic check_symbol();
   int channel;
@@ -675,10 +767,11 @@
     fail($sformatf("channel %0d: symbol %0d from a pair sent after the channel was disabled", channel, index));
   entry = case_item(channel, pair_item[channel * MAX_ITEMS + index]);
   if (seen !== entry[103:64])
-    fail($sformatf("channel %0d symbol %0d (item %0d): soft %0d %0d decision 0x%02h, expected %0d %0d 0x%02h",
-                   channel, index, pair_item[channel * MAX_ITEMS + index],
-                   $signed(fec_soft_i), $signed(fec_soft_q), fec_decision,
-                   $signed(entry[103:88]), $signed(entry[87:72]), entry[71:64]));
+    difference($sformatf("channel %0d symbol %0d (item %0d): soft %0d %0d decision 0x%02h, expected %0d %0d 0x%02h",
+                         channel, index, pair_item[channel * MAX_ITEMS + index],
+                         $signed(fec_soft_i), $signed(fec_soft_q), fec_decision,
+                         $signed(entry[103:88]), $signed(entry[87:72]), entry[71:64]));
+  if (entry[63]) score_symbol(channel, entry);
   if (cycle >= rate_start) last_symbol_cycle[channel] = cycle;
   got[channel] = index + 1;
   if (symbol_total < 8 * MAX_ITEMS) symbol_cycle[symbol_total] = cycle;
@@ -874,6 +967,7 @@
 
 task automatic run_command(input int channel, input logic [127:0] entry);
   int delay;
+  logic [31:0] value;
   delay = int'(entry[119:104]);
   case (entry[127:124])
     ITEM_CFG: begin
@@ -882,6 +976,18 @@
       reg_write(channel, config_address(channel), entry[31:0]);
       state[channel] = RUN;
     end
+    ITEM_SET: begin
+      drain(channel);
+      clk_steps(delay);
+      axi_acquire(channel);
+      random_read(config_address(channel), value);
+      if (value !== shadow_config[channel])
+        difference($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", config_address(channel), value,
+                             shadow_config[channel]));
+      random_write(config_address(channel), value | entry[31:0], 4'hF);
+      axi_release();
+      state[channel] = RUN;
+    end
     ITEM_RESTART: begin
       drain(channel);
       clk_steps(delay);
@@ -960,11 +1066,17 @@
   end
 endtask
 
+// A channel left at reset gets no CHAN_CFG access here, as from software that only enables it.
 task automatic configure();
   axi_acquire(MAIN);
-  for (int c = 0; c < 8; c++) random_write(config_address(c), case_config[c], 4'hF);
+  for (int c = 0; c < 8; c++)
+    if (!case_at_reset[c]) random_write(config_address(c), case_config[c], 4'hF);
   random_write(ADDR_ENABLE, {24'd0, case_enable}, 4'hF);
-  check_all_registers();
+  check_register(ADDR_ID);
+  check_register(ADDR_PARAMS);
+  check_register(ADDR_ENABLE);
+  for (int c = 0; c < 8; c++)
+    if (!case_at_reset[c]) check_register(config_address(c));
   axi_release();
 endtask
 
@@ -1002,6 +1114,9 @@
   axi_release();
   if (aw_count != b_count || w_count != b_count || ar_count != r_count) fail("an AXI request was left without a response");
   for (int c = 0; c < LANES; c++) $display("channel %0d: %0d symbols checked", c, got[c]);
+  if (differences > 0) $display("%0d differences from the model", differences);
+  check_acquisition();
+  if (differences > 0) fail($sformatf("%0d differences from the model, the first %s", differences, first_difference));
   $display("BENCH PASS");
   $finish;
 endtask
--- a/tb/dseq_bench_tests.svh
+++ b/tb/dseq_bench_tests.svh
@@ -410,8 +410,8 @@
 
 task automatic run_test();
   if (test_name != "workload" && test_name != "backpressure" && test_name != "mixed" && test_name != "switch"
-      && test_name != "acquire" && test_name != "restart" && test_name != "core_reset" && test_name != "axi_reset"
-      && test_name != "directed" && test_name != "enable_offsets")
+      && test_name != "acquire" && test_name != "acquire_from_reset" && test_name != "restart"
+      && test_name != "core_reset" && test_name != "axi_reset" && test_name != "directed" && test_name != "enable_offsets")
     fail({"unknown test ", test_name});
   expect_unblocked = test_name != "backpressure" && test_name != "core_reset" && test_name != "directed";
   if (test_name == "backpressure") gap_percent = 30;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -8,12 +8,12 @@
 sys.path.insert(0, str(ROOT / "model"))
 
 import channel as cable  # noqa: E402
-from dseq_model import Channel, cfg_from_word, cfg_word, pack_pair  # noqa: E402
+from dseq_model import CHAN_CFG_RESET, Channel, cfg_from_word, cfg_word, pack_pair  # noqa: E402
 
 MAX_ITEMS = 8192
 HEADER = 16
 MAGIC = 0x64736571
-END, PAIR, DROP, IDLE, CFG, RESTART, DISABLE, ENABLE, BARRIER = range(9)
+END, PAIR, DROP, IDLE, CFG, RESTART, DISABLE, ENABLE, BARRIER, SET = range(10)
 
 MILD_ECHOES = ((1, 0.08 + 0.05j), (2, -0.04 + 0.02j))
 
@@ -24,26 +24,40 @@
 
 
 class Stream:
-    def __init__(self, number, word):
+    # a stream at reset gets no CHAN_CFG write at setup and runs from the register's reset value
+    def __init__(self, number, word, at_reset=False):
+        if at_reset and word != CHAN_CFG_RESET:
+            raise ValueError(f"channel {number} is left at reset but starts from 0x{word:08x}")
         self.number = number
         self.initial = word
+        self.at_reset = at_reset
         self.config = cfg_from_word(word)
         self.model = Channel()
         self.items = []
         self.largest_sum = 0
         self.error_power = []
+        self.decisions = []
+        self.scored = 0
 
     # An item is 128 bits: kind in 127:124, tag in 123:120, a delay or count in 119:104, the expected
-    # soft I, soft Q and decision in 103:64, and the pair or register word in 47:0.
-    def add(self, kind, data=0, param=0, aux=0, expected=0):
-        self.items.append(kind << 124 | aux << 120 | param << 104 | expected << 64 | data)
+    # soft I, soft Q and decision in 103:64, and the pair or register word in 47:0. A pair whose symbol
+    # the bench scores for acquisition has bit 63 set, the constellation in bit 56, and in 55:48 the
+    # decision byte of the symbol sent ACQUIRED_DELAY symbols before it. A SET item makes the bench read CHAN_CFG
+    # and write it back with the bits of its word set.
+    def add(self, kind, data=0, param=0, aux=0, expected=0, scored=0):
+        self.items.append(kind << 124 | aux << 120 | param << 104 | expected << 64 | scored << 48 | data)
 
-    def pair(self, word):
+    def pair(self, word, sent=None):
         soft_i, soft_q, decision = self.model.symbol(word, self.config)
         self.largest_sum = max(self.largest_sum, *map(abs, unwrapped_sum(self.model)))
         error = self.model.state()["last"]["u"]
         self.error_power.append(error[0] ** 2 + error[1] ** 2)
-        self.add(PAIR, word, expected=(soft_i & 0xFFFF) << 24 | (soft_q & 0xFFFF) << 8 | decision)
+        self.decisions.append(decision)
+        scored = 0
+        if sent is not None:
+            scored = 1 << 15 | self.config.qam << 8 | cable.decision_byte(sent, self.config.qam)
+            self.scored += 1
+        self.add(PAIR, word, expected=(soft_i & 0xFFFF) << 24 | (soft_q & 0xFFFF) << 8 | decision, scored=scored)
 
     def pairs(self, words):
         for word in words:
@@ -59,6 +73,10 @@
         self.add(CFG, word, param=delay)
         self.config = cfg_from_word(word)
 
+    def set_bits(self, bits, delay=0):
+        self.add(SET, bits, param=delay)
+        self.config = cfg_from_word(cfg_word(self.config) | bits)
+
     def restart(self, delay=0):
         self.add(RESTART, param=delay)
         self.model = Channel()
@@ -113,7 +131,10 @@
         if len(stream.items) >= MAX_ITEMS:
             raise ValueError(f"{path.name}: channel {stream.number} has {len(stream.items)} items")
     lines = ["// generated by tests/gen_cases.py from the reference model; do not edit", "@0"]
-    header = [MAGIC << 96 | lanes << 88, enable] + [stream.initial for stream in streams]
+    at_reset = sum(1 << stream.number for stream in streams if stream.at_reset)
+    header = [MAGIC << 96 | lanes << 88, at_reset << 8 | enable] + [stream.initial for stream in streams]
+    if any(stream.scored for stream in streams):
+        header.append(cable.ERROR_POWER_LIMIT[0] | cable.ERROR_POWER_LIMIT[1] << 16)
     lines += [f"{word:032x}" for word in header]
     for stream in streams:
         lines.append(f"@{HEADER + stream.number * MAX_ITEMS:x}")
@@ -227,6 +248,36 @@
     return 0xFF, streams
 
 
+def acquire_from_reset(decision_directed=1000):
+    # Every channel starts from the CHAN_CFG reset value. The switch to decision-directed mode reads CHAN_CFG
+    # and writes it back with the mode bit set, so a block with another reset value keeps that value's steps.
+    (constant_modulus, cm_config), (_, dd_config) = cable.acquisition(0)
+    mode_bit = cfg_word(dd_config) ^ cfg_word(cm_config)
+    if mode_bit != 1:
+        raise ValueError("the model's acquisition changes more than the mode bit")
+    streams = [Stream(number, CHAN_CFG_RESET, at_reset=True) for number in range(8)]
+    count = constant_modulus + decision_directed
+    start = count - cable.MEASURED_SYMBOLS
+    for stream in streams:
+        if stream.config != cm_config:
+            raise ValueError("the model's acquisition does not start from the reset value")
+        offset = (1.5e-4, 2e-4, -1e-4, 0.5e-4, -2e-4, 1e-4, -1.5e-4, -0.5e-4)[stream.number]
+        words, symbols = cable.transmit(count, 0, 1100 + stream.number, cfo=offset)
+        stream.pairs(words[:constant_modulus])
+        stream.set_bits(mode_bit, delay=stream.number)
+        stream.pairs(words[constant_modulus:start])
+        for n in range(start, count):
+            stream.pair(words[n], sent=symbols[n - cable.ACQUIRED_DELAY])
+
+        # the model must meet the criterion that the bench applies to the block
+        power = sum(stream.error_power[start:]) / cable.MEASURED_SYMBOLS
+        errors, delay, turns = cable.alignment(stream.decisions, symbols, 0, start, count)
+        if power >= cable.ERROR_POWER_LIMIT[0] or errors or delay != cable.ACQUIRED_DELAY:
+            raise ValueError(f"channel {stream.number} does not acquire in the model: error power {power:.0f}, "
+                             f"{errors} decision errors, delay {delay}, {turns} quarter turns")
+    return 0xFF, streams
+
+
 def restart():
     words = [config(mode=number % 2, qam=number // 4, mu_ff=9, mu_fb=10, kp=5, ki=13) for number in range(8)]
     streams = streams_for(words)
@@ -369,6 +420,7 @@
         "mixed": mixed,
         "switch": switch,
         "acquire": acquire,
+        "acquire_from_reset": acquire_from_reset,
         "restart": restart,
         "core_reset": core_reset,
         "axi_reset": axi_reset,
@@ -388,6 +440,10 @@
             # slicer error power over the last 200 symbols, in units of 2^-24
             powers = [round(sum(stream.error_power[-200:]) / 200) for stream in streams]
             print(f"  final slicer error power per channel {powers}")
+        if name == "acquire_from_reset":
+            # slicer error power over the scored symbols, in units of 2^-24
+            powers = [round(sum(stream.error_power[-stream.scored:]) / stream.scored) for stream in streams]
+            print(f"  slicer error power of the scored symbols per channel {powers}")
 
 
 if __name__ == "__main__":
