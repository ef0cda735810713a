include = ["signoff/dseq.limits.toml", "signoff/dseq.power.toml"]
# release 1.2's sources are release 1.1's patched copy with the patches of eco/release-1.2 applied after
# those of eco/release-1.1, copied and patched by make sources-1.2 into build/dseq_1_2/src, which its
# design description names
design = "design_1_2.json"

# clk and axi_clk come from one source outside the block, axi_clk divided by two and edge aligned
related_clocks = [["clk", "axi_clk"]]

# release 1.2, a new layout from its own synthesis, made by make route-1.2 and gds-1.2
[files]
synth = "build/dseq_1_2/synth/synth.v"
def = "build/dseq_1_2/final.def"
gds = "build/dseq_1_2/final.gds"

# release 1.2's views, made by make views-1.2 and copied by make views-commit-1.2
[[rebuilt]]
committed = "views/release-1.2/dseq.lef"
built = "build/dseq_1_2/views/14_metal_fill/dseq.lef"

[[rebuilt]]
committed = "views/release-1.2/dseq_slow.lib"
built = "build/dseq_1_2/views/14_metal_fill/dseq_slow.lib"

[[rebuilt]]
committed = "views/release-1.2/dseq_fast.lib"
built = "build/dseq_1_2/views/14_metal_fill/dseq_fast.lib"

# release 1.2's own target: 10% below release 1.1's 213.9 mW on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 192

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

# the kit's extra rules run on one core and take over an hour at this size, as in the release configuration
[decks]
extra_rules = false
