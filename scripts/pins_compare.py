#!/usr/bin/env python3
"""The block's pins and outline in a LEF or a DEF, against a released LEF.

    pins_compare.py REFERENCE.lef DESIGN.lef|DESIGN.def

Every pin must have the same name, direction, use and port shapes (layer and rectangle, to the database
unit), and the macro the same size. Antenna data follows the routing and is not compared. Exit 0 when all
match, 1 when any differs, 2 when the check can't run.
"""
import argparse
import sys

DBU = 1000


def cannot_run(message):
    print(f"pins_compare: {message}", file=sys.stderr)
    print("PINS ERROR")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        cannot_run(str(error))


def microns(word):
    return round(float(word) * DBU)


def read_lef(path):
    size = None
    pins = {}
    pin = layer = None
    depth = []
    for line in read_text(path).splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if size is not None:
                cannot_run(f"{path} holds more than one macro")
            size = ()
        elif words[0] == "SIZE" and not depth and pin is None:
            size = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "PORT":
            depth.append("PORT")
        elif words[0] == "END" and depth:
            depth.pop()
        elif words[0] == "LAYER" and depth:
            layer = words[1]
        elif words[0] == "RECT" and depth:
            coordinates = [microns(word) for word in words[1:5]]
            pins[pin]["shapes"].append((layer, *coordinates))
        elif words[0] in ("POLYGON", "VIA") and depth:
            cannot_run(f"{path}: pin {pin} has a {words[0]} shape, which this check does not read")
    if not size:
        cannot_run(f"no macro SIZE in {path}")
    return size, pins


def read_def(path):
    size = None
    section = None
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and int(words[3]) != DBU:
                    cannot_run(f"{path} has {words[3]} units a micron, not {DBU}")
                elif words[0] == "DIEAREA":
                    corners = [int(value) for value in words[1:] if value.lstrip("-").isdigit()]
                    if len(corners) != 4 or corners[:2] != [0, 0]:
                        cannot_run(f"{path}: the die is not a rectangle from the origin")
                    size = (corners[2], corners[3])
                elif words[0] == "PINS":
                    section = []
                elif words[:2] == ["END", "PINS"]:
                    break
                elif section is not None:
                    section.append(line)
    except OSError as error:
        cannot_run(str(error))
    if size is None:
        cannot_run(f"no DIEAREA in {path}")
    if section is None:
        cannot_run(f"no PINS section in {path}")

    pins = {}
    for statement in "".join(section).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            cannot_run(f"{path}: unexpected pin statement {' '.join(tokens[:6])}")
        name = tokens[1].replace("\\", "")
        pin = {"direction": None, "use": None, "shapes": []}
        port_shapes = []

        # each port's shapes count from the port's own placement
        def place(x, y, orientation):
            if orientation != "N":
                cannot_run(f"{path}: pin {name} is placed with orientation {orientation}, which this check does "
                           "not read")
            for layer, x1, y1, x2, y2 in port_shapes:
                pin["shapes"].append((layer, x + x1, y + y1, x + x2, y + y2))
            port_shapes.clear()

        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                values = tokens[index + 2:index + 6]
                if tokens[index + 2] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    cannot_run(f"{path}: pin {name} has a {tokens[index + 2]} rule, which this check does not read")
                port_shapes.append((tokens[index + 1], *(int(value) for value in values)))
                index += 5
            elif token in ("POLYGON", "VIA"):
                cannot_run(f"{path}: pin {name} has a {token} shape, which this check does not read")
            elif token in ("FIXED", "PLACED", "COVER"):
                place(int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3])
                index += 3
            index += 1
        if port_shapes:
            cannot_run(f"{path}: pin {name} has a port that is not placed")
        pins[name] = pin
    return size, pins


def shape_text(shape):
    layer, *coordinates = shape
    return f"{layer} " + " ".join(f"{value / DBU:g}" for value in coordinates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("design")
    args = parser.parse_args()

    reference_size, reference_pins = read_lef(args.reference)
    if args.design.endswith(".def"):
        size, pins = read_def(args.design)
    else:
        size, pins = read_lef(args.design)
    if not reference_pins:
        cannot_run(f"no pins in {args.reference}")

    problems = []
    if size != reference_size:
        problems.append(f"size {size[0] / DBU:g} by {size[1] / DBU:g}, released "
                        f"{reference_size[0] / DBU:g} by {reference_size[1] / DBU:g}")
    for name in sorted(set(reference_pins) - set(pins)):
        problems.append(f"{name}: missing")
    for name in sorted(set(pins) - set(reference_pins)):
        problems.append(f"{name}: not in the released LEF")
    for name in sorted(set(pins) & set(reference_pins)):
        ours, theirs = pins[name], reference_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                problems.append(f"{name}: {key} {ours[key]}, released {theirs[key]}")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            added = sorted(set(ours["shapes"]) - set(theirs["shapes"]))
            removed = sorted(set(theirs["shapes"]) - set(ours["shapes"]))
            detail = "; ".join([f"has {shape_text(shape)}" for shape in added[:2]] +
                               [f"released {shape_text(shape)}" for shape in removed[:2]])
            problems.append(f"{name}: port shapes differ ({detail or 'repeated shapes'})")

    print(f"pins_compare: {args.design} against {args.reference}: {len(pins)} pins, size "
          f"{size[0] / DBU:g} by {size[1] / DBU:g}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    if problems:
        print("PINS FAIL")
        return 1
    print("PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
