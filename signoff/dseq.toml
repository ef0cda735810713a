include = ["signoff/dseq.limits.toml", "signoff/dseq.power.toml"]
design = "design.json"

# clk and axi_clk come from one source outside the block, axi_clk divided by two and edge aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/dseq/synth/synth.v"
def = "build/dseq/final.def"
gds = "build/dseq/final.gds"

# release views, made by make views and copied by make views-commit
[[rebuilt]]
committed = "views/dseq.lef"
built = "build/dseq/views/14_metal_fill/dseq.lef"

[[rebuilt]]
committed = "views/dseq_slow.lib"
built = "build/dseq/views/14_metal_fill/dseq_slow.lib"

[[rebuilt]]
committed = "views/dseq_fast.lib"
built = "build/dseq/views/14_metal_fill/dseq_fast.lib"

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

# the kit's extra rules run on one core and take over an hour at this size; a release leaves them out too
#
# The kit's density deck is left out here. It holds the chip's rules: TM2.c asks for 25% TopMetal2
# over the whole die, and TopMetal2 is the chip's (the block's supply pins are its TopMetal1 straps,
# and the chip draws its grid and fill over the block on TopMetal2), so the deck cannot pass on the
# block alone. In runs 16, 19 and 21 it found TM2.c and no other density marker. The deck still
# judges the block's own layers on every final layout: signoff/dseq_density.toml adds it, and make
# signoff and make release run it with --only drc.
[decks]
extra_rules = false
