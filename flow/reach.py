#!/usr/bin/env python3
"""Stage delay against routed length of the nets of small LVT drivers, their wire layers and extracted RC, and the
area and leakage of a spare cluster."""

import argparse
import collections
import gzip
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "top"))
import wire_layers  # noqa: E402


def fail(message):
    sys.exit(f"reach: {message}")


def plain(name):
    return name.replace("\\", "")


def read_stages(path):
    """Rows of the session's table, grouped by driven net."""
    nets = collections.OrderedDict()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            net = nets.setdefault(plain(row["net"]), {
                "kind": row["kind"], "fanout": int(row["fanout"]),
                "input_slew": float(row["input_slew"]), "cell_delay": float(row["cell_delay"]), "sinks": []})
            net["sinks"].append((float(row["wire_delay"]), float(row["distance"])))
    if not nets:
        fail(f"no measured net in {path}")
    for name, net in nets.items():
        if len(net["sinks"]) != net["fanout"]:
            fail(f"net {name} has {len(net['sinks'])} sink rows for a fanout of {net['fanout']}")
    return nets


def read_spef(path, wanted):
    """Total capacitance in fF and summed resistance in ohm of each wanted net."""
    scale = {"C": None, "R": None}
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                scale[line[1]] = float(value) * units[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "NAME_MAP"
            elif line.startswith("*D_NET"):
                _, index, cap = line.split()[:3]
                name = plain(names.get(index, index))
                net = name if name in wanted else None
                section = None
                if net is not None:
                    totals[net] = [float(cap) * scale["C"], 0.0]
            elif section == "NAME_MAP" and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*END"):
                net = None
            elif line.startswith("*"):
                section = None
            elif section == "RES" and line.strip():
                totals[net][1] += float(line.split()[3]) * scale["R"]
    if None in scale.values():
        fail(f"no C or R unit in {path}")
    return totals


def read_lef_sizes(paths, masters):
    sizes = {}
    for path in paths:
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    current = words[1] if words[1] in masters else None
                elif current and words[:1] == ["SIZE"]:
                    sizes[current] = float(words[1]) * float(words[3])
    return sizes


GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);', re.S)
CELL = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')
POWER_UNITS = {"pw": 1e-3, "nw": 1.0, "uw": 1e3, "mw": 1e6}


def cell_leakage(text, start, unit, master):
    """Leakage of a cell in nW and where it comes from: the cell_leakage_power attribute, else the mean over the
    states of the leakage_power groups summed over the supply pins."""
    stack = ["cell"]
    group = None
    states = collections.defaultdict(float)
    attribute = None
    for match in GROUP.finditer(text, start):
        if match.group(1):
            stack.append(match.group(1))
            if stack == ["cell", "leakage_power"]:
                group = {}
        elif match.group(0) == "}":
            if stack == ["cell", "leakage_power"]:
                if "value" not in group:
                    fail(f"{master}: leakage_power group without a value")
                if "when" in group:
                    states[group["when"]] += float(group["value"])
            stack.pop()
            if not stack:
                break
        elif len(stack) == 1 and match.group(3) == "cell_leakage_power":
            attribute = float(match.group(4).strip().strip('"'))
        elif stack == ["cell", "leakage_power"]:
            group[match.group(3)] = match.group(4).strip().strip('"')
    if attribute is not None:
        return attribute * unit, "cell_leakage_power"
    if not states:
        fail(f"{master} has neither cell_leakage_power nor leakage_power states")
    return sum(states.values()) / len(states) * unit, f"mean of {len(states)} states"


def read_leakage(paths, masters):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1\s*(\w+)"?', text)
        if not unit or unit.group(1).lower() not in POWER_UNITS:
            fail(f"no leakage_power_unit in {path}")
        cells = {match.group(1): match.end() for match in CELL.finditer(text)}
        for master in masters:
            if master in cells:
                if master in found:
                    fail(f"{master} is in {found[master][2]} and in {path}")
                found[master] = (*cell_leakage(text, cells[master], POWER_UNITS[unit.group(1).lower()], master), path)
    return found


Fit = collections.namedtuple("Fit", "coefficients errors r2 rms fitted")


def fit(columns, y):
    """Least squares fit of y on the columns, or None where the columns do not fix every coefficient."""
    matrix = numpy.column_stack(columns)
    y = numpy.asarray(y, float)
    if len(y) <= matrix.shape[1]:
        return None
    coefficients, _, rank, _ = numpy.linalg.lstsq(matrix, y, rcond=None)
    if rank < matrix.shape[1]:
        return None
    fitted = matrix @ coefficients
    residuals = y - fitted
    variance = residuals @ residuals / (len(y) - matrix.shape[1])
    errors = numpy.sqrt(numpy.diag(variance * numpy.linalg.inv(matrix.T @ matrix)))
    spread = ((y - y.mean()) ** 2).sum()
    r2 = 1 - (residuals @ residuals) / spread if spread > 0 else float("nan")
    return Fit(coefficients, errors, r2, math.sqrt(residuals @ residuals / len(y)), fitted)


