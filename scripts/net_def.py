#!/usr/bin/env python3
"""Write a DEF that holds one net of a layout, with its wiring and the cells on it, and nothing else.

    net_def.py LAYOUT.def NET OUT.def [--swap I J]

--swap exchanges the net's wiring paths I and J (counted from 0, in the order of the layout's DEF), so
that the same shapes can be read in another order. The output names its source and command in a comment.
"""
import argparse
import re
import sys


def statements(lines, start, stop):
    """Yield (first, last) line indices of each '- ... ;' statement between two section lines."""
    k = start
    while k < stop:
        if lines[k].lstrip().startswith("- "):
            j = k
            while not lines[j].rstrip().endswith(";"):
                j += 1
            yield k, j
            k = j + 1
        else:
            k += 1


def section(lines, name):
    begin = next(k for k, line in enumerate(lines) if line.startswith(name + " "))
    end = next(k for k in range(begin, len(lines)) if lines[k].startswith("END " + name))
    return begin, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("net")
    parser.add_argument("out")
    parser.add_argument("--swap", nargs=2, type=int)
    args = parser.parse_args()

    lines = open(args.layout).read().split("\n")
    header = [line for line in lines[:section(lines, "COMPONENTS")[0]]
              if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA"))]

    net = None
    for first, last in statements(lines, *section(lines, "NETS")):
        if lines[first].split()[1] == args.net:
            net = lines[first:last + 1]
            break
    if net is None:
        sys.exit(f"net_def: no net {args.net} in {args.layout}")
    cells = {name for name, _ in re.findall(r"\( (\S+) (\S+) \)", net[0]) if name != "PIN"}

    components = []
    for first, last in statements(lines, *section(lines, "COMPONENTS")):
        if lines[first].split()[1] in cells:
            components.append("\n".join(lines[first:last + 1]))
    if len(components) != len(cells):
        sys.exit(f"net_def: found {len(components)} of the net's {len(cells)} cells")

    # the wiring: the line with ROUTED starts the first path, each NEW line another
    paths = [k for k, line in enumerate(net) if "+ ROUTED " in line or line.lstrip().startswith("NEW ")]
    if args.swap:
        i, j = (paths[n] for n in args.swap)
        if "+ ROUTED " in net[i] or "+ ROUTED " in net[j]:
            sys.exit("net_def: the first path keeps its place")
        net[i], net[j] = net[j], net[i]
    # the statement's end moves to whichever line is last
    body = [line.rstrip().rstrip(";").rstrip() for line in net]
    body[-1] += " ;"

    note = f"# written by scripts/net_def.py from {args.layout}: net {args.net}"
    if args.swap:
        note += f", wiring paths {args.swap[0]} and {args.swap[1]} exchanged"
    out = [note] + header + [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS",
           "NETS 1 ;"] + body + ["END NETS", "END DESIGN", ""]
    open(args.out, "w").write("\n".join(out))
    print(f"net_def: {args.out}: {len(components)} cells, {len(paths)} wiring paths")


if __name__ == "__main__":
    main()
