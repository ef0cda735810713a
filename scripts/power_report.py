#!/usr/bin/env python3
"""Power of a sign-off run by group of cells and by unit, from its power/instances.tsv."""
import argparse
import collections
import re
import sys

GROUPS = [
    "registers",
    "clock gates",
    "clock network",
    "SRAMs",
    "repair buffers",
    "combinational logic",
]

# layout cells that the flow adds outside the RTL's hierarchy, by the name prefixes that the tools give them
CLOCK_PREFIXES = ("clkbuf_", "clock_", "axi_clock_")
REPAIR_PREFIXES = ("rebuffer", "fanout", "hold", "load_slew", "max_cap", "max_length", "split", "input",
                   "output", "wire", "repair", "remap", "eco_")


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    print("POWER REPORT ERROR")
    sys.exit(2)


def group_of(name, cell):
    if cell.startswith("RM_"):
        return "SRAMs"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if re.search(r"_(s?df|dl[hl])", cell):
        return "registers"
    if name.startswith(CLOCK_PREFIXES):
        return "clock network"
    if "." not in name and name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "combinational logic"


def unit_of(name, group):
    if "." not in name:
        return "clock tree" if group == "clock network" else "flat layout cells"
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        if parts[1].startswith("u_tile["):
            second = re.sub(r"_\d+$", "", parts[2]) if len(parts) > 3 else "(tile)"
            return f"u_core.u_tile[*].{second}"
        if parts[1].startswith("u_win_mem"):
            return "u_core.u_win_mem_*"
        return f"u_core.{parts[1]}"
    if parts[0] in ("u_core",):
        return "u_core (glue)"
    return parts[0]


def table(title, rows, total):
    print(title)
    print()
    width = max(len(row[0]) for row in rows) + 2
    print(f"{'':{width}}{'cells':>8}{'mW':>10}{'share':>8}")
    for label, count, power in rows:
        print(f"{label:{width}}{count:>8}{power:>10.2f}{100 * power / total:>7.1f}%")
    print(f"{'total':{width}}{sum(row[1] for row in rows):>8}{total:>10.2f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--units", type=int, default=30, help="units to list, largest first")
    args = parser.parse_args()

    try:
        lines = open(args.instances).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                              "total_w"]:
        fail(f"{args.instances} does not start with the expected header")

    by_group = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    registers_by_unit = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"line {number} has {len(fields)} fields")
        name = fields[0].replace("\\", "")
        cell = fields[1]
        try:
            power = float(fields[5]) * 1e3
        except ValueError:
            fail(f"line {number}: no number in {fields[5]!r}")
        if power == 0.0 and ("fill" in cell or "decap" in cell or "antenna" in cell):
            continue
        group = group_of(name, cell)
        unit = unit_of(name, group)
        by_group[group][0] += 1
        by_group[group][1] += power
        by_unit[unit][0] += 1
        by_unit[unit][1] += power
        if group == "registers":
            registers_by_unit[unit][0] += 1
            registers_by_unit[unit][1] += power
        total += power

    if total <= 0.0:
        fail("no power in the table")

    table("power by group", [(group, *by_group[group]) for group in GROUPS], total)
    units = sorted(by_unit.items(), key=lambda item: -item[1][1])
    shown = units[:args.units]
    rest = units[args.units:]
    rows = [(unit, *values) for unit, values in shown]
    if rest:
        rows.append((f"{len(rest)} more units", sum(v[0] for _, v in rest), sum(v[1] for _, v in rest)))
    table("power by unit", rows, total)
    register_rows = sorted(registers_by_unit.items(), key=lambda item: -item[1][1])
    print("registers by unit")
    print()
    for unit, (count, power) in register_rows[:args.units]:
        print(f"{unit:40}{count:>8}{power:>10.2f} mW{1e3 * power / count:>8.2f} uW each")
    print()
    print("POWER REPORT DONE")


if __name__ == "__main__":
    main()
