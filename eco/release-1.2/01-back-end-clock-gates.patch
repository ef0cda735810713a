Release 1.2: clock gates on the back-end stages.

Every register from the tile sum through the combiner, the derotator, the constant-modulus error, the
slicer, the two rotations and the carrier loop's data path holds one slot's value for the slot's
24/LANES cycles, yet it was clocked in every cycle. On the workload the data barely toggles, so nearly
all of the power of these registers is clock power. Each stage now has its own clock gate, open in the
one cycle of a slot in which the stage loads, and only for a slot that carries a symbol or a restart.
The enable is decoded from the slot's flags in the issue chain at the stage's phase, as the error store
and the carrier state already are, and never from the issuing slot's valid bit. The tile sum has a gate
in each tile, and the transport a gate for each tile's registers.

No port changes in any cycle, because every register is still clocked in each cycle in which a later
stage reads it for a symbol or restart slot, and the values of bubble slots reach no port. An assertion
in dseq_core checks each enable against the slot flags counted in cycles from issue.

Applied by make to the copy of the sources in release 1.2's build folder (make sources-1.2), after the
patches of release 1.1.

--- a/rtl/dseq_carrier.v
+++ b/rtl/dseq_carrier.v
@@ -3,6 +3,10 @@
 ) (
     input  wire        clk,
     input  wire        scan_en,
+    input  wire        index_load,
+    input  wire [3:0]  table_load,
+    input  wire        detector_load,
+    input  wire        gain_load,
 
     input  wire [2:0]  lookup_channel,
     output reg  [23:0] cosine_sine,
@@ -57,8 +61,17 @@
     wire [11:0] sine;
     reg  [23:0] cosine_sine_1;
     reg  [23:0] cosine_sine_2;
+    wire        index_clock;
+    wire [3:0]  table_clock;
 
-    always @(posedge clk) begin
+    dseq_clock_gate u_index_gate (
+        .clk         (clk),
+        .enable      (index_load),
+        .test_enable (scan_en),
+        .gclk        (index_clock)
+    );
+
+    always @(posedge index_clock) begin
         index <= theta[lookup_channel][23:14];
     end
 
@@ -68,10 +81,32 @@
         .sine   (sine)
     );
 
-    always @(posedge clk) begin
+    // table output and its delays, one gate a stage
+    genvar delay;
+    generate
+        for (delay = 0; delay < 4; delay = delay + 1) begin : g_table_gate
+            dseq_clock_gate u_gate (
+                .clk         (clk),
+                .enable      (table_load[delay]),
+                .test_enable (scan_en),
+                .gclk        (table_clock[delay])
+            );
+        end
+    endgenerate
+
+    always @(posedge table_clock[0]) begin
         cosine_sine <= {sine, cosine};
+    end
+
+    always @(posedge table_clock[1]) begin
         cosine_sine_1 <= cosine_sine;
+    end
+
+    always @(posedge table_clock[2]) begin
         cosine_sine_2 <= cosine_sine_1;
+    end
+
+    always @(posedge table_clock[3]) begin
         cosine_sine_late <= cosine_sine_2;
     end
 
@@ -83,8 +118,16 @@
     wire signed [21:0] crossed = z_out_im * odd_re - z_out_re * odd_im;
     reg  signed [21:0] crossed_q;
     reg                fine_q;
+    wire               detector_clock;
+
+    dseq_clock_gate u_detector_gate (
+        .clk         (clk),
+        .enable      (detector_load),
+        .test_enable (scan_en),
+        .gclk        (detector_clock)
+    );
 
-    always @(posedge clk) begin
+    always @(posedge detector_clock) begin
         crossed_q <= crossed;
         fine_q <= fine;
     end
@@ -95,8 +138,16 @@
     wire signed [29:0] proportional_full = detector >>> kp;
     reg         [23:0] integral;
     reg         [23:0] proportional;
+    wire               gain_clock;
+
+    dseq_clock_gate u_gain_gate (
+        .clk         (clk),
+        .enable      (gain_load),
+        .test_enable (scan_en),
+        .gclk        (gain_clock)
+    );
 
-    always @(posedge clk) begin
+    always @(posedge gain_clock) begin
         integral <= integral_full[23:0];
         proportional <= proportional_full[23:0];
     end
