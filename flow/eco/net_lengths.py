#!/usr/bin/env python3
"""Routed length of named nets in two DEFs of one layout, clock nets included."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "top"))
from wire_layers import layer_rc, route_path  # noqa: E402


def lengths(path, names, layers):
    found = {}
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
                break
            elif section:
                if not statement and not (line.startswith("    - ") and line.split()[1] in names):
                    continue
                statement.extend(line.split())
                if statement[-1] == ";":
                    total = {}
                    position = 0
                    while position < len(statement):
                        if statement[position] in ("ROUTED", "FIXED", "COVER", "NEW"):
                            position = route_path(statement, position + 1, layers, total)
                        else:
                            position += 1
                    found[statement[1]] = sum(total.values()) / units
                    statement = []
    if units is None:
        sys.exit(f"net lengths: no UNITS DISTANCE MICRONS in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl, for the routing layers")
    parser.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args()
    layers, _ = layer_rc(args.rc)
    layers = dict(layers)
    before = lengths(args.start, set(args.nets), layers)
    after = lengths(args.changed, set(args.nets), layers)
    print(f"{'net':32s} {'before_um':>10s} {'after_um':>10s}")
    for name in args.nets:
        if name not in before and name not in after:
            sys.exit(f"net lengths: {name} is in neither DEF")
        old = f"{before[name]:.1f}" if name in before else "-"
        new = f"{after[name]:.1f}" if name in after else "-"
        print(f"{name:32s} {old:>10s} {new:>10s}")


if __name__ == "__main__":
    main()
