Release 1.2: clock gates on registers that hold between their loads.

Several groups of registers in the window, issue control, the input buffer and the output stage load in
one or two cycles of a slot, or almost never, yet were clocked in every cycle. On the workload their data
barely toggles, so their power is clock power. Each group now has one clock gate, whose enable is the
condition under which the group already loaded:
- the older half of the window with the kept pair, and the newer half, in the cycle in which each loads
  for a slot that carries a symbol or a restart, taken from the flags of the slot that the window holds;
- the window read registers, in the cycle after a read of the window memories, which only a symbol slot
  makes;
- the write data of each window memory, together with that memory's write command;
- the issue chain and the stream fields, at every slot start, bubbles included;
- the sample port register, as it takes a pair, and the drop counters, while a pair is dropped or flushed;
- the skid entry of the output stage, when the stage is full and a symbol is loaded, which covers every
  cycle in which the entry fills. fec_ready is left out of this enable because it arrives late.

No port changes in any cycle. In a bubble slot the window now keeps the previous slot's pairs, but a
bubble writes no tap and loads no tile sum. A restart slot reads no window memory, so its window is now
taken from the last read data rather than from the memories' idle output, and a restart's sums reach no
port because it clears the channel's error, history and carrier state. The skid entry is read only after
it fills. fec_symbol keeps its clock: it loads whenever the output stage is free, so its value, which is
a port, also changes in cycles without a symbol, and on the workload the stage is always free.

Assertions in dseq_window, dseq_issue, dseq_input_buffer and dseq_output_buffer check each enable against
a condition computed apart: the issue flags delayed by registers of their own, a cycle count of its own,
the port register's fill, the flushed fifos and the skid entry's fill.

Applied by make to the copy of the sources in release 1.2's build folder (make sources-1.2).

