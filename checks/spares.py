#!/usr/bin/env python3
"""Spare cells of a level: ties, placement, reach and revision bits, held from stage to stage."""

import argparse
import fnmatch
import os
import re
import sys

import numpy

SPARE = re.compile(r"spare_c(\d{2,3})_([a-z]+)(\d+)")
TIE = re.compile(r"spare_c(\d{2,3})_tie")
KIND = re.compile(r"[a-z]+")
CHAIN_PINS = ("SI", "SE", "QN")
SUPPLY_USES = ("POWER", "GROUND")
ROTATED = ("E", "W", "FE", "FW")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                    "PINPROPERTIES", "SCANCHAINS", "FILLS", "SLOTS", "STYLES", "COMPONENTMASKSHIFT")
FAULTS_SHOWN = 10
UNKNOWN_KINDS = ("mux", "maj", "latch", "dly")


def read_lef(paths):
    """Sizes and pins of the cell masters, and the site sizes, in microns."""
    masters, sites = {}, {}
    for path in paths:
        macro = macro_name = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro_name, macro, pin = words[1], {"size": None, "pins": {}}, None
                    masters[macro_name] = macro
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and macro is not None and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "PIN" and macro is not None:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro_name:
                        macro = macro_name = None
                    elif site is not None and words[1] == site:
                        site = None
    for macro in masters.values():
        signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
        macro["inputs"] = [name for name, pin in signals.items() if pin["direction"] == "INPUT"]
        macro["outputs"] = [name for name, pin in signals.items() if pin["direction"] in ("OUTPUT", "INOUT")]
        clocked = any(pin["use"] == "CLOCK" for pin in signals.values())
        macro["gate"] = clocked and "GCLK" in signals
        macro["sequential"] = clocked and not macro["gate"]
    return masters, sites


class Layout:
    """Rows, components, ports and net connections of a DEF, with its routing left out."""

    def __init__(self, path):
        self.path = path
        self.name = os.path.basename(path)
        self.units = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.uses = {}
        self.connections = {}

    def connect(self, net, component, pin):
        self.nets[net].append((component, pin))
        if component != "PIN":
            self.connections.setdefault(component, {})[pin] = net


def statements(handle, section, kind):
    """Word lists of a DEF section's statements up to its END, each ended by ';' and begun by '-'."""
    words = []
    for line in handle:
        if line.startswith(f"END {section}"):
            return
        words.extend(line.split())
        if not words or words[-1] != ";":
            continue
        if words[0] != "-" or (kind == "component" and len(words) < 4):
            raise ValueError(f"{kind} statement '{' '.join(words)[:80]}'")
        yield words
        words = []
    raise ValueError(f"no END {section}")


def read_components(handle, layout):
    for words in statements(handle, "COMPONENTS", "component"):
        status, x, y, orient = "UNPLACED", None, None, None
        for index in range(3, len(words)):
            if words[index] in ("PLACED", "FIXED", "COVER"):
                status, x, y, orient = words[index], int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        layout.components[words[1].replace("\\", "")] = (words[2], status, x, y, orient)


def read_pins(handle, layout):
    for words in statements(handle, "PINS", "pin"):
        net = words[words.index("NET") + 1].replace("\\", "") if "NET" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layout.ports[words[1].replace("\\", "")] = (net, use)


def read_nets(handle, layout):
    name, connecting = None, False
    for line in handle:
        text = line.strip()
        if not text:
            continue
        if text.startswith("NEW"):
            if text.endswith(";"):
                name = None
            continue
        if text.startswith("END NETS"):
            if name is not None:
                raise ValueError(f"net {name} has no end")
            return
        words = text.split()
        index = 0
        if words[0] == "-":
            name, connecting, index = words[1].replace("\\", ""), True, 2
            layout.nets[name] = []
        elif name is None:
            raise ValueError(f"net statement '{text[:80]}'")
        while index < len(words):
            word = words[index]
            if connecting and word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise ValueError(f"connection of net {name} in '{text[:80]}'")
                layout.connect(name, words[index + 1].replace("\\", ""), words[index + 2].replace("\\", ""))
                index += 4
                continue
            if word == "+":
                connecting = False
                if index + 2 < len(words) and words[index + 1] == "USE":
                    layout.uses[name] = words[index + 2]
                elif index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    break
            index += 1
        if words[-1] == ";":
            name = None
    raise ValueError("no END NETS")


def read_def(path):
    layout = Layout(path)
    declared, ended = {}, False
    readers = {"COMPONENTS": (read_components, layout.components), "PINS": (read_pins, layout.ports),
               "NETS": (read_nets, layout.nets)}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout.units = int(words[3])
            elif key == "ROW":
                layout.rows.append(read_row(words))
            elif key in readers and len(words) == 3:
                declared[key] = int(words[1])
                readers[key][0](handle, layout)
            elif key in SKIPPED_SECTIONS:
                for skipped in handle:
                    if skipped.startswith("END " + key):
                        break
                else:
                    raise ValueError(f"no END {key}")
            elif key == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
    if not ended:
        raise ValueError("no END DESIGN, the file is cut short")
    if layout.units is None:
        raise ValueError("no UNITS")
    for key, (_, table) in readers.items():
        if key not in declared:
            raise ValueError(f"no {key} section")
        if declared[key] != len(table):
            raise ValueError(f"{key} declares {declared[key]} and holds {len(table)}")
    return layout


