#!/usr/bin/env python3
"""Compare two port traces written by tests/port_trace_tb.sv and name the first difference."""

import argparse
import sys


def read_fields(handle, path):
    fields = {}
    for line in handle:
        words = line.split()
        if not words or words[0] != "fields":
            raise ValueError(f"{path}: expected a fields line, found {line.strip()!r}")
        fields[words[1]] = words[2:]
        if len(fields) == 2:
            return fields
    raise ValueError(f"{path}: the field lines are missing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("design")
    parser.add_argument("--name", default="run")
    args = parser.parse_args()

    try:
        reference = open(args.reference)
        design = open(args.design)
        reference_fields = read_fields(reference, args.reference)
        design_fields = read_fields(design, args.design)
    except (OSError, ValueError) as error:
        print(f"port_trace_compare: {error}", file=sys.stderr)
        return 2
    if reference_fields != design_fields:
        print(f"port_trace_compare: {args.name}: the traces list different ports", file=sys.stderr)
        return 2

    lines = 0
    for reference_line, design_line in zip(reference, design):
        lines += 1
        if reference_line == design_line:
            continue
        ours = reference_line.split()
        theirs = design_line.split()
        if ours[0] == "end" or theirs[0] == "end":
            ended = "reference" if ours[0] == "end" else "design"
            print(f"{args.name}: the {ended} run ended first, at line {lines + 2}")
            return 1
        if ours[:2] != theirs[:2]:
            print(f"{args.name}: line {lines + 2} is {ours[0]} cycle {ours[1]} in the reference and "
                  f"{theirs[0]} cycle {theirs[1]} in the design")
            return 1
        names = reference_fields.get(ours[0], [])
        differing = [f"{name} {old} -> {new}"
                     for name, old, new in zip(names[1:], ours[2:], theirs[2:]) if old != new]
        print(f"{args.name}: first difference at {ours[0]} cycle {ours[1]}: " + ", ".join(differing))
        return 1

    # one trace may go on after the other stops
    rest_reference = reference.readline()
    rest_design = design.readline()
    if rest_reference or rest_design:
        longer = "reference" if rest_reference else "design"
        print(f"{args.name}: the {longer} trace goes on after line {lines + 2}")
        return 1
    if lines == 0 or not reference_line.startswith("end "):
        print(f"{args.name}: the traces have no end line", file=sys.stderr)
        return 2
    print(f"{args.name}: {lines} lines equal ({reference_line.strip()[4:]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