--- a/rtl/dseq_core.v
+++ b/rtl/dseq_core.v
@@ -72,6 +72,7 @@
     ) u_issue (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .fifo_valid      (fifo_valid),
         .fifo_data       (fifo_data),
         .fifo_pop        (fifo_pop),
--- a/rtl/dseq_input_buffer.v
+++ b/rtl/dseq_input_buffer.v
@@ -45,11 +45,18 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (take) begin
-            port_chan <= smp_chan;
-            port_data <= smp_data;
-        end
+    wire port_clock;
+
+    dseq_clock_gate u_port_gate (
+        .clk         (clk),
+        .enable      (take),
+        .test_enable (scan_en),
+        .gclk        (port_clock)
+    );
+
+    always @(posedge port_clock) begin
+        port_chan <= smp_chan;
+        port_data <= smp_data;
     end
 
     // channel fifos
@@ -122,7 +129,17 @@
         end
     endgenerate
 
-    // drop counters, one per tag
+    // drop counters, one per tag, clocked only while a pair is dropped
+    wire [7:0] drop_lost;
+    wire       drop_clock;
+
+    dseq_clock_gate u_drop_gate (
+        .clk         (clk),
+        .enable      (drop_lost != 8'd0),
+        .test_enable (scan_en),
+        .gclk        (drop_clock)
+    );
+
     genvar tag;
     generate
         for (tag = 0; tag < 8; tag = tag + 1) begin : g_drop
@@ -133,7 +150,9 @@
             wire [2:0] lost = flushed[3*tag +: 3] + {2'd0, hit};
             wire [16:0] total = {1'b0, count} + {14'd0, lost};
 
-            always @(posedge clk or negedge rst_n) begin
+            assign drop_lost[tag] = lost != 3'd0;
+
+            always @(posedge drop_clock or negedge rst_n) begin
                 if (!rst_n) begin
                     count <= 16'd0;
                 end else if (lost != 3'd0) begin
@@ -145,4 +164,12 @@
         end
     endgenerate
 
+    // gate checks against the port register's fill and the dropped or flushed pairs
+    always @(posedge clk) begin
+        if (rst_n) begin
+            assert (take == (!port_valid && port_valid_next));
+            assert ((drop_lost != 8'd0) == ((port_valid && port_drop) || (fifo_nonempty & ~enable) != {LANES{1'b0}}));
+        end
+    end
+
 endmodule
--- a/rtl/dseq_issue.v
+++ b/rtl/dseq_issue.v
@@ -6,6 +6,7 @@
 ) (
     input  wire                       clk,
     input  wire                       rst_n,
+    input  wire                       scan_en,
 
     input  wire [LANES-1:0]           fifo_valid,
     input  wire [48*LANES-1:0]        fifo_data,
@@ -84,21 +85,34 @@
         end
     end
 
+    // registers that load at every slot start, bubbles included
+    wire slot_clock;
+
+    dseq_clock_gate u_slot_gate (
+        .clk         (clk),
+        .enable      (slot_start),
+        .test_enable (scan_en),
+        .gclk        (slot_clock)
+    );
+
     // per-cycle stream of groups for the lanes
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge slot_clock or negedge rst_n) begin
         if (!rst_n) begin
             stream_symbol <= 1'b0;
             stream_restart <= 1'b0;
-        end else if (slot_start) begin
+        end else begin
             stream_symbol <= issue_symbol;
             stream_restart <= issue_restart;
         end
     end
 
+    always @(posedge slot_clock) begin
+        stream_channel <= slot;
+        stream_mode <= slot_cfg[0];
+    end
+
     always @(posedge clk) begin
         if (slot_start) begin
-            stream_channel <= slot;
-            stream_mode <= slot_cfg[0];
             stream_group <= 3'd0;
         end else begin
             stream_group <= stream_group + 3'd1;
@@ -110,17 +124,32 @@
     reg [2*CHAIN_DEPTH-1:0]  chain_flags;
     reg [23*CHAIN_DEPTH-1:0] chain_fields;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge slot_clock or negedge rst_n) begin
         if (!rst_n) begin
             chain_flags <= {2*CHAIN_DEPTH{1'b0}};
-        end else if (slot_start) begin
+        end else begin
             chain_flags <= {chain_flags[2*CHAIN_DEPTH-3:0], slot_entry[1:0]};
         end
     end
 
+    always @(posedge slot_clock) begin
+        chain_fields <= {chain_fields[23*CHAIN_DEPTH-24:0], slot_entry[24:2]};
+    end
+
+    // slot gate check against a cycle count of its own
+    reg [2:0] check_phase;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            check_phase <= 3'd0;
+        end else begin
+            check_phase <= (check_phase == LAST_GROUP) ? 3'd0 : check_phase + 3'd1;
+        end
+    end
+
     always @(posedge clk) begin
-        if (slot_start) begin
-            chain_fields <= {chain_fields[23*CHAIN_DEPTH-24:0], slot_entry[24:2]};
+        if (rst_n) begin
+            assert (slot_start == (check_phase == 3'd0));
         end
     end
 
--- a/rtl/dseq_output_buffer.v
+++ b/rtl/dseq_output_buffer.v
@@ -102,8 +102,28 @@
         if (out_free) begin
             fec_symbol <= skid_valid ? skid_symbol : head;
         end
-        if (!skid_valid) begin
-            skid_symbol <= head;
+    end
+
+    // the skid entry is read only after it fills, so it is clocked only while the stage is full and a
+    // symbol is loaded. fec_ready stays out of the enable because it arrives late in the cycle.
+    wire skid_load = !skid_valid && load && fec_valid;
+    wire skid_clock;
+
+    dseq_clock_gate u_skid_gate (
+        .clk         (clk),
+        .enable      (skid_load),
+        .test_enable (scan_en),
+        .gclk        (skid_clock)
+    );
+
+    always @(posedge skid_clock) begin
+        skid_symbol <= head;
+    end
+
+    // skid gate check, open whenever the entry fills
+    always @(posedge clk) begin
+        if (rst_n && load && !out_free && !skid_valid) begin
+            assert (skid_load);
         end
     end
 
--- a/rtl/dseq_window.v
+++ b/rtl/dseq_window.v
@@ -118,15 +118,46 @@
                 end else begin
                     memory_address[4*memory +: 4] <= {slot_channel[0], new_pair[2]};
                 end
+            end
+
+            // write data, clocked with the write command of this memory
+            wire write_data_clock;
+
+            dseq_clock_gate u_write_data_gate (
+                .clk         (clk),
+                .enable      (write),
+                .test_enable (scan_en),
+                .gclk        (write_data_clock)
+            );
+
+            always @(posedge write_data_clock) begin
                 memory_write_data[48*memory +: 48] <= issue_pair;
             end
         end
     endgenerate
 
-    // read data goes straight into flops
+    // read data goes straight into flops, clocked in the cycle after a read. the four memories are
+    // always read together, so the first one's read enable stands for all.
+    reg         read_done;
     reg [191:0] read_q;
+    wire        read_clock;
 
-    always @(posedge clk) begin
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            read_done <= 1'b0;
+        end else begin
+            read_done <= memory_read_enable[0];
+        end
+    end
+
+    dseq_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_done),
+        .test_enable (scan_en),
+        .gclk        (read_clock)
+    );
+
+    always @(posedge read_clock) begin
         read_q <= memory_read_data;
     end
 
@@ -138,6 +169,26 @@
     wire [47:0] kept [0:LANES-1];
     wire [47:0] aligned [0:3];
 
+    // window halves, loaded only for a slot with a symbol or restart
+    wire old_load = phase == LOAD_OLD_PHASE && load_flags != 2'b00;
+    wire new_load = phase == LOAD_NEW_PHASE && load_flags != 2'b00;
+    wire old_clock;
+    wire new_clock;
+
+    dseq_clock_gate u_old_gate (
+        .clk         (clk),
+        .enable      (old_load),
+        .test_enable (scan_en),
+        .gclk        (old_clock)
+    );
+
+    dseq_clock_gate u_new_gate (
+        .clk         (clk),
+        .enable      (new_load),
+        .test_enable (scan_en),
+        .gclk        (new_clock)
+    );
+
     genvar position;
     generate
         for (position = 0; position < 4; position = position + 1) begin : g_align
@@ -152,21 +203,18 @@
                 assign new_taken = load_count >= position;
             end
 
-            always @(posedge clk) begin
-                if (phase == LOAD_OLD_PHASE) begin
-                    window[48*(position+4) +: 48] <= old_taken ? aligned[position] : 48'd0;
-                end
-                if (phase == LOAD_NEW_PHASE) begin
-                    window[48*position +: 48] <= new_taken ? aligned[position] : 48'd0;
-                end
+            always @(posedge old_clock) begin
+                window[48*(position+4) +: 48] <= old_taken ? aligned[position] : 48'd0;
+            end
+
+            always @(posedge new_clock) begin
+                window[48*position +: 48] <= new_taken ? aligned[position] : 48'd0;
             end
         end
     endgenerate
 
-    always @(posedge clk) begin
-        if (phase == LOAD_OLD_PHASE) begin
-            window[48*8 +: 48] <= kept[load_channel];
-        end
+    always @(posedge old_clock) begin
+        window[48*8 +: 48] <= kept[load_channel];
     end
 
     // oldest pair of this window, kept for the next symbol's update of taps 14 and 15
@@ -192,4 +240,29 @@
         end
     endgenerate
 
+    // gate checks against the issue flags, delayed by registers of their own
+    reg [5:1] slot_age;
+    reg [4:1] symbol_age;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            slot_age <= 5'd0;
+            symbol_age <= 4'd0;
+        end else begin
+            slot_age <= {slot_age[4:1], issue_symbol || issue_restart};
+            symbol_age <= {symbol_age[3:1], issue_symbol};
+        end
+    end
+
+    wire [2:0] written_pointer = pointer[slot_channel[0]] - 3'd1;
+
+    always @(posedge clk) begin
+        if (rst_n) begin
+            assert (read_done == (symbol_age[3] || symbol_age[4]));
+            assert (old_load == slot_age[4]);
+            assert (new_load == slot_age[5]);
+            assert (memory_write_enable == (symbol_age[1] ? 4'b0001 << written_pointer[1:0] : 4'b0000));
+        end
+    end
+
 endmodule