def read_row(words):
    try:
        columns, lines, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            index = words.index("DO")
            columns, lines = int(words[index + 1]), int(words[index + 3])
        if "STEP" in words:
            index = words.index("STEP")
            step_x, step_y = int(words[index + 1]), int(words[index + 2])
        return {"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5], "columns": columns,
                "lines": lines, "step_x": step_x, "step_y": step_y}
    except (ValueError, IndexError):
        raise ValueError(f"row '{' '.join(words)}'")


def read_cells(text):
    """Kinds of a level from its 'kind:master:count' list, in the order given."""
    kinds = {}
    for word in text.split():
        parts = word.split(":")
        if len(parts) != 3 or not KIND.fullmatch(parts[0]) or not parts[2].isdigit() or int(parts[2]) < 1:
            raise ValueError(f"'{word}' is not kind:master:count with a lowercase kind and a count of 1 or more")
        if parts[0] in kinds:
            raise ValueError(f"kind {parts[0]} is given twice")
        kinds[parts[0]] = {"master": parts[1], "count": int(parts[2])}
    if not kinds:
        raise ValueError("no spare kinds given")
    return kinds


def read_value(text):
    """Bits of the revision value, bit 0 first, from a binary string or list given with the highest bit first."""
    digits = "".join(text.split()).replace("_", "")
    if "'" in digits:
        width, _, digits = digits.partition("'")
        if not digits.lower().startswith("b"):
            raise ValueError(f"revision value '{text}' is not binary")
        digits = digits[1:]
    if not digits or set(digits) - {"0", "1"}:
        raise ValueError(f"revision value '{text}' is not a string of 0 and 1")
    return [int(digit) for digit in reversed(digits)]


def hierarchy_name(name):
    return name.replace("\\", "").replace("/", ".")


def revision_cells(text, bits, layout):
    """Both tie cells of each revision bit, bit 0 first, as names in the layout or None.

    The cells are given as one path with [i] or {i} for the bit, as one path for each bit, or as a pattern of the
    wrapper's path, which then takes its bit from the last index in that path.
    """
    cells = {}
    for name in layout.components:
        wrapper, _, tie = hierarchy_name(name).rpartition(".")
        if tie in ("u_tie_low", "u_tie_high"):
            cells.setdefault(wrapper, {"u_tie_low": None, "u_tie_high": None})[tie] = name
    words = [hierarchy_name(word).rstrip(".") for word in text.split()]
    if len(words) == 1 and ("[i]" in words[0] or "{i}" in words[0]):
        words = [words[0].replace("[i]", f"[{bit}]").replace("{i}", str(bit)) for bit in range(bits)]
    elif len(words) == 1 and bits > 1:
        pattern = re.sub(r"([\[\]])", r"[\1]", words[0])
        found = {}
        for wrapper in cells:
            if fnmatch.fnmatchcase(wrapper, pattern) or fnmatch.fnmatchcase(wrapper, "*." + pattern):
                index = re.findall(r"\[(\d+)\]", wrapper)
                found.setdefault(int(index[-1]) if index else None, []).append(wrapper)
        if sorted(found) != list(range(bits)) or any(len(group) > 1 for group in found.values()):
            listed = ", ".join(sorted(wrapper for group in found.values() for wrapper in group)) or "none"
            raise ValueError(f"the wrappers that match {words[0]} are not bits 0 to {bits - 1}: {listed}")
        words = [found[bit][0] for bit in range(bits)]
    if len(words) != bits:
        raise ValueError(f"{len(words)} revision cells for a value of {bits} bits")
    return [(word, cells.get(word, {"u_tie_low": None, "u_tie_high": None})) for word in words]


class Report:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def item(self, name, faults, detail):
        if not faults:
            self.lines.append(f"PASS {name}: {detail}")
            return
        self.failed += 1
        self.lines += [f"FAIL {name}: {fault}" for fault in faults[:FAULTS_SHOWN]]
        if len(faults) > FAULTS_SHOWN:
            self.lines.append(f"FAIL {name}: {len(faults) - FAULTS_SHOWN} more")

    def flush(self):
        print("\n".join(self.lines))
        self.lines = []


