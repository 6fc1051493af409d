#!/usr/bin/env python3
"""Holds a placed tile and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

UTILIZATION_TARGET = 58.0
UTILIZATION_TOLERANCE = 1.0
SQUARE_TOLERANCE = 0.01
CLOCK_PIN = "clk"
CLOCK_TOLERANCE_UM = 2.0
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
SCAN_CHAINS = 4
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(DFF|SDF)")
SPARE = re.compile(r"^spare_c\d+_")


def read_lef(paths):
    """Macro sizes, classes and pin directions, site sizes and layer order."""
    macros, sites, layers = {}, {}, []
    for path in paths:
        macro = pin = site = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] in ("ROUTING", "CUT"):
                    if layer not in layers:
                        layers.append(layer)
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "SIZE" and macro is not None and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "CLASS" and macro is not None and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros, sites, layers


def statements(lines):
    """DEF section body split into statements that begin with '-'."""
    text = " " + " ".join(lines)
    for part in text.split(" - ")[1:]:
        yield part.replace("\\", "").rstrip(" ;").split()


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set()}
    section, body = None, []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and words[1] == section:
                    parse_section(design, section, body)
                    section, body = None, []
                else:
                    body.append(line.strip())
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]) * int(words[9]), "step": int(words[11])})
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
    return design


def parse_section(design, section, body):
    for words in statements(body):
        name = words[0]
        if section == "COMPONENTS":
            status = next((word for word in words if word in ("PLACED", "FIXED")), None)
            design["components"][name] = {"master": words[1], "placed": status is not None}
        elif section == "PINS":
            pin = {"use": "SIGNAL", "shapes": []}
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            shapes, location = [], None
            index = 0
            while index < len(words):
                if words[index] == "LAYER":
                    numbers = [int(word) for word in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", word)]
                    shapes.append((words[index + 1], numbers[:4]))
                elif words[index] in ("PLACED", "FIXED", "COVER"):
                    location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    pin["shapes"].extend(place_shape(layer, rect, location) for layer, rect in shapes)
                    shapes = []
                index += 1
            design["pins"][name] = pin
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[1:]))
            design["nets"][name] = connections
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])


def place_shape(layer, rect, location):
    x, y, orient = location
    x1, y1, x2, y2 = rect
    corners = {"N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
               "E": [(y1, -x1), (y2, -x2)], "W": [(-y1, x1), (-y2, x2)],
               "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
               "FE": [(y1, x1), (y2, x2)], "FW": [(-y1, -x1), (-y2, -x2)]}[orient]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return layer, (min(xs), min(ys), max(xs), max(ys))


class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def utilization(design, macros, sites):
    units = design["units"]
    core = 0.0
    for row in design["rows"]:
        width, height = sites[row["site"]]
        core += row["count"] * width * height
    cells = spares = 0.0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if "WELLTAP" in macro["class"] or "ENDCAP" in macro["class"]:
            continue
        if SPARE.match(name):
            spares += macro["size"][0] * macro["size"][1]
        else:
            cells += macro["size"][0] * macro["size"][1]
    return 100.0 * cells / core, core, units, 100.0 * spares / core


def layer_range(layers, low, high):
    routing = [layer for layer in layers if re.fullmatch(r"M\d+", layer)]
    return routing[routing.index(low):routing.index(high) + 1]


def trace_chains(design, macros, chains, excluded):
    """Follow each chain from scan_in[k] through buffers and inverters to scan_out[k]."""
    loads = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN" or macros[design["components"][owner]["master"]]["pins"].get(pin) != "OUTPUT":
                loads.setdefault(net, []).append((owner, pin))
    output_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN":
                direction = macros[design["components"][owner]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    output_net[(owner, pin)] = net

    def successors(net):
        found, seen, stack = [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = design["components"][owner]["master"]
                if pin == "SI":
                    found.append((owner, pin))
                elif PASS_THROUGH.match(master):
                    outputs = [net for (inst, _), net in output_net.items() if inst == owner]
                    stack.extend(outputs)
        return found

    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pin_net[pin] = net
    qn_net = {inst: net for (inst, pin), net in output_net.items() if pin == "QN"}

    lengths, on_chain, problems = [], {}, []
    for chain in range(chains):
        start = pin_net.get(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        length, net = 0, start
        while True:
            found = successors(net)
            if len(found) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops ({len(found)} successors)")
                break
            owner, pin = found[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if owner in on_chain:
                problems.append(f"{owner} is on chains {on_chain[owner]} and {chain}")
                break
            on_chain[owner] = chain
            length += 1
            net = qn_net.get(owner)
            if net is None:
                problems.append(f"chain {chain} stops at {owner}, whose QN drives nothing")
                break
        lengths.append(length)

    flops = [name for name, component in design["components"].items() if FLOP.match(component["master"])]
    expected = [name for name in flops if not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    missing = [name for name in expected if name not in on_chain]
    stray = [name for name in on_chain if name not in expected]
    return lengths, len(expected), missing, stray, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the floorplan and scan swap")
    arguments = parser.parse_args()

    macros, sites, layers = read_lef([os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split())
    placed = read_def(arguments.placed)
    floorplan = read_def(arguments.floorplan_def)
    report = Report()
    units = placed["units"]

    # outline
    x1, y1, x2, y2 = placed["die"]
    width, height = (x2 - x1) / units, (y2 - y1) / units
    report.check("square outline", abs(width - height) <= SQUARE_TOLERANCE * max(width, height),
                 f"{width:.3f} x {height:.3f} um")
    row_height = sites[placed["rows"][0]["site"]][1]
    row_count = height / row_height
    report.check("even height in rows", abs(row_count - round(row_count)) < 1e-6 and round(row_count) % 2 == 0,
                 f"{row_count:.2f} rows of {row_height} um, {len(placed['rows'])} in the core")

    # the released core, which the chip's floorplan holds
    site_width = sites[placed["rows"][0]["site"]][0]
    core_sites = {row["count"] for row in placed["rows"]}
    wanted = (int(os.environ["CORE_SITES"]), int(os.environ["CORE_ROWS"]))
    report.check("core as released", core_sites == {wanted[0]} and len(placed["rows"]) == wanted[1],
                 f"{len(placed['rows'])} rows of {', '.join(str(count) for count in sorted(core_sites))} sites "
                 f"({site_width} um), wanted {wanted[1]} rows of {wanted[0]}")

    # utilization
    setting = float(os.environ["CORE_UTILIZATION"])
    report.check("utilization setting", setting == UTILIZATION_TARGET, f"CORE_UTILIZATION = {setting:g}")
    planned, core, _, spares = utilization(floorplan, macros, sites)
    report.check("utilization after scan swap", abs(planned - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"{planned:.2f}% of {core:.1f} um2 core, spare cells aside")
    print(f"INFO spare cells: {spares:.2f}% of the core, {planned + spares:.2f}% with the design's cells")
    final, _, _, spares = utilization(placed, macros, sites)
    print(f"INFO utilization after placement and repair: {final:.2f}%, {final + spares:.2f}% with the spare cells")

    # pins
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_north = [name for name, pin in signal_pins.items()
                 if not pin["shapes"] or any(shape[1][3] != y2 for shape in pin["shapes"])]
    report.check("signal pins on the north edge", not off_north and len(signal_pins) > 0,
                 f"{len(signal_pins) - len(off_north)} of {len(signal_pins)}"
                 + (f", off: {', '.join(sorted(off_north)[:8])}" if off_north else ""))
    clock = signal_pins.get(CLOCK_PIN, {"shapes": []})
    if clock["shapes"]:
        centre = (clock["shapes"][0][1][0] + clock["shapes"][0][1][2]) / 2 / units
        offset = centre - (x1 + x2) / 2 / units
        report.check("clk at the middle of the north edge",
                     abs(offset) <= CLOCK_TOLERANCE_UM and clock["shapes"][0][1][3] == y2,
                     f"{offset:+.3f} um from the middle")
    else:
        report.check("clk at the middle of the north edge", False, "clk is not placed")

    # layers
    low, high = os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"]
    allowed = layer_range(layers, "M1", TOP_LAYER)
    report.check("routing layers", low in allowed and high == TOP_LAYER, f"{low} to {high}")
    used = {shape[0] for pin in placed["pins"].values() for shape in pin["shapes"]}
    used |= {layer for layer in placed["special_layers"] if re.fullmatch(r"M\d+", layer)}
    report.check("no metal above the top layer", used <= set(allowed), ", ".join(sorted(used)))
    supply = {name: pin for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {shape[0] for pin in supply.values() for shape in pin["shapes"]}
    uses = {pin["use"] for pin in supply.values()}
    report.check("supply pins on M6", supply_layers == {SUPPLY_LAYER} and uses == {"POWER", "GROUND"},
                 f"{', '.join(sorted(supply))} on {', '.join(sorted(supply_layers))}")

    # scan
    chains = int(os.environ["SCAN_CHAINS"])
    excluded = os.environ.get("SCAN_EXCLUDE", "").split()
    lengths, expected, missing, stray, problems = trace_chains(placed, macros, chains, excluded)
    report.check("four scan chains", chains == SCAN_CHAINS and not problems,
                 f"{chains} chains" + (f", {'; '.join(problems[:4])}" if problems else ""))
    report.check("balanced chains", lengths and max(lengths) - min(lengths) <= 1,
                 ", ".join(str(length) for length in lengths))
    report.check("every flop on a chain", not missing and not stray,
                 f"{expected - len(missing)} of {expected} flops"
                 + (f", missing {', '.join(missing[:4])}" if missing else "")
                 + (f", excluded but stitched {', '.join(stray[:4])}" if stray else ""))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
