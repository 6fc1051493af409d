#!/usr/bin/env python3
"""Holds both levels to the targets that sign-off does not measure."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import Report, parse_section, read_lef, statements  # noqa: E402

SLVT_SHARE_LIMIT = 32.0
PLANNED_CELLS = 19000 + 8 * 27000
TILE_COPIES = 8
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 12.0
IR_DROP_LIMIT_PCT = 3.0
NORTH_TILES = [f"u_tile_a{position}" for position in range(4)]
SOUTH_TILES = [f"u_tile_b{position}" for position in range(4)]
PIN_EDGES = [(re.compile(r"^cr_"), "west"), (re.compile(r"^dm_"), "east"), (re.compile(r"^s_axil_"), "north"),
             (re.compile(r"^(clk|rst_n|scan_en|scan_in|scan_out)(\[|$)"), "south")]
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|SL|R))\s+\S+\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(\.", re.M)
CLOCK_LIMIT = re.compile(r"^\s*set_max_transition\b.*-clock_path\s+([-0-9.eE]+)", re.M)
WORST_SLEW = re.compile(r"worst slew ([-0-9.]+) at (\S+) \((\w+)\), limit (\S+)")
CLOCK_HEADING = re.compile(r"^(\S+), mode (\w+), corner (\w+):")
CLOCK_MODES = ("func", "shift")
CLOCK_CORNERS = ("ss", "tt", "ff")


def count_cells(path):
    """Standard cells by threshold flavour, and instances of other cells by name."""
    with open(path) as netlist:
        text = netlist.read()
    flavours = {"L": 0, "SL": 0, "R": 0}
    for _, flavour in CELL.findall(text):
        flavours[flavour] += 1
    others = {}
    for master in INSTANCE.findall(text):
        if "_ASAP7_75t_" not in master:
            others[master] = others.get(master, 0) + 1
    return flavours, others


def read_placement(path):
    """Die, placed components and signal pins of a DEF, without its nets."""
    design = {"units": 1000, "die": None, "components": {}, "masters": {}, "pins": {}, "nets": {},
              "special_layers": set()}
    section, body = None, []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and words[1] == section:
                    if section == "PINS":
                        parse_section(design, section, body)
                    else:
                        read_components(design, body)
                    section, body = None, []
                else:
                    body.append(line.strip())
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
    return design


def read_components(design, body):
    for words in statements(body):
        design["masters"][words[0]] = words[1]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                design["components"][words[0]] = {"master": words[1], "x": int(words[index + 2]),
                                                  "y": int(words[index + 3]), "orient": words[index + 5]}
                break


def outline(report, arguments):
    try:
        macros, _, _ = read_lef([arguments.tech_lef] + arguments.sc_lef + arguments.macro_lefs)
        design = read_placement(arguments.top_def)
    except (OSError, ValueError, IndexError) as error:
        report.check("top outline", False, f"cannot read the layout: {error}")
        return
    units = design["units"]
    components = design["components"]

    # masters of the top's cells, from the top's own LEFs
    masters_in_lefs(report, "top", list(design["masters"].values()), macros,
                    f"{len(arguments.sc_lef)} cell and {len(arguments.macro_lefs)} macro libraries")
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / units, (y2 - y1) / units
    report.check("top outline 2:1", abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1")

    def box(name):
        component = components[name]
        size = macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        return (component["x"], component["y"], component["x"] + round(size[0] * units),
                component["y"] + round(size[1] * units))

    # tile rows
    missing = [name for name in NORTH_TILES + SOUTH_TILES if name not in components]
    if missing:
        report.check("tile rows", False, f"not placed: {', '.join(missing)}")
        return
    rows = {"north": (NORTH_TILES, "FS"), "south": (SOUTH_TILES, "N")}
    faults = []
    for row, (names, orient) in rows.items():
        turned = [name for name in names if components[name]["orient"] != orient]
        if turned:
            faults.append(f"{', '.join(turned)} not {'MX' if orient == 'FS' else 'R0'}")
        if len({components[name]["y"] for name in names}) != 1:
            faults.append(f"{row} row not level")
        xs = [components[name]["x"] for name in names]
        if xs != sorted(xs) or len(set(xs)) != len(xs):
            faults.append(f"{row} row not in order from the west")
    if components[NORTH_TILES[0]]["y"] <= components[SOUTH_TILES[0]]["y"]:
        faults.append("carrier A row not north of carrier B")
    report.check("tile rows", not faults, "; ".join(faults) or
                 f"{', '.join(NORTH_TILES)} MX at y {components[NORTH_TILES[0]]['y'] / units:g} um, "
                 f"{', '.join(SOUTH_TILES)} R0 at y {components[SOUTH_TILES[0]]['y'] / units:g} um")

    # channels between the tiles of a row
    cells = [(name, box(name)) for name, component in components.items()
             if "_ASAP7_75t_" in component["master"] and component["master"] in macros]
    widths, crowded = [], []
    for names, _ in rows.values():
        for west, east in zip(names, names[1:]):
            west_box, east_box = box(west), box(east)
            gap = (east_box[0] - west_box[2]) / units
            widths.append(gap)
            channel = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
            inside = [name for name, cell in cells
                      if cell[0] < channel[2] and cell[2] > channel[0] and cell[1] < channel[3] and cell[3] > channel[1]]
            if inside:
                crowded.append(f"{len(inside)} cells between {west} and {east}")
    report.check("channels between tiles", all(0 < gap <= CHANNEL_LIMIT_UM for gap in widths) and not crowded,
                 f"{min(widths):.3f} to {max(widths):.3f} um wide (limit {CHANNEL_LIMIT_UM:g})"
                 + (f", {'; '.join(crowded)}" if crowded else ", no cells"))

    # memories
    memories = [name for name, component in components.items() if component["master"].startswith("fakeregfile")]
    west_edge = min(box(name)[0] for name in NORTH_TILES + SOUTH_TILES)
    faults = [f"{name} is {components[name]['orient']}" for name in memories if components[name]["orient"] != "FN"]
    faults += [f"{name} reaches past the first tile column" for name in memories if box(name)[2] > west_edge]
    report.check("SRAMs MY in the west column", len(memories) == 4 and not faults,
                 f"{len(memories)} SRAMs" + (f", {'; '.join(faults)}" if faults else ""))

    # pins by edge
    counts, misplaced, unassigned = {}, [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((edge for pattern, edge in PIN_EDGES if pattern.search(name)), None)
        if edge is None:
            unassigned.append(name)
            continue
        counts[edge] = counts.get(edge, 0) + 1
        on_edge = {"west": lambda shape: shape[0] == x1, "east": lambda shape: shape[2] == x2,
                   "north": lambda shape: shape[3] == y2, "south": lambda shape: shape[1] == y1}[edge]
        if not pin["shapes"] or not all(on_edge(shape[1]) for shape in pin["shapes"]):
            misplaced.append(f"{name} off the {edge} edge")
    report.check("pins on their edges", not misplaced and not unassigned and len(counts) == 4,
                 ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("west", "east", "north", "south"))
                 + (f"; {', '.join(misplaced[:4])}" if misplaced else "")
                 + (f"; no edge for {', '.join(unassigned[:4])}" if unassigned else ""))


def masters_in_lefs(report, level, masters, macros, libraries):
    """Every cell's master among the level's own LEF macros."""
    unknown = {}
    for master in masters:
        if master not in macros:
            unknown[master] = unknown.get(master, 0) + 1
    if unknown:
        text = "no LEF gives " + ", ".join(f"{name} ({count} {'cell' if count == 1 else 'cells'})"
                                           for name, count in sorted(unknown.items()))
    else:
        text = f"{len(masters):,} cells of {len(set(masters))} masters, LEFs of {libraries}"
    report.check(f"{level} cell masters in its LEFs", bool(masters) and not unknown, text)


def tile_masters(report, arguments):
    try:
        macros, _, _ = read_lef([arguments.tech_lef] + arguments.tile_sc_lef)
        with open(arguments.tile_netlist) as netlist:
            masters = INSTANCE.findall(netlist.read())
    except (OSError, ValueError, IndexError) as error:
        report.check("tile cell masters in its LEFs", False, f"cannot read the netlist or LEFs: {error}")
        return
    masters_in_lefs(report, "tile", masters, macros, f"{len(arguments.tile_sc_lef)} cell libraries")


def cell_targets(report, arguments):
    counts = {}
    for level, path in (("vnle_tile", arguments.tile_netlist), ("vnle_top", arguments.top_netlist)):
        try:
            counts[level] = count_cells(path)
        except OSError as error:
            report.check(f"SLVT share of {level}", False, f"no netlist: {error}")
            continue
        flavours, _ = counts[level]
        total = sum(flavours.values())
        share = 100.0 * flavours["SL"] / total if total else 100.0
        report.check(f"SLVT share of {level}", total > 0 and share <= SLVT_SHARE_LIMIT,
                     f"{flavours['SL']} of {total} cells, {share:.1f}% (limit {SLVT_SHARE_LIMIT:g}%), in {path}")
    if len(counts) < 2:
        report.check("total cell count", False, "a netlist is missing")
        return
    tile_cells = sum(counts["vnle_tile"][0].values())
    top_cells = sum(counts["vnle_top"][0].values())
    copies = counts["vnle_top"][1].get("vnle_tile", 0)
    total = top_cells + copies * tile_cells
    report.check("total cell count", copies == TILE_COPIES,
                 f"{top_cells:,} at the top and {copies} x {tile_cells:,} in the tiles, {total:,} in all, "
                 f"{100.0 * total / PLANNED_CELLS:.0f}% of the planned {PLANNED_CELLS:,}")


def rail_drops(path):
    with open(path) as stream:
        result = json.load(stream)
    check = result["checks"]["ir"]
    if "ir_drop_pct" not in result["figures"]:
        raise ValueError("no figure ir_drop_pct")
    drops = {}
    for item in check["items"]:
        if item["name"].startswith("drop/"):
            match = re.match(r"([-0-9.eE]+) %", item["text"])
            if match is None:
                raise ValueError(f"unread item {item['name']}: {item['text']}")
            drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError("no drop per rail")
    return drops


def ir_target(report, arguments):
    levels = {}
    for level, path in (("vnle_tile", arguments.tile_report), ("vnle_top", arguments.top_report)):
        try:
            levels[level] = rail_drops(path)
        except (OSError, KeyError, ValueError, TypeError) as error:
            report.check(f"IR drop of {level}", False, f"no figure in {path}: {error}")
    if len(levels) < 2:
        return
    rails = sorted(set(levels["vnle_tile"]) | set(levels["vnle_top"]))
    for rail in rails:
        if rail not in levels["vnle_tile"] or rail not in levels["vnle_top"]:
            report.check(f"IR drop on {rail}", False, "figure of one level missing")
            continue
        tile, top = levels["vnle_tile"][rail], levels["vnle_top"][rail]
        report.check(f"IR drop on {rail}", tile + top <= IR_DROP_LIMIT_PCT,
                     f"{top:.3f}% at the top and {tile:.3f}% in a tile, {tile + top:.3f}% (limit {IR_DROP_LIMIT_PCT:g}%)")


def clock_slews(paths):
    """Worst clock-pin slew of each clock, by mode and corner, from the flow's clock reports."""
    worst = {}
    for path in paths:
        heading = None
        with open(path) as stream:
            for line in stream:
                match = CLOCK_HEADING.match(line)
                if match:
                    heading = match.groups()
                    continue
                match = WORST_SLEW.search(line)
                if match:
                    if heading is None:
                        raise ValueError(f"{path}: worst slew without a clock heading")
                    clock, mode, corner = heading
                    slew, pin = float(match.group(1)), match.group(2)
                    key = (mode, corner)
                    if key not in worst or slew > worst[key][0]:
                        worst[key] = (slew, pin, clock)
                    heading = None
    return worst


