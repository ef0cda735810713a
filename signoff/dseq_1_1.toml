include = ["signoff/dseq.limits.toml", "signoff/dseq.power.toml"]
# release 1.1's sources are release 1.0's with the patches of eco/release-1.1, copied and patched by make
# sources-1.1 into build/dseq_1_1/src, which its design description names
design = "design_1_1.json"

# clk and axi_clk come from one source outside the block, axi_clk divided by two and edge aligned
related_clocks = [["clk", "axi_clk"]]

# release 1.1, made by make eco-1.1 on release 1.0's final database
[files]
synth = "build/dseq_1_1/synth/synth.v"
def = "build/dseq_1_1/final.def"
gds = "build/dseq_1_1/final.gds"

# release 1.1's views, made by make views-1.1 and copied by make views-commit-1.1. the LEF differs from
# release 1.0's only in the antenna data of scan_mode, whose net reaches the ECO's new gate; rst_n's new
# branch starts behind its port buffer.
[[rebuilt]]
committed = "views/release-1.1/dseq.lef"
built = "build/dseq_1_1/views/eco/dseq.lef"

[[rebuilt]]
committed = "views/release-1.1/dseq_slow.lib"
built = "build/dseq_1_1/views/eco/dseq_slow.lib"

[[rebuilt]]
committed = "views/release-1.1/dseq_fast.lib"
built = "build/dseq_1_1/views/eco/dseq_fast.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT a load limit of 6.4e-14 in a library whose unit is the picofarad, a limit that no load meets. Its delay tables reach 0.064 pF, which the layout keeps to."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from axi_clk to clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken into both clock domains through its own synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit and word aligned, so address bits 1:0 are ignored, and no register field takes write data bits 12 to 15, 21 to 23 or 29 to 31 (dseq interface, section Registers)"

[frozen]
start = "build/dseq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "fanout36095", "fanout36168", "fanout36313", "fanout36314", "fanout40433", "fanout40434", "fanout40447",
    "fanout40457", "fanout40728", "rebuffer22718", "rebuffer23297", "rebuffer23299", "rebuffer30987",
    "rebuffer30988", "u_regs._0780_", "u_regs._0781_", "u_regs._0782_", "u_regs._0784_", "u_regs._0785_",
    "u_regs._0790_", "u_regs._0792_", "u_regs._0800_", "u_regs._0801_", "u_regs._0802_", "u_regs._0811_",
    "u_regs._0812_", "u_regs._0814_", "u_regs._0815_", "u_regs._0820_", "u_regs._0821_", "u_regs._0822_",
    "u_regs._0832_", "u_regs._0833_", "u_regs._0842_", "u_regs._0843_", "u_regs._0853_", "u_regs._0854_",
    "u_regs._0856_", "u_regs._0857_", "u_regs._0919_", "u_regs._0967_", "u_regs._0968_", "u_regs._0969_",
    "u_regs._0970_", "u_regs._0973_", "u_regs._0974_", "u_regs._0983_", "u_regs._0984_", "u_regs._0985_",
    "u_regs._0986_", "u_regs._0987_", "u_regs._0988_", "u_regs._1010_", "u_regs._1012_", "u_regs._1013_",
    "u_regs._1014_", "u_regs._1015_", "u_regs._1023_", "u_regs._1024_", "u_regs._1026_", "u_regs._1027_",
    "u_regs._1028_", "u_regs._1029_", "u_regs._1036_", "u_regs._1038_", "u_regs._1039_", "u_regs._1040_",
    "u_regs._1041_", "u_regs._1048_", "u_regs._1049_", "u_regs._1051_", "u_regs._1052_", "u_regs._1053_",
    "u_regs._1054_", "u_regs._1062_", "u_regs._1063_", "u_regs._1064_", "u_regs._1066_", "u_regs._1067_",
    "u_regs._1068_", "u_regs._1069_", "u_regs._1075_", "u_regs._1076_", "u_regs._1078_", "u_regs._1079_",
    "u_regs._1080_", "u_regs._1081_", "u_regs._1088_", "u_regs._1089_", "u_regs._1091_", "u_regs._1092_",
    "u_regs._1093_", "u_regs._1094_", "u_regs._1102_", "u_regs._1103_", "u_regs._1104_", "u_regs._1105_",
    "u_regs._1107_", "u_regs._1108_", "u_regs._1109_", "u_regs._1110_", "u_regs._1111_", "u_regs._1112_",
    "u_regs._1172_", "u_regs._1262_", "u_regs._1355_", "u_regs._1356_", "u_regs._1380_", "u_regs._1385_",
    "u_regs._1386_", "u_regs._1388_", "u_regs._1390_", "u_regs._1391_", "u_regs._1392_", "u_regs._1393_",
    "u_regs._1394_", "u_regs._1416_", "u_regs._1494_", "u_regs._1521_",
]
reason = "the ECO removes the gates and buffers of release 1.0 that drive nothing once the 64 changed CHAN_CFG registers take their new fan-in cones. Its own cells (prefix eco_1_1_) only take filler sites, and every other cell keeps its place."

# the kit's extra rules run on one core and take over an hour at this size, as in the release configuration
[decks]
extra_rules = false
