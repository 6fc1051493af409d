#!/usr/bin/env python3
"""Routed length of named nets in two DEFs of one layout, clock nets included."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "top"))
from wire_layers import layer_rc, net_lengths  # noqa: E402


def lengths(path, names, layers):
    return {name: sum(by_layer.values()) for name, by_layer in net_lengths(path, layers, names, clocks=True).items()}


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
