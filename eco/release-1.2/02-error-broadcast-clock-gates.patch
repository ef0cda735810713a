Release 1.2: clock gates on the error broadcast.

The error of a slot is the same in every group of the slot, but the spine's error register, the register
at each tile edge and the one in each lane were clocked in every cycle. Each is now loaded in the slot's
group 0 cycle alone (cycles 4, 5 and 6 from issue), and only for a slot that carries a symbol or a
restart. As for the back-end stages, each enable is decoded from the slot's flags in the issue chain at
the register's phase, and an assertion in dseq_core checks it against the slot flags counted in cycles
from issue. The step and the other controls change from group to group and still load in every cycle.

Applied by make to the copy of the sources in release 1.2's build folder (make sources-1.2).

--- a/rtl/dseq_core.v
+++ b/rtl/dseq_core.v
@@ -100,9 +100,12 @@
     wire [24:0] update_slot = chain[25*UPDATE_ENTRY +: 25];
 
     // clock gate enables from the slot flags, high in the cycle in which each stage loads a slot with a
-    // symbol or restart. stage_load[k] belongs to cycle LAST_SUM + k.
+    // symbol or restart. error_load[k] belongs to cycle ERROR_STAGE + k (spine, tile edge and lane
+    // registers), and stage_load[k] to cycle LAST_SUM + k.
+    localparam ERROR_STAGE = 4;
     localparam BACK_STAGES = STORE_STAGE - LAST_SUM + 1;
 
+    wire [2:0]             error_load;
     wire [BACK_STAGES-1:0] stage_load;
 
     // slot flags by age in cycles, read by the enable checks alone
@@ -116,6 +119,24 @@
         end
     end
 
+    genvar hop;
+    generate
+        for (hop = 0; hop < 3; hop = hop + 1) begin : g_error_load
+            localparam CYCLE = ERROR_STAGE + hop;
+            localparam ENTRY = (CYCLE - 1) / GROUPS;
+            localparam [31:0] OFFSET = CYCLE % GROUPS;
+            localparam [2:0]  STAGE_PHASE = OFFSET[2:0];
+
+            assign error_load[hop] = phase == STAGE_PHASE && chain[25*ENTRY +: 2] != 2'b00;
+
+            always @(posedge clk) begin
+                if (rst_n) begin
+                    assert (error_load[hop] == flag_age[CYCLE]);
+                end
+            end
+        end
+    endgenerate
+
     genvar stage;
     generate
         for (stage = 0; stage < BACK_STAGES; stage = stage + 1) begin : g_stage_load
@@ -327,6 +348,7 @@
         .read_channel  (broadcast_fields[2:0]),
         .read_mode     (broadcast_fields[3]),
         .read_group    (broadcast_fields[6:4]),
+        .error_load    (error_load[0]),
         .error         (broadcast_error),
         .step          (broadcast_step),
         .term_enable   (broadcast_term_enable),
@@ -379,6 +401,7 @@
                 .clk                (clk),
                 .rst_n              (rst_n),
                 .scan_en            (scan_en),
+                .error_load         (error_load[1]),
                 .error              (broadcast_error),
                 .step               (broadcast_step),
                 .term_enable        (broadcast_term_enable),
@@ -426,6 +449,8 @@
                 .CENTER (2 * tile == LANES - 1)
             ) u_lane_0 (
                 .clk           (clk),
+                .scan_en       (scan_en),
+                .error_load    (error_load[2]),
                 .error         (lane_error),
                 .step          (lane_step),
                 .term_enable   (lane_term_enable),
@@ -446,6 +471,8 @@
                 .CENTER (2 * tile + 1 == LANES - 1)
             ) u_lane_1 (
                 .clk           (clk),
+                .scan_en       (scan_en),
+                .error_load    (error_load[2]),
                 .error         (lane_error),
                 .step          (lane_step),
                 .term_enable   (lane_term_enable),
--- a/rtl/dseq_error_store.v
+++ b/rtl/dseq_error_store.v
@@ -19,6 +19,7 @@
     input  wire [2:0]  read_channel,
     input  wire        read_mode,
     input  wire [2:0]  read_group,
+    input  wire        error_load,
 
     output reg  [31:0] error,
     output reg  [3:0]  step,
@@ -98,8 +99,21 @@
         end
     end
 
-    always @(posedge clk) begin
+    // the error is constant within a slot, so it is loaded in group 0 alone
+    wire error_clock;
+
+    dseq_clock_gate u_error_gate (
+        .clk         (clk),
+        .enable      (error_load),
+        .test_enable (scan_en),
+        .gclk        (error_clock)
+    );
+
+    always @(posedge error_clock) begin
         error <= selected[31:0];
+    end
+
+    always @(posedge clk) begin
         step <= feedback ? selected[40:37] : selected[36:33];
         term_enable <= !feedback || selected[32];
         restart <= read_restart;
--- a/rtl/dseq_lane.v
+++ b/rtl/dseq_lane.v
@@ -2,6 +2,8 @@
     parameter CENTER = 0
 ) (
     input  wire        clk,
+    input  wire        scan_en,
+    input  wire        error_load,
     input  wire [31:0] error,
     input  wire [3:0]  step,
     input  wire        term_enable,
@@ -30,8 +32,20 @@
     reg [23:0] previous_q;
     reg [23:0] current_q;
 
-    always @(posedge clk) begin
+    wire error_clock;
+
+    dseq_clock_gate u_error_gate (
+        .clk         (clk),
+        .enable      (error_load),
+        .test_enable (scan_en),
+        .gclk        (error_clock)
+    );
+
+    always @(posedge error_clock) begin
         error_q <= error;
+    end
+
+    always @(posedge clk) begin
         step_q <= step;
         term_enable_q <= term_enable;
         restart_q <= restart;
--- a/rtl/dseq_tile.v
+++ b/rtl/dseq_tile.v
@@ -19,6 +19,7 @@
     input  wire [47:0] previous,
     input  wire [47:0] current,
 
+    input  wire        error_load,
     output reg  [31:0] lane_error,
     output reg  [3:0]  lane_step,
     output reg         lane_term_enable,
@@ -68,7 +69,6 @@
 
     always @(posedge clk) begin
         address_q <= address;
-        lane_error <= error;
         lane_step <= step;
         lane_term_enable <= term_enable;
         lane_restart <= restart;
@@ -80,6 +80,20 @@
         lane_current <= current;
     end
 
+    // error of the slot, loaded in group 0 alone
+    wire error_clock;
+
+    dseq_clock_gate u_error_gate (
+        .clk         (clk),
+        .enable      (error_load),
+        .test_enable (scan_en),
+        .gclk        (error_clock)
+    );
+
+    always @(posedge error_clock) begin
+        lane_error <= error;
+    end
+
     // write-back of each group comes GROUPS cycles after its read, in the other parity's slot
     reg [GROUPS-1:0] write_valid_delay;
     reg [GROUPS-1:0] parity_delay;