class Spares:
    """Spare and tie cells of a layout, by cluster and kind, and the names that follow no convention."""

    def __init__(self, layout, kinds):
        self.clusters, self.misnamed, self.unknown = {}, [], []
        self.kind_of, self.cluster_of = {}, {}
        for name in sorted(layout.components):
            if not name.startswith("spare_"):
                continue
            spare, tie = SPARE.fullmatch(name), TIE.fullmatch(name)
            if tie:
                self.cluster(tie.group(1))["tie"] = name
            elif spare and spare.group(2) in kinds:
                number, kind = spare.group(1), spare.group(2)
                self.cluster(number)["spares"].setdefault(kind, []).append((int(spare.group(3)), name))
                self.kind_of[name], self.cluster_of[name] = kind, number
            elif spare:
                self.unknown.append((name, spare.group(2)))
            else:
                self.misnamed.append(name)
        self.spares = sorted(self.kind_of)
        self.ties = sorted(cluster["tie"] for cluster in self.clusters.values() if cluster["tie"])

    def cluster(self, number):
        return self.clusters.setdefault(number, {"tie": None, "spares": {}})


def cell_box(layout, masters, name):
    master, _, x, y, orient = layout.components[name]
    width, height = masters[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x, y, width * layout.units, height * layout.units


def clock_nets(layout, masters, clock_ports):
    """Nets that the DEF marks as clock, and every net reached from a clock port through buffers and gates."""
    found = {net for net, use in layout.uses.items() if use == "CLOCK"}
    missing = [port for port in clock_ports if port not in layout.ports or layout.ports[port][0] is None]
    for port, (net, use) in layout.ports.items():
        if net is not None and (port in clock_ports or use == "CLOCK"):
            found.add(net)
    pending = list(found)
    while pending:
        net = pending.pop()
        for component, pin in layout.nets.get(net, ()):
            if component == "PIN" or component not in layout.components:
                continue
            master = masters.get(layout.components[component][0])
            if master is None or master["sequential"] or pin not in master["inputs"]:
                continue
            for output in master["outputs"]:
                reached = layout.connections.get(component, {}).get(output)
                if reached is not None and reached not in found:
                    found.add(reached)
                    pending.append(reached)
    return found, missing


def site_centres(layout, sites):
    """Centres of every site of every row, as x positions grouped by y, in DEF units."""
    lines = {}
    for row in layout.rows:
        if row["site"] not in sites:
            raise ValueError(f"site {row['site']} is in no LEF")
        width, height = (size * layout.units for size in sites[row["site"]])
        columns = row["x"] + width / 2 + row["step_x"] * numpy.arange(row["columns"], dtype=float)
        for line in range(row["lines"]):
            lines.setdefault(row["y"] + height / 2 + row["step_y"] * line, []).append(columns)
    return {y: numpy.concatenate(parts) for y, parts in lines.items()}


def worst_distance(centres, spare_x, spare_y):
    """Largest Manhattan distance from a site centre to its nearest spare, and that site."""
    order = numpy.argsort(spare_x)
    spare_x, spare_y = numpy.asarray(spare_x, dtype=float)[order], numpy.asarray(spare_y, dtype=float)[order]
    count = len(spare_x)
    worst, where = -1.0, None
    for y, xs in centres.items():
        rise = numpy.abs(y - spare_y)
        from_left = numpy.minimum.accumulate(rise - spare_x)
        from_right = numpy.minimum.accumulate((rise + spare_x)[::-1])[::-1]
        left = numpy.searchsorted(spare_x, xs, side="right")
        right = numpy.searchsorted(spare_x, xs, side="left")
        distance = numpy.minimum(
            numpy.where(left > 0, xs + from_left[numpy.maximum(left - 1, 0)], numpy.inf),
            numpy.where(right < count, from_right[numpy.minimum(right, count - 1)] - xs, numpy.inf))
        index = int(numpy.argmax(distance))
        if distance[index] > worst:
            worst, where = float(distance[index]), (float(xs[index]), y)
    return worst, where


def spare_records(layout):
    records = {}
    for name, (master, _, x, y, orient) in layout.components.items():
        if name.startswith("spare_"):
            records[name] = (master, x, y, orient, tuple(sorted(layout.connections.get(name, {}).items())))
    return records


def compare_stages(earlier, later, units):
    faults = []
    for name, (master, x, y, orient, ties) in sorted(earlier[1].items()):
        if name not in later[1]:
            faults.append(f"{name} of {earlier[0]} is gone from {later[0]}")
            continue
        new_master, new_x, new_y, new_orient, new_ties = later[1][name]
        if new_master != master:
            faults.append(f"{name} is {master} in {earlier[0]} and {new_master} in {later[0]}")
        if (new_x, new_y, new_orient) != (x, y, orient):
            place = "unplaced" if x is None else f"({x / units:.3f}, {y / units:.3f}) {orient}"
            new_place = "unplaced" if new_x is None else f"({new_x / units:.3f}, {new_y / units:.3f}) {new_orient}"
            faults.append(f"{name} moved from {place} in {earlier[0]} to {new_place} in {later[0]}")
        if new_ties != ties:
            before = ", ".join(f"{pin} on {net}" for pin, net in ties) or "nothing"
            after = ", ".join(f"{pin} on {net}" for pin, net in new_ties) or "nothing"
            faults.append(f"{name} has {before} in {earlier[0]} and {after} in {later[0]}")
    return faults


def kind_faults(found, kinds):
    faults = []
    for number, cluster in sorted(found.clusters.items()):
        for kind, wanted in kinds.items():
            group = cluster["spares"].get(kind, [])
            if not group:
                faults.append(f"cluster {number} has no {kind}")
            elif sorted(index for index, _ in group) != list(range(wanted["count"])):
                indices = ", ".join(str(index) for index, _ in sorted(group))
                faults.append(f"cluster {number} has {kind} {indices}, not 0 to {wanted['count'] - 1}")
    return faults


def master_faults(layout, masters, found, kinds, tie_master):
    faults = []
    for name in found.spares + found.ties:
        master = layout.components[name][0]
        wanted = kinds[found.kind_of[name]]["master"] if name in found.kind_of else tie_master
        if master != wanted:
            faults.append(f"{name} is {master}, not {wanted}")
        elif master not in masters:
            faults.append(f"{name} is {master}, which no LEF gives")
    return faults


def pin_faults(layout, masters, found, clocks):
    """Faults of the spares' own pins, each under one item: ties, outputs, chains or clock."""
    faults = {"ties": [], "outputs": [], "chains": [], "clock": []}
    for name in found.spares:
        master = masters.get(layout.components[name][0])
        if master is None:
            continue
        tie_net = f"spare_c{found.cluster_of[name]}_lo"
        connected = layout.connections.get(name, {})
        for pin in master["inputs"]:
            net = connected.get(pin)
            if net == tie_net:
                continue
            if net is None:
                faults["ties"].append(f"{name} {pin} on no net, not {tie_net}")
            elif net in clocks:
                faults["clock"].append(f"{name} {pin} on clock net {net}")
            elif master["sequential"] and pin in CHAIN_PINS:
                faults["chains"].append(f"{name} on a chain ({pin} on net {net})")
            elif master["sequential"]:
                faults["chains"].append(f"{name} {pin} on net {net}, not {tie_net}")
            else:
                faults["ties"].append(f"{name} {pin} on net {net}, not {tie_net}")
        for pin in master["outputs"]:
            net = connected.get(pin)
            if net is None:
                continue
            if net in clocks:
                faults["clock"].append(f"{name} {pin} on clock net {net}")
            elif master["sequential"]:
                faults["chains"].append(f"{name} on a chain ({pin} on net {net})")
            else:
                faults["outputs"].append(f"{name} {pin} drives net {net}")
    return faults


def tie_net_faults(layout, masters, found):
    """Each cluster's tie cell on its net, and nothing on that net but the cluster's own cells."""
    faults = []
    for number, cluster in sorted(found.clusters.items()):
        tie_net, tie = f"spare_c{number}_lo", cluster["tie"]
        if tie is None:
            faults.append(f"cluster {number} has no tie cell spare_c{number}_tie")
        elif layout.components[tie][0] in masters:
            for pin in masters[layout.components[tie][0]]["outputs"]:
                net = layout.connections.get(tie, {}).get(pin)
                if net != tie_net:
                    faults.append(f"{tie} {pin} on {'no net' if net is None else 'net ' + net}, not {tie_net}")
        if tie_net not in layout.nets:
            faults.append(f"net {tie_net} is missing")
            continue

        # another cluster's cells are faults of their own pins
        for component, pin in layout.nets[tie_net]:
            member = SPARE.fullmatch(component) or TIE.fullmatch(component)
            if member and member.group(1) == number or component in found.cluster_of or component in found.ties:
                continue
            if component == "PIN":
                faults.append(f"{tie_net} carries the port {pin}, which is no spare of cluster {number}")
                continue
            master = masters.get(layout.components.get(component, ("",))[0])
            if master is not None and pin in master["outputs"]:
                faults.append(f"{tie_net} driven by {component} {pin}")
            else:
                faults.append(f"{tie_net} carries {component} {pin}, which is no spare of cluster {number}")
    return faults


def reach_items(report, level, layout, masters, sites, found, kinds, reach):
    """Worst distance of each kind, in microns, after one item line for each kind."""
    name = f"spare reach of {level}"
    distances = dict.fromkeys(kinds)
    try:
        centres = site_centres(layout, sites)
    except ValueError as error:
        report.item(name, [str(error)], "")
        return distances
    if not centres:
        report.item(name, ["the layout has no rows"], "")
        return distances
    units = layout.units
    for kind in kinds:
        placed = [spare for spare in found.spares if found.kind_of[spare] == kind
                  and layout.components[spare][0] in masters and layout.components[spare][2] is not None]
        if not placed:
            report.item(name, [f"no {kind} is placed"], "")
            continue
        boxes = [cell_box(layout, masters, spare) for spare in placed]
        worst, (x, y) = worst_distance(centres, [x + width / 2 for x, _, width, _ in boxes],
                                       [y + height / 2 for _, y, _, height in boxes])
        distances[kind] = worst / units
        where = f"({x / units:.3f}, {y / units:.3f}) um"
        if distances[kind] > reach + 1e-6:
            report.item(name, [f"{kind} {distances[kind]:.2f} um from the site at {where}, "
                               f"over the reach of {reach:g} um"], "")
        else:
            report.item(name, [], f"{kind} within {distances[kind]:.2f} um of every site, farthest at {where}, "
                                  f"reach {reach:g} um")
    return distances


def revision_items(report, level, layout, masters, cells_text, value):
    try:
        bits = revision_cells(cells_text, len(value), layout)
    except ValueError as error:
        report.item(f"revision bits of {level}", [str(error)], "")
        return
    for bit, ((wrapper, cells), state) in enumerate(zip(bits, value)):
        wanted, other = ("u_tie_high", "u_tie_low") if state else ("u_tie_low", "u_tie_high")
        faults, detail = [], ""
        if not any(cells.values()):
            faults.append(f"neither {wrapper}.u_tie_low nor {wrapper}.u_tie_high is in the layout")
        elif cells[wanted] is None:
            faults.append(f"{wrapper}.{wanted} is missing, and the value {state} needs it")
        for tie in (wanted, other):
            name = cells[tie]
            if name is None:
                continue
            master = masters.get(layout.components[name][0])
            if master is None or len(master["outputs"]) != 1:
                faults.append(f"{name} is {layout.components[name][0]}, not a tie cell of a LEF")
                continue
            pin = master["outputs"][0]
            net = layout.connections.get(name, {}).get(pin)
            readers = [entry for entry in layout.nets.get(net, ()) if entry != (name, pin)]
            if tie == wanted and not readers:
                faults.append(f"the read path is not on {tie} {pin}, which the value {state} needs")
            elif tie == wanted:
                detail = f"value {state} from {wrapper}.{tie} {pin} on net {net}"
            elif readers:
                faults.append(f"{tie} {pin} drives net {net}, and the value {state} needs it open")
        report.item(f"revision bit {bit} of {level}", faults, detail)


def stage_item(report, level, layout, stages, own):
    """Spares held over the stages up to the layout under check, which is the last of them."""
    paths = [os.path.realpath(path) for path in stages]
    if os.path.realpath(own) in paths:
        paths = paths[:paths.index(os.path.realpath(own))]
    faults, sequence = [], []
    for path in paths:
        try:
            sequence.append((os.path.basename(path), spare_records(read_def(path))))
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"cannot read {path}: {error}")
    sequence.append((layout.name, spare_records(layout)))
    for earlier, later in zip(sequence, sequence[1:]):
        faults += compare_stages(earlier, later, layout.units)
    held = [name for name, records in sequence if records]
    report.item(f"spares from stage to stage of {level}", faults,
                f"master, place and ties held over {', '.join(held)}" if len(held) > 1
                else f"no earlier stage with spares to hold {layout.name} to")