def clock_slew_target(report, arguments):
    for level, constraints, reports in (("vnle_tile", arguments.tile_sdc, arguments.tile_clock_reports),
                                        ("vnle_top", arguments.top_sdc, arguments.top_clock_reports)):
        limits = []
        for path in constraints:
            with open(path) as stream:
                limits += [float(value) for value in CLOCK_LIMIT.findall(stream.read())]
        if not limits:
            print(f"INFO clock-pin slew of {level}: no SDC sets a max transition on clock paths")
            continue
        limit = min(limits)
        try:
            worst = clock_slews(reports)
        except (OSError, ValueError) as error:
            report.check(f"clock-pin slew of {level}", False, f"cannot read the clock reports: {error}")
            continue
        for mode in CLOCK_MODES:
            for corner in CLOCK_CORNERS:
                name = f"clock-pin slew of {level}, mode {mode}, corner {corner}"
                if (mode, corner) not in worst:
                    report.check(name, False, f"limit {limit:g} ps set, but no clock report of this mode and corner "
                                 f"among {len(reports)} reports")
                    continue
                slew, pin, clock = worst[(mode, corner)]
                report.check(name, slew <= limit, f"worst {slew:.1f} ps at {pin} on {clock} (limit {limit:g})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sc-lef", nargs="+", required=True, help="the top's cell LEFs")
    parser.add_argument("--tile-sc-lef", nargs="+", required=True, help="the tile's cell LEFs")
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--tile-report", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--top-report", required=True, help="sign-off report.json of the top")
    parser.add_argument("--tile-sdc", nargs="+", required=True)
    parser.add_argument("--top-sdc", nargs="+", required=True)
    parser.add_argument("--tile-clock-reports", nargs="*", default=[])
    parser.add_argument("--top-clock-reports", nargs="*", default=[])
    arguments = parser.parse_args()

    report = Report()
    cell_targets(report, arguments)
    tile_masters(report, arguments)
    outline(report, arguments)
    ir_target(report, arguments)
    clock_slew_target(report, arguments)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
