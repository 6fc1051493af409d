#!/usr/bin/env python3
"""Writes deliberately bad copies of the checks' inputs, each of which one check must refuse."""

import argparse
import json
import os
import re
import sys

from netlist import read_models, read_netlists
from scan_chains import Design, scan_order


def statement_span(text, name):
    """Start and end of the instance statement of a cell instance, by its name as written or escaped."""
    match = re.search(rf"^\s*\w+\s+(\\{re.escape(name)}\s|{re.escape(name)}\s)", text, flags=re.M)
    if match is None:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(";", match.end()) + 1


def si_connection(text, name):
    start, end = statement_span(text, name)
    match = re.search(r"\.SI\((.*?)\)\s*[,)]", text[start:end], flags=re.S)
    if match is None:
        raise ValueError(f"{name} has no SI connection")
    return start + match.start(1), start + match.end(1)


def broken_chain(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    cells = read_models(arguments.models)
    design = Design(read_netlists([arguments.netlist], cells), cells, arguments.top)
    flops, _, _ = scan_order(design, arguments.chain)
    middle = len(flops) // 2
    _, skipped = flops[middle - 1]
    _, changed = flops[middle]

    # the middle flop takes the scan input of its predecessor, which drops off the chain
    source_start, source_end = si_connection(text, skipped)
    target_start, target_end = si_connection(text, changed)
    text = text[:target_start] + text[source_start:source_end] + text[target_end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"bad netlist: SI of {changed} on chain {arguments.chain} reconnected past {skipped}, in {arguments.output}")


def unreset_marker(arguments):
    os.makedirs(arguments.output, exist_ok=True)
    changed = 0
    for path in arguments.files:
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(r"(\bmarker\s*<=\s*)16'd0;", r"\1marker;", text)
        changed += count
        with open(os.path.join(arguments.output, os.path.basename(path)), "w") as handle:
            handle.write(text)
    if changed != 1:
        raise ValueError(f"{changed} resets of the word marker found, expected one")
    print(f"bad RTL: the word marker chain keeps its value in reset, in {arguments.output}")


def bad_targets(arguments):
    os.makedirs(arguments.output, exist_ok=True)
    folder = arguments.output

    # every tile cell in SLVT
    with open(arguments.tile_netlist) as handle:
        text = handle.read()
    with open(os.path.join(folder, "vnle_tile.v"), "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(L|R)\b", "_ASAP7_75t_SL", text))

    # wider die, one tile unmirrored, a wider channel, one SRAM unmirrored
    with open(arguments.top_def) as handle:
        text = handle.read()
    edits = [(r"^(DIEAREA \( \S+ \S+ \) \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) * 21 // 20)),
             (r"^(\s*- u_tile_a2 \S+ \+ \w+ \( \S+ \S+ \) )FS", r"\1N"),
             (r"^(\s*- u_tile_a3 \S+ \+ \w+ \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 1000)),
             (r"^(\s*- u_line_short_a\S* \S+ \+ \w+ \( \S+ \S+ \) )FN", r"\1N")]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no match for {pattern} in {arguments.top_def}")
    with open(os.path.join(folder, "vnle_top.def"), "w") as handle:
        handle.write(text)

    # drops that add up past the limit on VDD, and VSS missing at the top
    drops = {"vnle_tile": {"VDD": 1.4, "VSS": 1.2}, "vnle_top": {"VDD": 1.8}}
    for level, rails in drops.items():
        items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value} % (at most 1.5)"}
                 for rail, value in rails.items()]
        result = {"figures": {"ir_drop_pct": max(rails.values())},
                  "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
        with open(os.path.join(folder, f"{level}.report.json"), "w") as handle:
            json.dump(result, handle, indent=1)

    # a clock pin over its slew limit
    with open(os.path.join(folder, "vnle_tile.clocks.rpt"), "w") as handle:
        handle.write("clk, mode func, corner ss: 1 pins, 1 sinks\n"
                     "  worst slew 75.0 at u_phase/CLK (register), limit 60\n")
    print(f"bad layouts and reports in {folder}")


def moved_clock_pin(arguments):
    """The tile's placed layout with its clock pin moved to the south edge."""
    with open(arguments.def_file) as handle:
        text = handle.read()
    match = re.search(r"(\n    - clk \+ NET clk .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )N ;", text, re.S)
    if match is None:
        raise ValueError(f"no placed clk pin in {arguments.def_file}")
    moved = f"{match.group(1)}{match.group(2)} 42{match.group(4)}S ;"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start()] + moved + text[match.end():])
    print(f"clk moved to the south edge in {arguments.output}")


def changed_interface(arguments):
    """The top's LEF with one signal pin moved by a track, and its netlist with one port renamed."""
    os.makedirs(arguments.output, exist_ok=True)
    with open(arguments.lef) as handle:
        text = handle.read()
    match = re.search(r"(PIN s_axil_rvalid\n.*?RECT\s+)(-?[\d.]+)( -?[\d.]+ )(-?[\d.]+)", text, re.S)
    if match is None:
        raise ValueError(f"no shape of pin s_axil_rvalid in {arguments.lef}")
    moved = f"{match.group(1)}{float(match.group(2)) + 0.144:.3f}{match.group(3)}{float(match.group(4)) + 0.144:.3f}"
    with open(os.path.join(arguments.output, os.path.basename(arguments.lef)), "w") as handle:
        handle.write(text[:match.start()] + moved + text[match.end():])
    with open(arguments.netlist) as handle:
        text = handle.read()
    renamed, count = re.subn(r"\bs_axil_rready\b", "s_axil_rready_n", text)
    if count < 2:
        raise ValueError(f"no port s_axil_rready in {arguments.netlist}")
    with open(os.path.join(arguments.output, os.path.basename(arguments.netlist)), "w") as handle:
        handle.write(renamed)
    print(f"pin s_axil_rvalid moved and port s_axil_rready renamed in {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chain = commands.add_parser("scan-chain")
    chain.add_argument("--netlist", required=True)
    chain.add_argument("--models", nargs="+", required=True)
    chain.add_argument("--top", required=True)
    chain.add_argument("--chain", type=int, default=1)
    chain.add_argument("--output", required=True)
    rtl = commands.add_parser("rtl")
    rtl.add_argument("--output", required=True)
    rtl.add_argument("files", nargs="+")
    targets = commands.add_parser("targets")
    targets.add_argument("--tile-netlist", required=True)
    targets.add_argument("--top-def", required=True)
    targets.add_argument("--output", required=True)
    floorplan = commands.add_parser("floorplan")
    floorplan.add_argument("--def-file", required=True)
    floorplan.add_argument("--output", required=True)
    interface = commands.add_parser("interface")
    interface.add_argument("--lef", required=True)
    interface.add_argument("--netlist", required=True)
    interface.add_argument("--output", required=True)
    arguments = parser.parse_args()

    action = {"scan-chain": broken_chain, "rtl": unreset_marker, "targets": bad_targets,
              "floorplan": moved_clock_pin, "interface": changed_interface}[arguments.command]
    try:
        action(arguments)
    except (OSError, ValueError) as error:
        print(f"bad inputs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