def print_summary(level, path, masters, found, kinds, tie_master, distances, reach):
    print(f"{level}: {len(found.clusters)} clusters in {path}, reach {reach:g} um")
    print(f"  {'kind':8} {'master':24} {'count':>6} {'area um2':>10} {'worst um':>9}")
    total_count, total_area = 0, 0.0
    for kind, master in [(kind, wanted["master"]) for kind, wanted in kinds.items()] + [("tie", tie_master)]:
        names = found.ties if kind == "tie" else [name for name in found.spares if found.kind_of[name] == kind]
        size = masters.get(master, {}).get("size")
        area = len(names) * size[0] * size[1] if size else 0.0
        worst = "" if distances.get(kind) is None else f"{distances[kind]:.2f}"
        total_count, total_area = total_count + len(names), total_area + area
        print(f"  {kind:8} {master:24} {len(names):6d} {area:10.3f} {worst:>9}")
    print(f"  {'total':8} {'':24} {total_count:6d} {total_area:10.3f}")


def check(arguments):
    level = arguments.level
    report = Report()
    try:
        kinds = read_cells(arguments.cells)
        if not arguments.tie:
            raise ValueError("no tie master given")
        reach = float(arguments.reach)
        if reach <= 0:
            raise ValueError(f"reach {arguments.reach} um")
        value = None
        if arguments.revision_cells is not None or arguments.revision_value is not None:
            if not arguments.revision_cells or not arguments.revision_value:
                raise ValueError("the revision bits need both their cells and their value")
            value = read_value(arguments.revision_value)
        masters, sites = read_lef(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        report.item(f"spare settings of {level}", [str(error)], "")
        report.flush()
        return 1
    try:
        layout = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        report.item(f"layout of {level}", [f"cannot read {arguments.def_file}: {error}"], "")
        report.flush()
        return 1
    found = Spares(layout, kinds)
    if not found.clusters and not found.misnamed and not found.unknown:
        report.item(f"spares of {level}", [f"none in {arguments.def_file}"], "")
        report.flush()
        return 1

    # names, kinds, masters and placement
    faults = [f"{name} does not read spare_cNN_<kind><i> or spare_cNN_tie" for name in found.misnamed]
    faults += [f"{name} is of no kind in the list ({kind})" for name, kind in found.unknown]
    report.item(f"spare names of {level}", faults, f"{len(found.spares)} spares and {len(found.ties)} tie cells")
    report.item(f"spare kinds of {level}", kind_faults(found, kinds),
                f"{len(found.clusters)} clusters, each with {len(kinds)} kinds")
    report.item(f"spare masters of {level}", master_faults(layout, masters, found, kinds, arguments.tie),
                "as the list gives")
    cells = found.spares + found.ties
    report.item(f"spare placement of {level}", [f"{name} is {layout.components[name][1]}, not FIXED"
                                                for name in cells if layout.components[name][1] != "FIXED"],
                f"{len(cells)} cells FIXED")

    # pins
    clocks, missing_ports = clock_nets(layout, masters, arguments.clock_ports)
    faults = pin_faults(layout, masters, found, clocks)
    inputs = sum(len(masters[layout.components[name][0]]["inputs"]) for name in found.spares
                 if layout.components[name][0] in masters)
    flops = sum(1 for name in found.spares if masters.get(layout.components[name][0], {}).get("sequential"))
    report.item(f"spare ties of {level}", faults["ties"] + tie_net_faults(layout, masters, found),
                f"{inputs} inputs of {len(found.clusters)} clusters on their own tie nets, "
                f"each driven by its tie cell")
    report.item(f"spare outputs of {level}", faults["outputs"], "every output open")
    report.item(f"spare flops off the chains of {level}", faults["chains"],
                f"{flops} flops with every input on their tie nets and QN open")
    report.item(f"spares off the clock tree of {level}",
                [f"clock port {port} is not in the layout" for port in missing_ports] + faults["clock"],
                f"no pin of a spare on the {len(clocks)} nets of the clock tree")

    distances = reach_items(report, level, layout, masters, sites, found, kinds, reach)
    if value is not None:
        revision_items(report, level, layout, masters, arguments.revision_cells, value)
    stage_item(report, level, layout, arguments.stages, arguments.def_file)

    print_summary(level, arguments.def_file, masters, found, kinds, arguments.tie, distances, reach)
    report.flush()
    if report.failed:
        print(f"FAIL spares of {level}: {report.failed} items failed")
        return 1
    print(f"PASS spares of {level}")
    return 0


# bad copies of a good layout
class Copy:
    def __init__(self):
        self.components = {}
        self.new_components = []
        self.new_pins = {}
        self.removed_pins = set()
        self.dropped_nets = set()

    def move_pin(self, component, pin, net):
        self.removed_pins.add((component, pin))
        self.new_pins.setdefault(net, []).append((component, pin))


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def name_pattern(name):
    return "".join(char if char.isalnum() or char == "_" else "\\\\?" + re.escape(char) for char in name)


def write_copy(source, target, copy, cut=None):
    """The source DEF with the copy's edits, or its first lines alone where cut is given."""
    with open(source) as handle:
        lines = handle.readlines()
    with open(target, "w") as output:
        if cut is not None:
            output.writelines(lines[:int(len(lines) * cut)])
            return
        removals = {}
        for component, pin in copy.removed_pins:
            removals.setdefault(component, []).append(re.compile(
                r"\(\s*" + name_pattern(component) + r"\s+" + name_pattern(pin) + r"\s*\)\s?"))
        applied = set()
        section, statement, dropping = None, [], False
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"] and len(words) == 3:
                section = "COMPONENTS"
                deleted = sum(1 for value in copy.components.values() if value is None)
                line = f"COMPONENTS {int(words[1]) + len(copy.new_components) - deleted} ;\n"
            elif words[:1] == ["NETS"] and len(words) == 3:
                section = "NETS"
                line = f"NETS {int(words[1]) - len(copy.dropped_nets)} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                output.writelines(f"    {text}\n" for text in copy.new_components)
                section = None
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "COMPONENTS":
                statement.append(line)
                if words and words[-1] == ";":
                    name = statement[0].split()[1].replace("\\", "")
                    if name in copy.components:
                        applied.add(name)
                        if copy.components[name] is not None:
                            output.write(f"    {copy.components[name]}\n")
                    else:
                        output.writelines(statement)
                    statement = []
                continue
            elif section == "NETS":
                plain = line.replace("\\", "")
                for component, patterns in removals.items():
                    if component in plain:
                        for pattern in patterns:
                            line = pattern.sub("", line)
                if words[:1] == ["-"]:
                    net = words[1].replace("\\", "")
                    dropping = net in copy.dropped_nets
                    applied.update({net} & copy.dropped_nets)
                    if net in copy.new_pins:
                        applied.add(net)
                        pins = " ".join(f"( {def_name(component)} {pin} )" for component, pin in copy.new_pins[net])
                        head, _, rest = line.partition(words[1])
                        line = f"{head}{words[1]} {pins}{rest}"
                if dropping:
                    dropping = not line.rstrip().endswith(";")
                    continue
            output.write(line)
    missed = (set(copy.components) | set(copy.new_pins) | copy.dropped_nets) - applied
    if missed:
        raise ValueError(f"{target}: no {', '.join(sorted(missed))} in {source}")


def plant(arguments):
    kinds = read_cells(arguments.cells)
    masters, sites = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    found = Spares(layout, kinds)
    clusters = found.clusters
    if not clusters:
        raise ValueError(f"no spares in {arguments.def_file} to plant faults beside")
    os.makedirs(arguments.output, exist_ok=True)
    clocks, _ = clock_nets(layout, masters, arguments.clock_ports)
    number = sorted(clusters)[0]
    cluster = clusters[number]
    tie_net = f"spare_c{number}_lo"

    def kind_master(kind):
        return masters[kinds[kind]["master"]]

    def first(kind):
        return sorted(cluster["spares"][kind])[0][1]

    def component_line(name, master, status, x, y, orient):
        return f"- {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orient} ;"

    logic = [kind for kind in kinds if kind in cluster["spares"] and not kind_master(kind)["sequential"]
             and kind_master(kind)["inputs"] and kind_master(kind)["outputs"]]
    flops = [kind for kind in kinds if kind in cluster["spares"] and kind_master(kind)["sequential"]]
    if not logic:
        raise ValueError(f"cluster {number} has no spare with an input and an output")
    spare = first(logic[0])
    spare_master = kind_master(logic[0])
    spare_input, spare_output = spare_master["inputs"][0], spare_master["outputs"][0]

    # a plain signal net with a driver and a load, a scan net and a clock net
    signal = scan = None
    for net in sorted(layout.nets):
        entries = layout.nets[net]
        if any(component == "PIN" or component.startswith("spare_") for component, _ in entries):
            continue
        cells = [(component, pin, masters.get(layout.components[component][0])) for component, pin in entries]
        if signal is None and net not in clocks and len(entries) >= 2 and layout.uses.get(net, "SIGNAL") == "SIGNAL":
            drivers = [(component, pin) for component, pin, master in cells
                       if master and not master["sequential"] and pin in master["outputs"]]
            loads = [(component, pin) for component, pin, master in cells
                     if master and not master["sequential"] and pin in master["inputs"]]
            if drivers and loads:
                signal = (net, drivers[0], loads[0])
        if scan is None and net not in clocks and any(pin == "SI" and master and master["sequential"]
                                                      for _, pin, master in cells):
            scan = net
        if signal and scan:
            break
    clock = next((layout.ports[port][0] for port in arguments.clock_ports if port in layout.ports), None)
    clock = clock or next(iter(sorted(clocks)), None)

    cases = {}

    def case(name, copy, stage=None, cut=None):
        cases[name] = (copy, stage, cut)

    case("good", Copy())
    if signal:
        copy = Copy()
        copy.move_pin(spare, spare_input, signal[0])
        case("tie-input", copy)
        copy = Copy()
        copy.move_pin(*signal[2], tie_net)
        case("tie-foreign", copy)
        copy = Copy()
        copy.move_pin(*signal[1], tie_net)
        case("tie-driver", copy)
        copy = Copy()
        copy.new_pins[signal[0]] = [(spare, spare_output)]
        case("output", copy)
    copy = Copy()
    master, _, x, y, orient = layout.components[spare]
    copy.components[spare] = component_line(spare, master, "PLACED", x, y, orient)
    case("fixed", copy)
    if flops and scan:
        flop = first(flops[0])
        pins = kind_master(flops[0])["inputs"]
        copy = Copy()
        copy.move_pin(flop, "SI" if "SI" in pins else pins[0], scan)
        case("chain", copy)
    if clock:
        copy = Copy()
        copy.move_pin(spare, spare_input, clock)
        case("clock", copy)

    # a whole kind gone from the first cluster, and a spare of the wrong master
    gone = [kind for kind in kinds if kind in cluster["spares"] and kind not in flops][-1]
    copy = Copy()
    for _, name in cluster["spares"][gone]:
        copy.components[name] = None
        copy.removed_pins.update((name, pin) for pin in kind_master(gone)["inputs"])
    case("kind-missing", copy)
    pins = set(spare_master["pins"])
    others = sorted((name[:3] != kinds[logic[0]]["master"][:3], name) for name, macro in masters.items()
                    if set(macro["pins"]) == pins and name != kinds[logic[0]]["master"])
    if others:
        copy = Copy()
        copy.components[spare] = component_line(spare, others[0][1], "FIXED", x, y, orient)
        case("master", copy)

    # every spare of one kind on the first site of the lowest row, beyond the reach
    centres = site_centres(layout, sites)
    corner = min(layout.rows, key=lambda row: (row["y"], row["x"]))
    width, height = spare_master["size"]
    worst, _ = worst_distance(centres, [corner["x"] + width * layout.units / 2],
                              [corner["y"] + height * layout.units / 2])
    if worst / layout.units > float(arguments.reach):
        copy = Copy()
        for group in clusters.values():
            for _, name in group["spares"].get(logic[0], []):
                master = layout.components[name][0]
                copy.components[name] = component_line(name, master, "FIXED", corner["x"], corner["y"], "N")
        case("reach", copy)

    # a spare of no kind, a layout without spares, a layout cut short
    unknown = next(kind for kind in UNKNOWN_KINDS if kind not in kinds)
    copy = Copy()
    added = f"spare_c{number}_{unknown}0"
    copy.new_components.append(component_line(added, kinds[logic[0]]["master"], "FIXED", x, y, orient))
    copy.new_pins[tie_net] = [(added, pin) for pin in spare_master["inputs"]]
    case("unknown-kind", copy)
    copy = Copy()
    for name in layout.components:
        if name.startswith("spare_"):
            copy.components[name] = None
    copy.dropped_nets.update(f"spare_c{number}_lo" for number in clusters)
    case("no-spares", copy)
    case("truncated", Copy(), cut=0.5)

    # an earlier stage with a spare a site off, and one with a spare more
    stage = Copy()
    site_width = round(sites[corner["site"]][0] * layout.units)
    stage.components[spare] = component_line(spare, layout.components[spare][0], "FIXED", x + site_width, y, orient)
    case("stage-moved", Copy(), stage)
    stage = Copy()
    extra = f"spare_c{number}_{logic[0]}{kinds[logic[0]]['count']}"
    stage.new_components.append(component_line(extra, kinds[logic[0]]["master"], "FIXED", x, y, orient))
    stage.new_pins[tie_net] = [(extra, pin) for pin in spare_master["inputs"]]
    case("stage-gone", Copy(), stage)

    # revision bit 0 read from the other tie cell
    if arguments.revision_cells:
        bits = read_value(arguments.revision_value)
        _, cells = revision_cells(arguments.revision_cells, len(bits), layout)[0]
        wanted, other = ("u_tie_high", "u_tie_low") if bits[0] else ("u_tie_low", "u_tie_high")
        wanted, other = cells[wanted], cells[other]
        if wanted and other:
            wanted_pin = masters[layout.components[wanted][0]]["outputs"][0]
            other_pin = masters[layout.components[other][0]]["outputs"][0]
            net = layout.connections.get(wanted, {}).get(wanted_pin)
            if net is None:
                raise ValueError(f"{wanted} {wanted_pin} drives no net")
            copy = Copy()
            copy.removed_pins.add((wanted, wanted_pin))
            copy.move_pin(other, other_pin, net)
            case("revision", copy)

    chosen = arguments.cases or list(cases)
    missing = [name for name in chosen if name not in cases and name != "missing"]
    if missing:
        raise ValueError(f"cannot plant {', '.join(missing)} in {arguments.def_file}")
    for name in chosen:
        target = os.path.join(arguments.output, f"{arguments.prefix}.{name}.def")
        stage_target = os.path.join(arguments.output, f"{arguments.prefix}.{name}.stage.def")
        for path in (target, stage_target):
            if os.path.exists(path):
                os.remove(path)
        if name == "missing":
            continue
        copy, stage, cut = cases[name]
        write_copy(arguments.def_file, target, copy, cut)
        if stage is not None:
            write_copy(arguments.def_file, stage_target, stage)
        print(f"planted {name}: {target}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("check", "plant"):
        options = commands.add_parser(command)
        options.add_argument("--level", required=True)
        options.add_argument("--def", dest="def_file", required=True)
        options.add_argument("--lef", nargs="+", required=True)
        options.add_argument("--cells", default="", help="kind:master:count, one word for each kind")
        options.add_argument("--tie", default="")
        options.add_argument("--reach", default="0", help="um")
        options.add_argument("--clock-ports", nargs="*", default=[])
        options.add_argument("--revision-cells", help="path with [i] for the bit, one path a bit from bit 0, "
                             "or a pattern of the wrappers' paths")
        options.add_argument("--revision-value", help="binary, highest bit first")
        if command == "check":
            options.add_argument("--stages", nargs="*", default=[], help="DEFs of the stages, earliest first")
        else:
            options.add_argument("--output", required=True)
            options.add_argument("--prefix", required=True)
            options.add_argument("--cases", nargs="*", default=[])
    arguments = parser.parse_args()
    if arguments.command == "check":
        return check(arguments)
    try:
        return plant(arguments)
    except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"cannot plant faults in {arguments.def_file}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
