import argparse
import sys

import klayout.db as db

# drawn and fill datatypes of each layer, in the kit's layer map
LAYERS = {
    "Activ": [(1, 0), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
    "TopMetal2": [(134, 0), (134, 22)],
}


def tile_areas(region, width, height, step):
    columns = int(-(-width // step))
    rows = int(-(-height // step))
    areas = {}
    for i in range(columns):
        for j in range(rows):
            box = db.Box(int(i * step), int(j * step), int(min((i + 1) * step, width)),
                         int(min((j + 1) * step, height)))
            areas[(i, j)] = (region & db.Region(box)).area()
    return areas, columns, rows


def main():
    parser = argparse.ArgumentParser(description="density of a GDS over the die and over windows")
    parser.add_argument("gds")
    parser.add_argument("--top", default="dseq")
    parser.add_argument("--window", type=float, default=800.0, help="window side in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"density_report: no cell {args.top} in {args.gds}")
    die = top.bbox()
    step = args.window / 2 / layout.dbu
    print(f"{'layer':10s} {'die (%)':>8s} {'windows (%)':>16s}   {args.window:.0f} um windows at {args.window / 2:.0f} um steps")
    for name, pairs in LAYERS.items():
        region = db.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        region.merge()
        areas, columns, rows = tile_areas(region, die.width(), die.height(), step)
        total = sum(areas.values()) / (die.width() * die.height())
        densities = []
        for i in range(max(columns - 1, 1)):
            for j in range(max(rows - 1, 1)):
                cells = [(i + a, j + b) for a in (0, 1) for b in (0, 1) if (i + a, j + b) in areas]
                width = min((i + 2) * step, die.width()) - i * step
                height = min((j + 2) * step, die.height()) - j * step
                densities.append(sum(areas[cell] for cell in cells) / (width * height))
        print(f"{name:10s} {100 * total:8.2f} {100 * min(densities):7.2f} to {100 * max(densities):5.2f}")


if __name__ == "__main__":
    main()
