include = "signoff/dseq.limits.toml"
design = "design.json"

# clk and axi_clk come from one source outside the block, axi_clk divided by two and edge aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/dseq/synth/synth.v"
def = "build/dseq/final.def"
gds = "build/dseq/final.gds"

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
