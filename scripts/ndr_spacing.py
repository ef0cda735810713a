#!/usr/bin/env python3
"""Spacing of the nets that carry a non-default rule, in a routed DEF.

    ndr_spacing.py LAYOUT.def RULE --lef TECH.lef [--also NET]

Every wire piece of a net with the rule is held to the rule's spacing on its layer against the wire
pieces of every net without it, edge to edge along x or y. Via pads, patches and corner-to-corner
distances are not judged, nor are the pieces that the router writes as TAPER, which keep the default
rule by definition (counted and printed). Wire widths come from the rule for its nets and from the
technology LEF for the others. --also judges NET as if it carried the rule (a fault input). Exit 0 when all keep the
spacing, 1 when any doesn't, 2 when the check can't run.
"""
import argparse
import collections
import re
import sys


def fail_to_run(message):
    print(f"ndr_spacing: {message}")
    print("NDR SPACING FAIL (did not run)")
    sys.exit(2)


def lef_widths(path):
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            m = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if m:
                widths[name] = float(m.group(1))
    return widths


def statements(path, section):
    with open(path) as f:
        inside, current = False, []
        for line in f:
            if line.startswith(section + " "):
                inside = True
                continue
            if line.startswith("END " + section):
                return
            if inside:
                current.append(line)
                if line.rstrip().endswith(";"):
                    yield "".join(current)
                    current = []


PATH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(TAPER\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def pieces(text, half, tapers=None):
    """Rectangles (layer, x0, y0, x1, y1) of a net's wire segments, in DEF units. Segments written as
    TAPER are left out when tapers is a list, and their rectangles go there instead."""
    out = []
    for layer, taper, points in PATH.findall(text):
        if layer not in half:
            continue
        pts, px, py = [], None, None
        for x, y in POINT.findall(points):
            x = px if x == "*" else int(x)
            y = py if y == "*" else int(y)
            pts.append((x, y))
            px, py = x, y
        h = half[layer]
        target = tapers if (taper and tapers is not None) else out
        for (x1, y1), (x2, y2) in zip(pts, pts[1:]):
            target.append((layer, min(x1, x2) - h, min(y1, y2) - h, max(x1, x2) + h, max(y1, y2) + h))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("rule")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--also")
    args = parser.parse_args()

    units = None
    with open(args.layout) as f:
        for line in f:
            m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if m:
                units = int(m.group(1))
                break
    if not units:
        fail_to_run("no UNITS in the DEF")

    rules = {}
    for text in statements(args.layout, "NONDEFAULTRULES"):
        name = text.split()[1]
        rules[name] = {layer: (int(w), int(s)) for layer, w, s in
                       re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)}
    if args.rule not in rules:
        fail_to_run(f"no rule {args.rule} in the DEF")
    rule = rules[args.rule]
    widths = lef_widths(args.lef)
    layers = [layer for layer in rule if layer in widths]
    if not layers:
        fail_to_run("no routing layer of the rule in the LEF")
    plain_half = {layer: round(widths[layer] * units / 2) for layer in layers}
    rule_half = {layer: rule[layer][0] // 2 for layer in layers}
    need = {layer: rule[layer][1] for layer in layers}

    grid = 5 * units
    buckets = collections.defaultdict(list)
    ruled = {}
    tapers = []
    judged_um = 0.0
    for text in statements(args.layout, "NETS"):
        name = text.split()[1]
        if f"NONDEFAULTRULE {args.rule}" not in text and name != args.also:
            continue
        found = pieces(text, rule_half, tapers)
        ruled[name] = len(found)
        judged_um += sum(max(p[3] - p[1], p[4] - p[2]) for p in found) / units
        for piece in found:
            for gx in range(piece[1] // grid, piece[3] // grid + 1):
                for gy in range(piece[2] // grid, piece[4] // grid + 1):
                    buckets[(piece[0], gx, gy)].append((name, piece))
    if not ruled or not any(ruled.values()):
        fail_to_run(f"no routed net carries {args.rule}")
    if args.also and args.also not in ruled:
        fail_to_run(f"no net {args.also}")

    nearest = {}
    for text in statements(args.layout, "NETS"):
        name = text.split()[1]
        if name in ruled:
            continue
        for piece in pieces(text, plain_half):
            for gx in range(piece[1] // grid, piece[3] // grid + 1):
                for gy in range(piece[2] // grid, piece[4] // grid + 1):
                    for owner, other in buckets.get((piece[0], gx, gy), ()):
                        dx = max(other[1] - piece[3], piece[1] - other[3], 0)
                        dy = max(other[2] - piece[4], piece[2] - other[4], 0)
                        if dx > 0 and dy > 0:
                            continue
                        gap = max(dx, dy)
                        if owner not in nearest or gap < nearest[owner][0]:
                            nearest[owner] = (gap, piece[0], name, other)

    short = {owner: v for owner, v in nearest.items() if v[0] < need[v[1]]}
    closest = min((v[0] for v in nearest.values()), default=None)
    taper_um = sum(max(t[3] - t[1], t[4] - t[2]) for t in tapers) / units
    print(f"ndr_spacing: {len(ruled)} nets with {args.rule}, {sum(ruled.values())} wire pieces "
          f"({judged_um:.1f} um); "
          f"nearest other wire {closest / units if closest is not None else 'none'} um")
    print(f"ndr_spacing: {len(tapers)} pieces ({taper_um:.1f} um) written as TAPER keep the default rule and "
          f"are not judged")
    for owner, (gap, layer, other, piece) in sorted(short.items(), key=lambda kv: kv[1][0]):
        print(f"  {owner}: {gap / units:.3f} um on {layer} (rule {need[layer] / units:.3f}) to {other} "
              f"at ({piece[1] / units:.2f}, {piece[2] / units:.2f})")
    if short:
        print(f"NDR SPACING FAIL: {len(short)} nets")
        sys.exit(1)
    print("NDR SPACING PASS")


if __name__ == "__main__":
    main()
