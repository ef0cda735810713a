import re
import sys

import klayout.db as db

gds, lef = sys.argv[1:3]

with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.M)
if not size:
    sys.exit(f"read back: no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"read back: {gds} top cells {tops}, {layout.cells()} cells, dbu {layout.dbu} um")
if tops != ["dseq"]:
    sys.exit(f"read back: {gds} has top cells {tops}, not dseq alone")

# a master without shapes or children is one whose layout the merge did not find
top = layout.top_cell()
masters = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in masters if cell.is_empty()]
print(f"read back: {len(masters)} masters placed in dseq")
if empty:
    sys.exit(f"read back: {len(empty)} masters without layout, such as {empty[:5]}")

box = top.dbbox()
print(f"read back: bounding box {box.left} {box.bottom} {box.right} {box.top}, LEF size {width} x {height}")
tolerance = layout.dbu / 2
if (abs(box.left) > tolerance or abs(box.bottom) > tolerance or abs(box.right - width) > tolerance
        or abs(box.top - height) > tolerance):
    sys.exit(f"read back: bounding box is not the LEF's 0 0 {width} {height}")
print("read back: GDS PASS")