def fit_row(label, points, pooled):
    """Table row of the fits over points of (kind, length, extra sinks, delay): the straight line, a quadratic
    term, and the line with a term for each sink beyond the first. A pooled fit gives every driver kind its own
    intercept."""
    kinds, x, extra, y = (numpy.array(values) for values in zip(*points))
    x = x.astype(float)
    extra = extra.astype(float)
    if pooled:
        base = [(kinds == kind).astype(float) for kind in sorted(set(kinds))]
    else:
        base = [numpy.ones(len(x))]
    line = fit(base + [x], y)
    bent = fit(base + [x, x ** 2], y)
    if line is None or bent is None:
        return None
    slope = len(base)
    k, k_error = line.coefficients[slope], line.errors[slope]
    q, q_error = bent.coefficients[slope + 1], bent.errors[slope + 1]

    # The quadratic term matters where it is significant and moves the fit by more than the line's scatter.
    bend = numpy.abs(bent.fitted - line.fitted).max()
    bends = abs(q) > 2 * q_error and bend > line.rms
    row = [label, str(len(x)), "by kind" if pooled else f"{line.coefficients[0]:.2f}", f"{k:.3f} +- {k_error:.3f}",
           f"{line.r2:.3f}", f"{line.rms:.2f}", f"{q * 1e3:+.2f} +- {2 * q_error * 1e3:.2f}", f"{bend:.2f}",
           "yes" if bends else "no"]
    sinks = fit(base + [x, extra], y) if numpy.ptp(extra) > 0 else None
    if sinks is None:
        return row + ["-", "-", "-"]
    return row + [f"{sinks.coefficients[slope]:.3f}", f"{sinks.coefficients[slope + 1]:.2f}", f"{sinks.r2:.3f}"]


