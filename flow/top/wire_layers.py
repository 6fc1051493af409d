#!/usr/bin/env python3
"""Share of routed signal length on each layer by net length, and the wire RC that it implies."""

import argparse
import re
import sys

BUCKETS = [(0, 20), (20, 50), (50, 100), (100, 200), (200, float("inf"))]


def layer_rc(path):
    """Resistance and capacitance per um of each layer and of the signal default, from the platform's setRC.tcl."""
    layers = {}
    default = None
    with open(path) as stream:
        for line in stream:
            numbers = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", line))
            if len(numbers) < 2:
                continue
            rc = (float(numbers["resistance"]), float(numbers["capacitance"]))
            layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
            if layer:
                layers[layer.group(1)] = rc
            elif re.search(r"set_wire_rc\s+-signal", line):
                default = rc
    if not layers or default is None:
        sys.exit(f"wire layers: no layer or signal wire values in {path}")
    return layers, default


def net_lengths(path, layers, names=None, clocks=False):
    """Routed length in um on each layer, for every signal net of the DEF, or for the named nets alone."""
    nets = {}
    units = None
    section = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
            elif section:
                if names is not None and not statement and not (line.startswith("    - ") and line.split()[1] in names):
                    continue
                statement.extend(line.split())
                if statement and statement[-1] == ";":
                    name, lengths = route_lengths(statement, layers, clocks)
                    if lengths is not None:
                        nets[name] = {layer: length / units for layer, length in lengths.items()}
                    statement = []
    if units is None:
        sys.exit(f"wire layers: no UNITS DISTANCE MICRONS in {path}")
    if not any(sum(lengths.values()) > 0 for lengths in nets.values()):
        sys.exit(f"wire layers: no routed signal wire in {path}")
    return nets


def route_lengths(tokens, layers, clocks=False):
    """Length of each layer in one net statement, in database units; supply nets, and clock nets unless asked
    for, give None."""
    name = tokens[1]
    options = " ".join(tokens)
    if re.search(r"\+ USE (POWER|GROUND)", options) or (not clocks and "+ USE CLOCK" in options):
        return name, None
    lengths = {}
    position = 0
    while position < len(tokens):
        if tokens[position] in ("ROUTED", "FIXED", "COVER", "NEW"):
            position = route_path(tokens, position + 1, layers, lengths)
        else:
            position += 1
    return name, lengths


def route_path(tokens, position, layers, lengths):
    """Adds the wires of one path to lengths and returns the position after it."""
    layer = tokens[position]
    position += 1
    last = None
    while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            x, y = tokens[position + 1:position + 3]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last is not None:
                if layer not in layers:
                    sys.exit(f"wire layers: wire on {layer}, which setRC.tcl does not price")
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            position = end + 1
        elif token == "RECT":
            position = tokens.index(")", position) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", position + 1)
            x, y = tokens[position + 2:position + 4]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            position = end + 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            position += 2
        elif token == "TAPER":
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            # A via followed by further points would carry the path to another layer, which this parser does
            # not follow.
            sys.exit(f"wire layers: path goes on after via {token}, which is not parsed")
        else:
            position += 1
    return position


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--long", type=float, default=50, help="net length in um from which a net counts as long")
    arguments = parser.parse_args()

    layers, default = layer_rc(arguments.rc)
    nets = net_lengths(arguments.def_file, layers)
    names = sorted({layer for lengths in nets.values() for layer, length in lengths.items() if length > 0})

    def rc_per_um(totals):
        length = sum(totals.values())
        return tuple(sum(totals[layer] * layers[layer][index] for layer in totals) / length for index in (0, 1))

    print(f"routed signal wire by layer and net length, {arguments.def_file}, written by flow/top/wire_layers.py")
    print(f"layer values from {arguments.rc}; signal default {default[0]:.4g} and {default[1]:.4g} per um\n")
    header = ["net length (um)", "nets", "length (um)"] + [f"{name} (%)" for name in names] + ["R per um", "C per um"]
    rows = []
    long_rc = None
    groups = [(f"{low:g} to {high:g}" if high != float("inf") else f"over {low:g}", low, high) for low, high in BUCKETS]
    groups.append((f"over {arguments.long:g}, long nets", arguments.long, float("inf")))
    for label, low, high in groups:
        totals = {name: 0.0 for name in names}
        count = 0
        for lengths in nets.values():
            length = sum(lengths.values())
            if low <= length < high and length > 0:
                count += 1
                for layer, part in lengths.items():
                    totals[layer] += part
        total = sum(totals.values())
        if total == 0:
            rows.append([label, "0", "0"] + ["-"] * (len(names) + 2))
            continue
        resistance, capacitance = rc_per_um(totals)
        rows.append([label, str(count), f"{total:.0f}"] + [f"{100 * totals[name] / total:.1f}" for name in names]
                    + [f"{resistance:.4g}", f"{capacitance:.4g}"])
        if label.endswith("long nets"):
            long_rc = (resistance, capacitance)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join([row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]))
    if long_rc is None:
        sys.exit(f"wire layers: no net over {arguments.long:g} um")
    print(f"\nnets over {arguments.long:g} um: set_wire_rc -signal -resistance {long_rc[0]:.4g} -capacitance {long_rc[1]:.4g}"
          f" ({100 * (long_rc[0] / default[0] - 1):+.0f}% and {100 * (long_rc[1] / default[1] - 1):+.0f}% against the default)")


if __name__ == "__main__":
    main()
