#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

# units by instance name, first match wins
UNITS = [
    ("tiles", re.compile(r"u_core\.u_tile\[\d+\]\."), (46, 110, 200)),
    ("window", re.compile(r"u_core\.u_win(dow|_mem_\d+)\."), (240, 150, 20)),
    ("issue and spine", re.compile(r"u_core\."), (60, 160, 70)),
    ("input buffer", re.compile(r"u_input\."), (0, 185, 190)),
    ("output stage", re.compile(r"u_output\."), (215, 40, 40)),
    ("AXI and registers", re.compile(r"u_(axi\w*|regs)\."), (150, 60, 180)),
    ("clock tree", re.compile(r"(clkbuf|clkload|clock|axi_clock)_"), (20, 20, 20)),
    ("others", re.compile(r""), (175, 175, 175)),
]
SRAM_COLOUR = (120, 120, 120)
SRAM_PIN_COLOUR = (40, 40, 40)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
SKIPPED_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP"}


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        in_pin = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pin_y": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not in_pin:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    in_pin = True
                    signal = True
                elif in_pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    signal = False
                elif in_pin and words[0] == "RECT" and signal:
                    macros[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and len(words) > 1 and in_pin and words[1] != name:
                    in_pin = False
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    in_pin = False
    return macros


def read_components(path):
    units_per_micron = 1000.0
    die = None
    components = []
    pending = ""
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units_per_micron for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                break
        for line in deffile:
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if "(" not in words:
                continue
            at = words.index("(")
            x = float(words[at + 1]) / units_per_micron
            y = float(words[at + 2]) / units_per_micron
            components.append((words[1].replace("\\", ""), words[2], x, y, words[at + 4]))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, components


def read_congestion(path):
    # an empty report is a route with no gcell over capacity, but every entry that it has must be read
    gcells = {}
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    entries = 0
    read = 0
    over = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                entries += 1
            if "congestion:" in line:
                over = int(line.rsplit("congestion:", 1)[1])
            match = pattern.search(line)
            if match and over is not None:
                box = tuple(float(value) for value in match.groups())
                gcells[box] = max(over, gcells.get(box, 0))
                read += 1
                over = None
    if read != entries:
        sys.exit(f"{path}: read {read} of {entries} entries")
    return gcells


class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0 = die[0], die[1]
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = round((die[3] - die[1]) * self.scale)
        self.layers = {}

    def pixels(self, x, y, dx, dy):
        left = (x - self.x0) * self.scale
        right = (x + dx - self.x0) * self.scale
        bottom = (y - self.y0) * self.scale
        top = (y + dy - self.y0) * self.scale
        for column in range(max(0, int(left)), min(self.width, int(right) + 1)):
            share_x = min(right, column + 1) - max(left, column)
            if share_x <= 0:
                continue
            for row in range(max(0, int(bottom)), min(self.height, int(top) + 1)):
                share_y = min(top, row + 1) - max(bottom, row)
                if share_y > 0:
                    yield (self.height - 1 - row) * self.width + column, share_x * share_y

    def add(self, layer, x, y, dx, dy):
        if layer not in self.layers:
            self.layers[layer] = [0.0] * (self.width * self.height)
        coverage = self.layers[layer]
        for pixel, share in self.pixels(x, y, dx, dy):
            coverage[pixel] += share


    def smooth(self, coverage):
        # 3 by 3 box mean, so that a unit reads as an area rather than as single cells
        width, height = self.width, self.height
        across = [0.0] * len(coverage)
        for row in range(height):
            start = row * width
            line = coverage[start:start + width]
            for column in range(width):
                across[start + column] = sum(line[max(0, column - 1):column + 2]) / 3
        result = [0.0] * len(coverage)
        for row in range(height):
            above = across[max(0, row - 1) * width:(max(0, row - 1) + 1) * width]
            middle = across[row * width:(row + 1) * width]
            below = across[min(height - 1, row + 1) * width:(min(height - 1, row + 1) + 1) * width]
            start = row * width
            for column in range(width):
                result[start + column] = (above[column] + middle[column] + below[column]) / 3
        return result


def box_of(macro, x, y, orientation):
    width, height = macro["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def sram_pin_edge(macro, orientation):
    # the stripe marks the edge that carries the signal pins, so the picture shows which way each SRAM faces
    pins_south = sum(macro["pin_y"]) / max(1, len(macro["pin_y"])) < macro["size"][1] / 2
    if orientation in ("S", "FS"):
        pins_south = not pins_south
    return "south" if pins_south else "north"


def write_png(path, width, height, palette, indices):
    rows = b"".join(b"\x00" + bytes(indices[row * width:(row + 1) * width]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def mix(colour, weight, base=BACKGROUND):
    return tuple(round(b + (c - b) * weight) for c, b in zip(colour, base))


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.match(name):
            return index
    return len(UNITS) - 1


def draw(arguments):
    macros = read_lefs(arguments.lef)
    die, components = read_components(arguments.def_file)
    if not components:
        sys.exit(f"{arguments.def_file}: no placed components")
    canvas = Canvas(die, arguments.width)
    srams = []
    counts = [0] * len(UNITS)
    for name, master, x, y, orientation in components:
        macro = macros.get(master)
        if macro is None:
            sys.exit(f"{master}: not in the LEF files")
        if macro["class"] in SKIPPED_CLASSES:
            continue
        if macro["class"].startswith("BLOCK"):
            srams.append((box_of(macro, x, y, orientation), sram_pin_edge(macro, orientation)))
            continue
        unit = unit_of(name) if arguments.mode == "floorplan" else 0
        counts[unit] += 1
        canvas.add(unit, *box_of(macro, x, y, orientation))

    # palette: background, outline, SRAM body and pin edge, then the shades of each mode
    palette = [BACKGROUND, OUTLINE, SRAM_COLOUR, SRAM_PIN_COLOUR]
    pixel_count = canvas.width * canvas.height
    indices = [0] * pixel_count
    overlay = []
    if arguments.mode == "floorplan":
        # a pixel takes the colour of the unit that covers most of its neighbourhood, lighter where placement
        # is sparse. clock buffers are too scattered to win a neighbourhood, so they are drawn on top
        shades = 4
        for _, _, colour in UNITS:
            palette += [mix(colour, 0.4 + 0.6 * level / (shades - 1)) for level in range(shades)]
        clock = [label for label, _, _ in UNITS].index("clock tree")
        layers = [canvas.smooth(canvas.layers[unit]) if unit in canvas.layers and unit != clock else None
                  for unit in range(len(UNITS))]
        for pixel in range(pixel_count):
            best, best_share, total = None, 0.0, 0.0
            for unit, coverage in enumerate(layers):
                if coverage is not None and coverage[pixel] > 0:
                    total += coverage[pixel]
                    if coverage[pixel] > best_share:
                        best, best_share = unit, coverage[pixel]
            if best is not None and total >= 0.15:
                level = min(shades - 1, int(total * shades))
                indices[pixel] = 4 + best * shades + level
        for pixel, share in enumerate(canvas.layers.get(clock, [])):
            if share >= 0.4:
                overlay.append((pixel, 4 + clock * shades + shades - 1))
    else:
        # grey by placement density, and over it every reported gcell by how far its usage exceeds its capacity
        greys = 5
        palette += [mix((60, 60, 60), 0.15 + 0.4 * level / (greys - 1)) for level in range(greys)]
        density = canvas.smooth(canvas.layers.get(0, [0.0] * pixel_count))
        for pixel in range(pixel_count):
            if density[pixel] >= 0.05:
                indices[pixel] = 4 + min(greys - 1, int(density[pixel] * greys))
        gcells = read_congestion(arguments.congestion)
        heat = [(255, 215, 0), (255, 150, 0), (240, 80, 0), (200, 0, 0), (120, 0, 60)]
        first_heat = len(palette)
        palette += heat
        smallest = 2 / canvas.scale
        for (x0, y0, x1, y1), over in sorted(gcells.items(), key=lambda item: item[1]):
            level = min(len(heat), over) - 1
            for pixel, share in canvas.pixels(x0, y0, max(x1 - x0, smallest), max(y1 - y0, smallest)):
                if share > 0.2:
                    overlay.append((pixel, first_heat + level))
        print(f"gcells over capacity: {len(gcells)}, most over: {max(gcells.values(), default=0)} tracks")

    for (x, y, dx, dy), edge in srams:
        sram_pixels = [pixel for pixel, share in canvas.pixels(x, y, dx, dy) if share > 0.5]
        rows = sorted({pixel // canvas.width for pixel in sram_pixels})
        pin_rows = rows[-2:] if edge == "south" else rows[:2]
        for pixel in sram_pixels:
            indices[pixel] = 3 if pixel // canvas.width in pin_rows else 2

    for pixel, index in overlay:
        indices[pixel] = index

    for column in range(canvas.width):
        indices[column] = 1
        indices[(canvas.height - 1) * canvas.width + column] = 1
    for row in range(canvas.height):
        indices[row * canvas.width] = 1
        indices[row * canvas.width + canvas.width - 1] = 1

    write_png(arguments.output, canvas.width, canvas.height, palette, indices)
    if arguments.mode == "floorplan":
        for (label, _, _), count in zip(UNITS, counts):
            print(f"{label}: {count} cells")
    print(f"SRAMs: {len(srams)}")
    print(f"{arguments.output}: {canvas.width} x {canvas.height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["floorplan", "congestion"])
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--congestion", help="congestion report of the global route")
    arguments = parser.parse_args()
    if arguments.mode == "congestion" and not arguments.congestion:
        parser.error("congestion needs --congestion REPORT")
    draw(arguments)


if __name__ == "__main__":
    main()