def table(rows, header):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join([row[0].ljust(widths[0])] + [value.rjust(width) for value, width in
                                                             zip(row[1:], widths[1:])]).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stages", required=True, help="stage table of flow/reach.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--typical", nargs="+", required=True, help="TT Liberty files")
    parser.add_argument("--slow", nargs="+", required=True, help="SS Liberty files")
    parser.add_argument("--flavour", required=True, help="suffix of the master names")
    parser.add_argument("--cluster", nargs="+", required=True, help="cluster masters, each as MASTER or MASTER:COUNT")
    parser.add_argument("--length", nargs=2, type=float, default=(2, 60), help="routed length window in um")
    parser.add_argument("--min-nets", type=int, default=30, help="nets a driver kind needs for a fit of its own")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    low, high = arguments.length

    stages = read_stages(arguments.stages)
    layers, _ = wire_layers.layer_rc(arguments.rc)
    routes = {plain(name): lengths for name, lengths in wire_layers.net_lengths(arguments.def_file, layers).items()}
    missing = [name for name in stages if name not in routes]
    if missing:
        fail(f"{len(missing)} measured nets are not in {arguments.def_file}: {', '.join(missing[:5])}")
    measured = {name: net for name, net in stages.items() if low <= sum(routes[name].values()) <= high}
    if not measured:
        fail(f"no measured net of {low:g} to {high:g} um")
    parasitics = read_spef(arguments.spef, set(measured))
    missing = [name for name in measured if name not in parasitics]
    if missing:
        fail(f"{len(missing)} measured nets are not in {arguments.spef}: {', '.join(missing[:5])}")

    out = [f"wire delay per micron of {arguments.level} at SS, written by flow/reach.py", "",
           f"stages: {arguments.stages}, {len(stages)} nets, {len(measured)} of {low:g} to {high:g} um routed",
           f"routes: {arguments.def_file}", f"parasitics: {arguments.spef}",
           "stage delay: worst arc from a cell input plus the largest wire delay to a sink, as the delay",
           "calculator gives them at SS before the constraints' late derate"]

    # layer split
    names = sorted({layer for lengths in routes.values() for layer, length in lengths.items() if length > 0},
                   key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
    rows = []
    for label, group in (("signal nets", routes), ("measured nets", {name: routes[name] for name in measured})):
        totals = collections.Counter()
        count = 0
        for lengths in group.values():
            if low <= sum(lengths.values()) <= high:
                count += 1
                totals.update(lengths)
        total = sum(totals.values())
        if not total:
            fail(f"no {label} of {low:g} to {high:g} um in {arguments.def_file}")
        rows.append([label, str(count), f"{total:.0f}"] + [f"{100 * totals[name] / total:.1f}" for name in names])
    out += ["", f"routed length by layer, nets of {low:g} to {high:g} um", "",
            table(rows, ["nets", "count", "length (um)"] + [f"{name} (%)" for name in names])]

    # delay against routed length, and against the distance of each sink
    kinds = sorted({net["kind"] for net in measured.values()})
    single = {name: net for name, net in measured.items() if net["fanout"] == 1}
    groups = [("all kinds", False, measured), ("all kinds", True, measured), ("all kinds, fanout 1", True, single)]
    groups += [(kind.replace(arguments.flavour, ""), False,
                {name: net for name, net in measured.items() if net["kind"] == kind}) for kind in kinds]

    def by_net(nets):
        return [(net["kind"], sum(routes[name].values()), net["fanout"] - 1,
                 net["cell_delay"] + max(wire for wire, _ in net["sinks"])) for name, net in nets.items()]

    def by_sink(nets):
        return [(net["kind"], distance, net["fanout"] - 1, net["cell_delay"] + wire) for net in nets.values()
                for wire, distance in net["sinks"] if low <= distance <= high]

    header = ["a (ps)", "k (ps/um)", "R2", "RMS (ps)", "q (fs/um2)", "bend (ps)", "bends", "k, sinks", "ps/sink",
              "R2, sinks"]
    for title, points_of, counted in (
            ("stage delay = a + k * routed length, to the slowest sink", by_net, "nets"),
            ("stage delay to each sink = a + k * Manhattan distance from the driver pin", by_sink, "sinks")):
        rows = []
        for label, pooled, nets in groups:
            points = points_of(nets)
            name = label + (", intercept by kind" if pooled else "")
            if len(points) < arguments.min_nets and label != "all kinds":
                rows.append([name, str(len(points))] + ["-"] * len(header))
                continue
            row = fit_row(name, points, pooled) if points else None
            if row is None:
                fail(f"{title}: the fit of {name} is undefined on {len(points)} {counted}")
            rows.append(row)
        out += ["", title, "", table(rows, ["drivers", counted] + header)]
    slews = sorted(net["input_slew"] for net in measured.values())
    detours = sorted(sum(routes[name].values()) / net["sinks"][0][1] for name, net in single.items()
                     if net["sinks"][0][1] > 0)
    out += ["", f"A kind with fewer than {arguments.min_nets} nets or sinks has no fit of its own. The error of k is "
            "one sigma and that of q two. The bend is the largest gap between the fits with and without q, and it "
            "counts where q is significant and the gap exceeds the line's RMS. The last three columns add a term "
            "for each sink beyond the first to the line.",
            f"The median input slew of the measured drivers is {slews[len(slews) // 2]:.1f} ps, and the routed length "
            f"of a net with one sink is {detours[len(detours) // 2]:.2f} times the Manhattan distance (median)."]

    # extracted R and C
    rows = []
    for label, nets in (("all kinds", measured), ("all kinds, fanout 1", single)):
        lengths = [sum(routes[name].values()) for name in nets]
        capacitance = [parasitics[name][0] for name in nets]
        resistance = [parasitics[name][1] for name in nets]
        totals = collections.Counter()
        for name in nets:
            totals.update(routes[name])
        length = sum(lengths)
        priced_r = sum(totals[layer] * layers[layer][0] for layer in totals) / length * 1e3
        priced_c = sum(totals[layer] * layers[layer][1] for layer in totals) / length
        slopes = [fit([numpy.ones(len(lengths)), lengths], values) for values in (resistance, capacitance)]
        if None in slopes:
            fail(f"the RC fit of {label} is undefined on {len(lengths)} nets")
        rows.append([label, str(len(nets)), f"{length:.0f}", f"{sum(resistance) / length:.1f}",
                     f"{sum(capacitance) / length:.4f}", f"{slopes[0].coefficients[1]:.1f}",
                     f"{slopes[1].coefficients[1]:.4f}", f"{priced_r:.1f}", f"{priced_c:.4f}"])
    out += ["", "extracted R and C of the measured nets: SPEF totals over routed length, the slope of a fit against "
            "length, and the platform's layer values for the same layer mix", "",
            table(rows, ["nets", "count", "length (um)", "R (ohm/um)", "C (fF/um)", "R slope", "C slope",
                         "setRC R", "setRC C"])]

    # cluster
    cluster = []
    for entry in arguments.cluster:
        master, _, count = entry.partition(":")
        cluster.append((master, int(count or 1)))
    masters = [master for master, _ in cluster]
    sizes = read_lef_sizes(arguments.lef, set(masters))
    typical = read_leakage(arguments.typical, masters)
    slow = read_leakage(arguments.slow, masters)
    for master in masters:
        for source, found in (("LEF", sizes), ("TT Liberty", typical), ("SS Liberty", slow)):
            if master not in found:
                fail(f"{master} is in no {source} file")
    rows = [[master, str(count), f"{sizes[master]:.5f}", f"{typical[master][0]:.3f}", f"{slow[master][0]:.3f}",
             " / ".join(sorted({typical[master][1], slow[master][1]}))] for master, count in cluster]
    cells = sum(count for _, count in cluster)
    area = sum(count * sizes[master] for master, count in cluster)
    total_typical = sum(count * typical[master][0] for master, count in cluster)
    total_slow = sum(count * slow[master][0] for master, count in cluster)
    rows.append(["cluster", str(cells), f"{area:.5f}", f"{total_typical:.3f}", f"{total_slow:.3f}", ""])
    out += ["", "spare cluster: area from the LEF, leakage at TT and SS from the Liberty views", "",
            table(rows, ["master", "count", "area (um2)", "TT (nW)", "SS (nW)", "leakage from"]), "",
            f"The cluster leaks {total_typical / 1e3:.4f} uW at TT and {total_slow / 1e3:.4f} uW at SS."]

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
