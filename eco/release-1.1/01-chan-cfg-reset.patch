Release 1.1: CHAN_CFG's reset value.

Release 1.0 resets CHAN_CFG to mu_ff 10, mu_fb 12, kp 4, ki 12 (32'h0C04_0CA0). From that value a
channel that software switches to DD mode by setting the mode bit alone does not acquire: the bench's
test=acquire_from_reset fails on release 1.0's RTL and netlist (run 35). Release 1.1 resets the register
to the constant-modulus acquisition setting, mu_ff 6, mu_fb 7, kp 3, ki 12 (32'h0C03_0760), as the
dseq interface (section Registers) and the specification (section Acquisition) give for it. The patch
changes the register's reset in the RTL and the reference model's reset value with its self-test.

Applied by make to the copy of the sources in release 1.1's build folder (make eco-1.1), after which
release 1.1 is synthesized and its changed registers' fan-in cones are copied into release 1.0's final
database.

--- a/rtl/dseq_regs.v
+++ b/rtl/dseq_regs.v
@@ -29,6 +29,13 @@
     localparam [7:0] TAP_SRAMS = LANES[7:0];
     localparam [7:0] LANE_COUNT = LANES[7:0];
 
+    // CHAN_CFG reset value (dseq interface, section Registers): the constant-modulus acquisition
+    // setting of release 1.1, from which a channel acquires when software sets the mode bit alone
+    localparam [3:0] RESET_MU_FF = 4'd6;
+    localparam [3:0] RESET_MU_FB = 4'd7;
+    localparam [4:0] RESET_KP = 5'd3;
+    localparam [4:0] RESET_KI = 5'd12;
+
     // request from the axi side
     wire pending = (request_toggle != acknowledge_toggle) & axi_rst_n;
     wire serving = core_ready & rst_n;
@@ -101,10 +108,10 @@
                     if (!rst_n) begin
                         mode <= 1'b0;
                         qam <= 1'b0;
-                        mu_ff <= 4'd10;
-                        mu_fb <= 4'd12;
-                        kp <= 5'd4;
-                        ki <= 5'd12;
+                        mu_ff <= RESET_MU_FF;
+                        mu_fb <= RESET_MU_FB;
+                        kp <= RESET_KP;
+                        ki <= RESET_KI;
                     end else begin
                         if (request_strobe[0]) begin
                             mode <= request_data[0];
--- a/model/dseq_model.py
+++ b/model/dseq_model.py
@@ -70,15 +70,19 @@
 
 
 # configuration
+# Config() is the register after the core reset, the constant-modulus acquisition setting for 64-QAM
+
+CHAN_CFG_RESET = 0x0C030760
+
 
 @dataclasses.dataclass
 class Config:
-    mode: int = CM
-    qam: int = 0
-    mu_ff: int = 10
-    mu_fb: int = 12
-    kp: int = 4
-    ki: int = 12
+    mode: int = CHAN_CFG_RESET & 1
+    qam: int = CHAN_CFG_RESET >> 1 & 1
+    mu_ff: int = CHAN_CFG_RESET >> 4 & 15
+    mu_fb: int = CHAN_CFG_RESET >> 8 & 15
+    kp: int = CHAN_CFG_RESET >> 16 & 31
+    ki: int = CHAN_CFG_RESET >> 24 & 31
 
     def __post_init__(self):
         for name, high in (("mode", 1), ("qam", 1), ("mu_ff", 15), ("mu_fb", 15), ("kp", 31), ("ki", 31)):
@@ -283,7 +287,7 @@
     check("sincos(768)", sincos(768), (0, -2047))
 
     # register and pair packing
-    check("reset CHAN_CFG", cfg_word(Config()), 0x0C040CA0)
+    check("reset CHAN_CFG", cfg_word(Config()), 0x0C030760)
     check("step clamp", cfg_from_word(0x1F1F0033), Config(mode=1, qam=1, mu_ff=6, mu_fb=6, kp=31, ki=31))
     check("pair round trip", unpack_pair(pack_pair(-2048, 2047, -1, 5)), (-2048, 2047, -1, 5))
 
