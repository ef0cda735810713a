#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value[1:-1].split()
        elif "$" not in value and "[" not in value:
            settings[match.group(1)] = value
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "directions": {}, "nets": {}, "regions": {}, "groups": {},
              "special_layers": set()}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                design["die"] = tuple(int(word) for word in words if word.lstrip("-").isdigit())
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "REGIONS", "GROUPS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "LAYER") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        store(design, section, statement)
        statement = []
    return design


def plain(name):
    return name.replace("\\", "")


def store(design, section, words):
    name = plain(words[1])
    if section == "COMPONENTS":
        status = next(word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED"))
        at = words.index(status)
        location = (int(words[at + 2]), int(words[at + 3])) if status != "UNPLACED" else None
        orient = words[at + 5] if status != "UNPLACED" else None
        design["components"][name] = (words[2], status, location, orient)
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        location = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                location = (int(words[at + 2]), int(words[at + 3]))
        design["pins"][name] = (layer, location)
        if "DIRECTION" in words:
            design["directions"][name] = words[words.index("DIRECTION") + 1]
    elif section == "NETS":
        terms = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                terms.append((plain(words[index + 1]), words[index + 2]))
        design["nets"][name] = terms
    elif section == "REGIONS":
        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
        design["regions"][name] = tuple(numbers[:4])
    elif section == "GROUPS":
        design["groups"][name] = [plain(word) for word in words[2:] if word not in (";", "+")]


def cell_sizes(lef_path):
    sizes = {}
    master = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail=""):
        print(("PASS  " if condition else "FAIL  ") + label + (": " + detail if detail else ""))
        if not condition:
            self.failures += 1


