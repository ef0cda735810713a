"""Antenna figures of the block's LEF pins, computed again from the DEF and the cells' LEF."""

import argparse
import re
import sys

TOLERANCE = 1.5e-4


def cannot_run(message):
    print(f"check_pin_antenna: {message}", file=sys.stderr)
    print("PIN ANTENNA ERROR")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        cannot_run(str(error))


def macro_pins(path):
    """Per macro and pin: kind, gate area, diffusion area, and the lines in order."""
    pins = {}
    macro = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = {"direction": None, "use": None, "gate": [], "diffusion": [], "metal": [], "order": []}
            pins[(macro, words[1])] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and (macro, words[1]) in pins:
            pin = None
        elif pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "ANTENNAGATEAREA":
                pin["gate"].append(float(words[1]))
            elif words[0] == "ANTENNADIFFAREA":
                pin["diffusion"].append(float(words[1]))
            elif words[0] == "ANTENNAPARTIALMETALAREA":
                pin["metal"].append(float(words[1]))
            if words[0].startswith("ANTENNA"):
                pin["order"].append(words[0])
    return pins


def layout_ports(path):
    """Signal ports of the DEF, each with its direction and the cell pins on its net."""
    ports = {}
    masters = {}
    nets = {}
    section = None
    statement = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    statement = {"name": words[1]}
                    ports[words[1]] = statement
                for key, value in re.findall(r"\+\s+(NET|DIRECTION|USE)\s+(\S+)", line):
                    statement[key.lower()] = value
            elif section == "NETS":
                if words[0] == "-":
                    statement = {"name": words[1], "pins": [], "open": True}
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if statement and statement["open"]:
                    head = re.split(r"\+|;", line)[0]
                    statement["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if head != line:
                        statement["open"] = False
                        if any(instance == "PIN" for instance, _ in statement["pins"]):
                            nets[statement["name"]] = statement["pins"]
    if not ports or not masters or not nets:
        cannot_run(f"no pins, components or nets read from {path}")
    signal = {}
    for name, port in ports.items():
        if port.get("use", "SIGNAL") != "SIGNAL":
            continue
        if port.get("net") not in nets:
            cannot_run(f"port {name} has no net in {path}")
        cells = [(instance, masters[instance], pin) for instance, pin in nets[port["net"]] if instance != "PIN"]
        signal[name] = {"direction": port.get("direction"), "cells": cells}
    return signal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="block abstract with antenna data")
    parser.add_argument("--def", dest="layout", required=True, help="layout of the block")
    parser.add_argument("--show", action="append", default=[], help="pin whose sums are printed in full")
    parser.add_argument("cell_lefs", nargs="+", help="technology, cell and macro LEF of the kit")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.cell_lefs:
        cells.update(macro_pins(path))
    block = {pin: figures for (macro, pin), figures in macro_pins(arguments.lef).items() if macro == "dseq"}
    if not block:
        cannot_run(f"no macro dseq in {arguments.lef}")
    ports = layout_ports(arguments.layout)

    faults = []
    for name in sorted(set(block) - set(ports)):
        if block[name]["use"] == "SIGNAL":
            faults.append(f"{name}: LEF signal pin that the layout lacks")
    for name, port in sorted(ports.items()):
        pin = block.get(name)
        if pin is None:
            faults.append(f"{name}: layout port that the LEF lacks")
            continue
        if pin["direction"] != port["direction"]:
            faults.append(f"{name}: {pin['direction']} in the LEF and {port['direction']} in the layout")

        # each cell pin counts once at its largest figure, as the kit repeats a gate on each layer
        gate = diffusion = 0.0
        terms = []
        for instance, master, term in port["cells"]:
            if (master, term) not in cells:
                cannot_run(f"no pin {term} of {master} in the cell LEF")
            cell = cells[(master, term)]
            cell_gate = max(cell["gate"], default=0.0)
            cell_diffusion = max(cell["diffusion"], default=0.0)
            gate += cell_gate
            diffusion += cell_diffusion
            terms.append(f"{instance} ({master}/{term}) gate {cell_gate:.4f} diffusion {cell_diffusion:.4f}")

        lef_gate = sum(pin["gate"])
        lef_diffusion = sum(pin["diffusion"])
        if name in arguments.show:
            print(f"{name} ({port['direction']}):")
            for term in terms:
                print(f"  {term}")
            print(f"  sum gate {gate:.4f} diffusion {diffusion:.4f}, LEF gate {lef_gate:.4f} diffusion "
                  f"{lef_diffusion:.4f}, LEF metal {sum(pin['metal']):.4f} on {len(pin['metal'])} layers")
        if len(pin["gate"]) > 1 or len(pin["diffusion"]) > 1:
            faults.append(f"{name}: more than one gate or diffusion figure")
        if abs(lef_gate - gate) > TOLERANCE:
            faults.append(f"{name}: gate area {lef_gate:.4f} in the LEF, {gate:.4f} from the layout")
        if abs(lef_diffusion - diffusion) > TOLERANCE:
            faults.append(f"{name}: diffusion area {lef_diffusion:.4f} in the LEF, {diffusion:.4f} from the layout")
        if gate > 0:
            order = pin["order"]
            if "ANTENNAMODEL" not in order or order.index("ANTENNAMODEL") > order.index("ANTENNAGATEAREA"):
                faults.append(f"{name}: gate area without an antenna model ahead of it")
        if port["cells"] and not pin["metal"]:
            faults.append(f"{name}: no metal area although the net reaches a cell")

    checked = len(ports)
    for fault in faults:
        print(fault)
    print(f"check_pin_antenna: {checked} signal ports, {len(faults)} faults")
    if faults:
        print("PIN ANTENNA FAIL")
        sys.exit(1)
    print("PIN ANTENNA PASS")


if __name__ == "__main__":
    main()
