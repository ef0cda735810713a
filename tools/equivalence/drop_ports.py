#!/usr/bin/env python3
"""Turns the named output ports of a flat netlist into plain wires.

usage: drop_ports.py IN OUT PORT...
"""

import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("drop_ports.py: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_ports.py: no port {missing[0]}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"drop_ports.py: no output declaration of {port}")
    return text


if __name__ == "__main__":
    source, target, *ports = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_ports(text, ports))
