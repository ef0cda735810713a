import sys

import pya

# arguments from the command line (-rd name=value)
def_file = globals()["def_file"]
out_file = globals()["out_file"]
layer_map = globals()["layer_map"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
top_name = globals()["top"]

# routed design from the DEF, cells as empty placeholders
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# the DEF reader puts the metal fill into a cell of its own, and sign-off takes fill only in the top cell
fill_cell = layout.cell(f"{top_name}_DEF_FILL")
if fill_cell is not None:
    for inst in list(top.each_inst()):
        if inst.cell_index == fill_cell.cell_index():
            inst.flatten()
    fill_cell.delete()

# cell and SRAM layouts
# each library cell of the same name is merged into its placeholder
for gds in gds_files:
    layout.read(gds)

# every placed cell must have a layout now
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: wrote {out_file} with {top.child_cells()} cell masters")