--- a/rtl/dseq_cm_error.v
+++ b/rtl/dseq_cm_error.v
@@ -1,5 +1,10 @@
 module dseq_cm_error (
     input  wire        clk,
+    input  wire        scan_en,
+    input  wire        square_load,
+    input  wire        modulus_load,
+    input  wire        gap_load,
+    input  wire        product_load,
     input  wire [31:0] y,
     input  wire        qam,
     output wire [31:0] error
@@ -17,8 +22,16 @@
     reg signed [23:0] square_im_high;
     reg signed [23:0] square_im_low;
     reg        [31:0] y_1;
+    wire              square_clock;
 
-    always @(posedge clk) begin
+    dseq_clock_gate u_square_gate (
+        .clk         (clk),
+        .enable      (square_load),
+        .test_enable (scan_en),
+        .gclk        (square_clock)
+    );
+
+    always @(posedge square_clock) begin
         square_re_high <= y_re * $signed(y_re[15:8]);
         square_re_low <= y_re * $signed({1'b0, y_re[7:0]});
         square_im_high <= y_im * $signed(y_im[15:8]);
@@ -34,16 +47,32 @@
 
     reg [23:0] modulus;
     reg [31:0] y_2;
+    wire       modulus_clock;
+
+    dseq_clock_gate u_modulus_gate (
+        .clk         (clk),
+        .enable      (modulus_load),
+        .test_enable (scan_en),
+        .gclk        (modulus_clock)
+    );
 
-    always @(posedge clk) begin
+    always @(posedge modulus_clock) begin
         modulus <= magnitude[31:8];
         y_2 <= y_1;
     end
 
     reg signed [24:0] gap;
     reg        [31:0] y_3;
+    wire              gap_clock;
 
-    always @(posedge clk) begin
+    dseq_clock_gate u_gap_gate (
+        .clk         (clk),
+        .enable      (gap_load),
+        .test_enable (scan_en),
+        .gclk        (gap_clock)
+    );
+
+    always @(posedge gap_clock) begin
         gap <= (qam ? R2_256 : R2_64) - $signed({1'b0, modulus});
         y_3 <= y_2;
     end
@@ -53,8 +82,16 @@
     reg signed [32:0] product_re_low;
     reg signed [32:0] product_im_high;
     reg signed [32:0] product_im_low;
+    wire              product_clock;
+
+    dseq_clock_gate u_product_gate (
+        .clk         (clk),
+        .enable      (product_load),
+        .test_enable (scan_en),
+        .gclk        (product_clock)
+    );
 
-    always @(posedge clk) begin
+    always @(posedge product_clock) begin
         product_re_high <= gap * $signed(y_3[15:8]);
         product_re_low <= gap * $signed({1'b0, y_3[7:0]});
         product_im_high <= gap * $signed(y_3[31:24]);
--- a/rtl/dseq_combiner.v
+++ b/rtl/dseq_combiner.v
@@ -2,16 +2,37 @@
     parameter TILES = 4
 ) (
     input  wire                  clk,
+    input  wire                  scan_en,
+    input  wire                  transport_load,
+    input  wire                  total_load,
+    input  wire                  y_load,
     input  wire [64*TILES-1:0]   tile_sum,
     output reg  [31:0]           y
 );
 
-    // transport from the tiles to the spine
-    reg [64*TILES-1:0] transport;
+    // transport from the tiles to the spine, one gate a tile
+    wire [64*TILES-1:0] transport;
 
-    always @(posedge clk) begin
-        transport <= tile_sum;
-    end
+    genvar source;
+    generate
+        for (source = 0; source < TILES; source = source + 1) begin : g_transport
+            wire       transport_clock;
+            reg [63:0] sum;
+
+            dseq_clock_gate u_gate (
+                .clk         (clk),
+                .enable      (transport_load),
+                .test_enable (scan_en),
+                .gclk        (transport_clock)
+            );
+
+            always @(posedge transport_clock) begin
+                sum <= tile_sum[64*source +: 64];
+            end
+
+            assign transport[64*source +: 64] = sum;
+        end
+    endgenerate
 
     // sum of the tiles, wrapping at 32 bits
     reg [31:0] sum_re;
@@ -27,10 +48,18 @@
         end
     end
 
+    wire       total_clock;
     reg [31:0] total_re;
     reg [31:0] total_im;
 
-    always @(posedge clk) begin
+    dseq_clock_gate u_total_gate (
+        .clk         (clk),
+        .enable      (total_load),
+        .test_enable (scan_en),
+        .gclk        (total_clock)
+    );
+
+    always @(posedge total_clock) begin
         total_re <= sum_re;
         total_im <= sum_im;
     end
@@ -49,7 +78,16 @@
         end
     endfunction
 
-    always @(posedge clk) begin
+    wire y_clock;
+
+    dseq_clock_gate u_y_gate (
+        .clk         (clk),
+        .enable      (y_load),
+        .test_enable (scan_en),
+        .gclk        (y_clock)
+    );
+
+    always @(posedge y_clock) begin
         y <= {rounded(total_im), rounded(total_re)};
     end
 
--- a/rtl/dseq_core.v
+++ b/rtl/dseq_core.v
@@ -99,6 +99,41 @@
     wire [24:0] store_slot = chain[25*STORE_ENTRY +: 25];
     wire [24:0] update_slot = chain[25*UPDATE_ENTRY +: 25];
 
+    // clock gate enables from the slot flags, high in the cycle in which each stage loads a slot with a
+    // symbol or restart. stage_load[k] belongs to cycle LAST_SUM + k.
+    localparam BACK_STAGES = STORE_STAGE - LAST_SUM + 1;
+
+    wire [BACK_STAGES-1:0] stage_load;
+
+    // slot flags by age in cycles, read by the enable checks alone
+    reg [STORE_STAGE:1] flag_age;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            flag_age <= {STORE_STAGE{1'b0}};
+        end else begin
+            flag_age <= {flag_age[STORE_STAGE-1:1], issue_symbol || issue_restart};
+        end
+    end
+
+    genvar stage;
+    generate
+        for (stage = 0; stage < BACK_STAGES; stage = stage + 1) begin : g_stage_load
+            localparam CYCLE = LAST_SUM + stage;
+            localparam ENTRY = (CYCLE - 1) / GROUPS;
+            localparam [31:0] OFFSET = CYCLE % GROUPS;
+            localparam [2:0]  STAGE_PHASE = OFFSET[2:0];
+
+            assign stage_load[stage] = phase == STAGE_PHASE && chain[25*ENTRY +: 2] != 2'b00;
+
+            always @(posedge clk) begin
+                if (rst_n) begin
+                    assert (stage_load[stage] == flag_age[CYCLE]);
+                end
+            end
+        end
+    endgenerate
+
     wire        store_symbol = phase == STORE_PHASE && store_slot[0];
     wire        store_restart = phase == STORE_PHASE && store_slot[1];
     wire        update_symbol = phase == UPDATE_PHASE && update_slot[0];
@@ -343,6 +378,7 @@
             ) u_edge (
                 .clk                (clk),
                 .rst_n              (rst_n),
+                .scan_en            (scan_en),
                 .error              (broadcast_error),
                 .step               (broadcast_step),
                 .term_enable        (broadcast_term_enable),
@@ -382,6 +418,7 @@
                 .odd_address        (odd_address),
                 .odd_read_data      (odd_read_data),
                 .write_data         (write_data),
+                .sum_load           (stage_load[0]),
                 .tile_sum           (tile_sum[64*tile +: 64])
             );
 
@@ -464,27 +501,41 @@
     dseq_combiner #(
         .TILES (TILES)
     ) u_combiner (
-        .clk      (clk),
-        .tile_sum (tile_sum),
-        .y        (y)
+        .clk            (clk),
+        .scan_en        (scan_en),
+        .transport_load (stage_load[1]),
+        .total_load     (stage_load[2]),
+        .y_load         (stage_load[3]),
+        .tile_sum       (tile_sum),
+        .y              (y)
     );
 
     dseq_derotator u_derotator (
-        .clk         (clk),
-        .y           (y),
-        .cosine_sine (cosine_sine),
-        .z           (z)
+        .clk          (clk),
+        .scan_en      (scan_en),
+        .product_load (stage_load[4]),
+        .z_load       (stage_load[5]),
+        .y            (y),
+        .cosine_sine  (cosine_sine),
+        .z            (z)
     );
 
     dseq_cm_error u_cm_error (
-        .clk   (clk),
-        .y     (y),
-        .qam   (slice_slot[6]),
-        .error (cm_error)
+        .clk           (clk),
+        .scan_en       (scan_en),
+        .square_load   (stage_load[4]),
+        .modulus_load  (stage_load[5]),
+        .gap_load      (stage_load[6]),
+        .product_load  (stage_load[7]),
+        .y             (y),
+        .qam           (slice_slot[6]),
+        .error         (cm_error)
     );
 
     dseq_slicer u_slicer (
         .clk      (clk),
+        .scan_en  (scan_en),
+        .load     (stage_load[6]),
         .z        (z),
         .qam      (slice_slot[6]),
         .z_out     (z_out),
@@ -496,6 +547,8 @@
 
     dseq_rotate_back u_rotate_back (
         .clk           (clk),
+        .scan_en       (scan_en),
+        .load          (stage_load[7]),
         .error         (decision_error),
         .odd           (odd),
         .fine          (fine),
@@ -510,6 +563,10 @@
     ) u_carrier (
         .clk              (clk),
         .scan_en          (scan_en),
+        .index_load       (stage_load[2]),
+        .table_load       (stage_load[6:3]),
+        .detector_load    (stage_load[7]),
+        .gain_load        (stage_load[8]),
         .lookup_channel   (lookup_slot[4:2]),
         .cosine_sine      (cosine_sine),
         .cosine_sine_late (cosine_sine_late),
--- a/rtl/dseq_derotator.v
+++ b/rtl/dseq_derotator.v
@@ -1,5 +1,8 @@
 module dseq_derotator (
     input  wire        clk,
+    input  wire        scan_en,
+    input  wire        product_load,
+    input  wire        z_load,
     input  wire [31:0] y,
     input  wire [23:0] cosine_sine,
     output reg  [31:0] z
@@ -8,13 +11,29 @@
     // z = y * (C - jS), rounded half up by 2^11
     wire signed [28:0] product_re;
     wire signed [28:0] product_im;
+    wire               product_clock;
+    wire               z_clock;
+
+    dseq_clock_gate u_product_gate (
+        .clk         (clk),
+        .enable      (product_load),
+        .test_enable (scan_en),
+        .gclk        (product_clock)
+    );
+
+    dseq_clock_gate u_z_gate (
+        .clk         (clk),
+        .enable      (z_load),
+        .test_enable (scan_en),
+        .gclk        (z_clock)
+    );
 
     dseq_complex_mult #(
         .A_WIDTH   (16),
         .CONJUGATE (1),
         .BIAS      (1024)
     ) u_mult (
-        .clk        (clk),
+        .clk        (product_clock),
         .a_re       (y[15:0]),
         .a_im       (y[31:16]),
         .b_re       (cosine_sine[11:0]),
@@ -34,7 +53,7 @@
         end
     endfunction
 
-    always @(posedge clk) begin
+    always @(posedge z_clock) begin
         z <= {saturated(product_im), saturated(product_re)};
     end
 
--- a/rtl/dseq_rotate_back.v
+++ b/rtl/dseq_rotate_back.v
@@ -1,5 +1,7 @@
 module dseq_rotate_back (
     input  wire        clk,
+    input  wire        scan_en,
+    input  wire        load,
     input  wire [31:0] error,
     input  wire [9:0]  odd,
     input  wire        fine,
@@ -15,13 +17,21 @@
     wire signed [28:0] point_re;
     wire signed [28:0] point_im;
     reg                fine_q;
+    wire               rotate_clock;
+
+    dseq_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (load),
+        .test_enable (scan_en),
+        .gclk        (rotate_clock)
+    );
 
     dseq_complex_mult #(
         .A_WIDTH   (16),
         .CONJUGATE (0),
         .BIAS      (1024)
     ) u_error (
-        .clk        (clk),
+        .clk        (rotate_clock),
         .a_re       (error[15:0]),
         .a_im       (error[31:16]),
         .b_re       (cosine_sine[11:0]),
@@ -35,7 +45,7 @@
         .CONJUGATE (0),
         .BIAS      (0)
     ) u_point (
-        .clk        (clk),
+        .clk        (rotate_clock),
         .a_re       (odd[4:0]),
         .a_im       (odd[9:5]),
         .b_re       (cosine_sine[11:0]),
@@ -44,7 +54,7 @@
         .product_im (point_im)
     );
 
-    always @(posedge clk) begin
+    always @(posedge rotate_clock) begin
         fine_q <= fine;
     end
 
--- a/rtl/dseq_slicer.v
+++ b/rtl/dseq_slicer.v
@@ -1,5 +1,7 @@
 module dseq_slicer (
     input  wire        clk,
+    input  wire        scan_en,
+    input  wire        load,
     input  wire [31:0] z,
     input  wire        qam,
     output reg  [31:0] z_out,
@@ -57,8 +59,16 @@
     wire [3:0]  index_re = qam ? level_re + 4'd8 : level_re + 4'd4;
     wire [3:0]  index_im = qam ? level_im + 4'd8 : level_im + 4'd4;
     reg  [7:0]  level_q;
+    wire        slice_clock;
 
-    always @(posedge clk) begin
+    dseq_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (load),
+        .test_enable (scan_en),
+        .gclk        (slice_clock)
+    );
+
+    always @(posedge slice_clock) begin
         z_out <= z;
         decision <= {index_re, index_im};
         error <= {difference(target_im, z[31:16]), difference(target_re, z[15:0])};
--- a/rtl/dseq_tile.v
+++ b/rtl/dseq_tile.v
@@ -3,6 +3,7 @@
 ) (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
 
     input  wire [31:0] error,
     input  wire [3:0]  step,
@@ -46,6 +47,7 @@
     input  wire [63:0] odd_read_data,
     output wire [63:0] write_data,
 
+    input  wire        sum_load,
     output reg  [63:0] tile_sum
 );
 
@@ -150,7 +152,16 @@
     endgenerate
 
     // tile sum
-    always @(posedge clk) begin
+    wire sum_clock;
+
+    dseq_clock_gate u_sum_gate (
+        .clk         (clk),
+        .enable      (sum_load),
+        .test_enable (scan_en),
+        .gclk        (sum_clock)
+    );
+
+    always @(posedge sum_clock) begin
         tile_sum <= {lane_accumulator_0[63:32] + lane_accumulator_1[63:32], lane_accumulator_0[31:0] + lane_accumulator_1[31:0]};
     end
 