def main():
    # a later release's settings file follows the shared one, and its values win
    build_dir = Path(sys.argv[1])
    settings = {}
    for settings_path in sys.argv[2:]:
        settings.update(read_settings(settings_path))
    design = read_def(build_dir / "place.def")
    figures = dict(line.split() for line in (build_dir / "reports" / "floorplan.txt").read_text().splitlines())
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    sizes = cell_sizes(platform / "lef" / "sg13g2_stdcell.lef")
    dbu = 1000
    check = Check()

    def number(name):
        return float(settings[name])

    # flow settings
    check.expect(number("aspect") == 1.4, "outline aspect setting", settings["aspect"])
    check.expect(number("start_utilization") == 0.62, "starting utilization setting", settings["start_utilization"])
    check.expect(int(settings["scan_chains"]) == 8, "scan chain setting", settings["scan_chains"])
    low, high = settings["signal_layers"].split("-")
    check.expect(LAYERS.index(low) <= LAYERS.index(high) <= LAYERS.index("Metal5"),
                 "signal routing layers", settings["signal_layers"])
    check.expect((settings["pin_layer_horizontal"], settings["pin_layer_vertical"]) == ("Metal3", "Metal2"),
                 "pin layers", f"{settings['pin_layer_horizontal']} and {settings['pin_layer_vertical']}")

    # outline and utilization
    width, height = float(figures["core_width_um"]), float(figures["core_height_um"])
    check.expect(abs(width / height - 1.4) < 0.01, "core aspect", f"{width:.2f} x {height:.2f} um")
    utilization = float(figures["start_utilization_pct"])
    check.expect(abs(utilization - 62.0) <= 0.5, "starting utilization", f"{utilization:.2f}%")
    core = (round(float(settings["core_margin_x"]) * dbu), round(float(settings["core_margin_y"]) * dbu))
    core = core + (core[0] + round(width * dbu), core[1] + round(height * dbu))

    # SRAM columns and orientation
    sram_width, sram_height = round(number("sram_width") * dbu), round(number("sram_height") * dbu)
    even, odd, window = settings["even_bank_names"], settings["odd_bank_names"], settings["window_bank_names"]
    faces = {}
    for bank in even + [window[0], window[2]]:
        faces[bank] = "N"
    for bank in odd + [window[1], window[3]]:
        faces[bank] = "FS"
    west_column = {even[0], even[1], odd[0], odd[1], window[0], window[1]}
    srams = {}
    for name, (master, status, location, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13"):
            srams[name.rsplit(".", 1)[0]] = (status, location, orient)
    check.expect(len(srams) == 12, "SRAM count", str(len(srams)))
    boxes = {}
    for bank, expected in faces.items():
        status, location, orient = srams.get(bank, (None, None, None))
        if location is None:
            check.expect(False, f"SRAM {bank}", "missing")
            continue
        x, y = location
        boxes[bank] = (x, y, x + sram_width, y + sram_height)
        side = core[0] if bank in west_column else core[2] - sram_width
        pins = {"N": "south", "FS": "north"}
        detail = f"{orient} at ({x / dbu:.2f}, {y / dbu:.2f}), pins {pins.get(orient, orient)}"
        if orient != expected:
            detail += f", should face {pins[expected]}"
        check.expect(status == "FIXED" and orient == expected and abs(x - side) < 480, f"SRAM {bank}", detail)

    # tiles between the two tap SRAMs that face them
    for index, (north, south) in enumerate(zip(even, odd)):
        region = design["regions"].get(f"tile_{index}")
        members = design["groups"].get(f"tile_{index}", [])
        if region is None or north not in boxes or south not in boxes:
            check.expect(False, f"tile_{index} region", "missing")
            continue
        inside = boxes[south][3] <= region[1] and region[3] <= boxes[north][1]
        lanes = sum(1 for member in members if member.startswith(settings["tile_names"][index] + "."))
        check.expect(inside and lanes > 0, f"tile_{index} region",
                     f"{len(members)} cells between {south} and {north}")

    # window pairs facing the channel
    for low, high in ((window[1], window[0]), (window[3], window[2])):
        if low in boxes and high in boxes:
            gap = (boxes[high][1] - boxes[low][3]) / dbu
            check.expect(gap > 0, f"window channel between {low} and {high}", f"{gap:.2f} um")

    # keep-outs round every SRAM
    pin_keepout = round(number("sram_pin_keepout") * dbu)
    side_keepout = round(number("sram_side_keepout") * dbu)
    zones = [(box[0] - side_keepout, box[1] - pin_keepout, box[2] + side_keepout, box[3] + pin_keepout)
             for box in boxes.values()]
    intruders = []
    for name, (master, status, location, orient) in design["components"].items():
        if master not in sizes or location is None:
            continue
        x, y = location
        right, top = x + round(sizes[master][0] * dbu), y + round(sizes[master][1] * dbu)
        for zone in zones:
            if x < zone[2] and right > zone[0] and y < zone[3] and top > zone[1]:
                intruders.append(name)
                break
    check.expect(not intruders, "SRAM keep-outs", f"{len(intruders)} cells inside" +
                 (f", such as {intruders[0]}" if intruders else ""))

    # pins by interface on their edges, within the spine or the window channel
    die = design["die"]
    channel = (boxes[window[1]][3] + pin_keepout, boxes[window[0]][1] - pin_keepout)
    spine = (boxes[window[0]][2] + side_keepout, boxes[window[2]][0] - side_keepout)
    edges = [("left", settings["pin_layer_horizontal"], ("smp_",)),
             ("right", settings["pin_layer_horizontal"], ("fec_",)),
             ("top", settings["pin_layer_vertical"], ("s_axi_", "axi_clk", "axi_rst_n")),
             ("bottom", settings["pin_layer_vertical"], ("scan_", "clk", "rst_n"))]
    for edge, layer, prefixes in edges:
        wrong = []
        count = 0
        for name, (pin_layer, location) in design["pins"].items():
            if not name.startswith(prefixes) or location is None:
                continue
            count += 1
            x, y = location
            on_edge = {"left": x < dbu, "right": x > die[2] - dbu, "top": y > die[3] - dbu, "bottom": y < dbu}[edge]
            if edge in ("left", "right"):
                within = channel[0] <= y <= channel[1]
            else:
                within = spine[0] <= x <= spine[1]
            if not (on_edge and within and pin_layer == layer):
                wrong.append(name)
        check.expect(count > 0 and not wrong, f"pins on the {edge} edge",
                     f"{count} pins" + (f", {len(wrong)} misplaced such as {wrong[0]}" if wrong else ""))
    unplaced = [name for name, (layer, location) in design["pins"].items() if location is None]
    check.expect(not unplaced, "every pin placed", ", ".join(unplaced[:3]))

    # supply and routing layers
    check.expect("TopMetal2" not in design["special_layers"], "no TopMetal2 in the grid",
                 " ".join(sorted(design["special_layers"])))
    signal_pins = {layer for name, (layer, location) in design["pins"].items() if name not in ("VDD", "VSS")}
    check.expect(signal_pins <= {"Metal2", "Metal3"}, "signal pins on Metal2 and Metal3", " ".join(sorted(signal_pins)))

    # scan chains
    scan_masters = set(settings["scan_twins"][1::2])
    scan_flops = {name for name, item in design["components"].items() if item[0] in scan_masters}
    masters = {name: item[0] for name, item in design["components"].items()}
    inputs = {name for name, direction in design["directions"].items() if direction == "INPUT"}
    net_of = {}
    driver = {}
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin not in OUTPUT_PINS:
                loads[net].append((inst, pin))
            if pin in OUTPUT_PINS or (inst == "PIN" and pin in inputs):
                driver.setdefault(net, (inst, pin))

    driven_twice = [net for net, terms in design["nets"].items()
                     if sum(1 for inst, pin in terms if pin in OUTPUT_PINS or (inst == "PIN" and pin in inputs)) > 1]
    check.expect(not driven_twice, "one driver a net", f"{len(driven_twice)} nets with more" +
                 (f", such as {driven_twice[0]}" if driven_twice else ""))

    def domain(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for term, pin in design["nets"][net] if term == "PIN"]
            if ports:
                return ports[0]
            source, pin = driver.get(net, (None, None))
            if source is None:
                return None
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None

    def next_element(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SCD" or (pin == "D" and masters.get(inst) == settings["lockup_cell"]):
                    found.append((inst, pin))
                elif pin == "A" and masters.get(inst, "").startswith("sg13g2_buf") and (inst, "X") in net_of:
                    pending.append(net_of[(inst, "X")])
        return found

    first_stages = {f"{name}.{settings['synchronizer_stages'][0]}" for name in settings["synchronizers"]}
    seen = set()
    lengths = []
    problems = []
    for chain in range(int(settings["scan_chains"])):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops, last_flop, last_domain, lockups = 0, None, None, 0
        while net is not None:
            following = next_element(net)
            if len(following) != 1:
                problems.append(f"chain {chain} forks or stops after {flops} flops")
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                break
            if masters[inst] == settings["lockup_cell"]:
                lockups += 1
                net = net_of.get((inst, "Q"))
                continue
            clock = domain(inst)
            if last_domain is not None and clock != last_domain and lockups == 0:
                problems.append(f"chain {chain} passes from {last_domain} to {clock} at {inst} with no lockup latch")
            lockups = 0
            if inst in seen:
                problems.append(f"{inst} stands in two chains")
                break
            seen.add(inst)
            flops += 1
            last_flop, last_domain = inst, clock
            net = net_of.get((inst, "Q"))
        lengths.append(flops)
        if last_flop and re.sub(r"\$.*$", "", last_flop) in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer first stage {last_flop}")
    check.expect(not problems, "scan chains stitched", "; ".join(problems[:3]) or
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    check.expect(seen == scan_flops, "every scan flop on a chain", f"{len(seen)} of {len(scan_flops)}")
    check.expect(max(lengths) - min(lengths) <= max(2, max(lengths) // 100), "chains balanced",
                 " ".join(str(length) for length in lengths))

    print("floorplan check " + ("passed" if check.failures == 0 else f"failed: {check.failures} items"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
