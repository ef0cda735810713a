#!/usr/bin/env python3
"""Writes the fan-in cones of registers of a flat netlist as a patch for a placed database.

usage: cone_copy.py --netlist NETLIST --registers LIST --liberty LIB... --prefix PREFIX --out PATCH

The cones are cut at ports and at the outputs of registers, latches, clock gates, macros and tie cells.
Each line of the patch is one record:

    cell INSTANCE MASTER         a new cell
    net NET                      a new net, driven by a new cell
    cut NET port PORT            a net that the database has: the one of the port
    cut NET pin INSTANCE PIN     the one driven by that pin of a cell whose name the database shares
    connect INSTANCE PIN NET     a pin of a new cell
    data REGISTER PIN NET        the data pin of a register, taken off its old net
"""

import argparse
import re
import sys
from collections import defaultdict


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_liberty(paths):
    """Output pins of each cell, and whether the cell is plain logic."""
    outputs = {}
    logic = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*\"?(\w+)\"?",
                                   body, re.S):
                pins.setdefault(pin.group(1), pin.group(3))
            outs = {pin for pin, direction in pins.items() if direction == "output"}
            ins = {pin for pin, direction in pins.items() if direction == "input"}
            stateful = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell",
                                 body)
            outputs[name] = outs
            logic[name] = bool(outs) and bool(ins) and not stateful
    return outputs, logic


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    ports = {plain(name) for name in header.group(1).split(",")}
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text, header.end()):
        master = match.group(1)
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = plain(pin.group(2))
        cells[plain(match.group(2))] = (master, pins)
    return ports, cells


def port_of(net, ports):
    base = net.split("[")[0]
    return net if base in ports else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--data-pin", default="D")
    args = parser.parse_args()

    outputs, logic = read_liberty(args.liberty)
    ports, cells = read_netlist(args.netlist)
    with open(args.registers) as listing:
        registers = [line.split()[0] for line in listing if line.strip() and not line.startswith("#")]

    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"cone_copy.py: no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    # walk the cones from the data pins
    copied = {}
    cuts = {}
    pending = []
    data = []
    for register in registers:
        if register not in cells:
            sys.exit(f"cone_copy.py: no register {register} in {args.netlist}")
        net = cells[register][1].get(args.data_pin)
        if net is None:
            sys.exit(f"cone_copy.py: register {register} has no pin {args.data_pin}")
        data.append((register, net))
        pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            if logic[master]:
                copied[name] = master
                for input_pin, input_net in pins.items():
                    if input_pin not in outputs[master]:
                        pending.append(input_net)
                continue
            cuts[net] = ("pin", name, pin)
        elif port_of(net, ports):
            cuts[net] = ("port", net)
        else:
            sys.exit(f"cone_copy.py: net {net} has no driver")

    def key(net):
        return "cut:" + net if net in cuts else args.prefix + net

    kinds = defaultdict(int)
    with open(args.out, "w") as patch:
        for net, cut in sorted(cuts.items()):
            patch.write(" ".join(["cut", key(net)] + list(cut)) + "\n")
            kinds[cut[0] if cut[0] == "port" else cells[cut[1]][0]] += 1
        internal = sorted({net for net in seen if net not in cuts})
        for net in internal:
            patch.write(f"net {key(net)}\n")
        for name, master in sorted(copied.items()):
            patch.write(f"cell {args.prefix}{name} {master}\n")
            for pin, net in sorted(cells[name][1].items()):
                patch.write(f"connect {args.prefix}{name} {pin} {key(net)}\n")
        for register, net in data:
            patch.write(f"data {register} {args.data_pin} {key(net)}\n")
    print(f"cone_copy.py: {len(registers)} registers, {len(copied)} cells, {len(internal)} nets, "
          f"{len(cuts)} cuts ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")


if __name__ == "__main__":
    main()
