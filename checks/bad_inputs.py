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

    # wider die, one tile unmirrored, a wider channel, one SRAM unmirrored, one buffer of a master no LEF gives
    with open(arguments.top_def) as handle:
        text = handle.read()
    edits = [(r"^(DIEAREA \( \S+ \S+ \) \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) * 21 // 20)),
             (r"^(\s*- u_tile_a2 \S+ \+ \w+ \( \S+ \S+ \) )FS", r"\1N"),
             (r"^(\s*- u_tile_a3 \S+ \+ \w+ \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 1000)),
             (r"^(\s*- u_line_short_a\S* \S+ \+ \w+ \( \S+ \S+ \) )FN", r"\1N"),
             (r"^(\s*- \S+ BUF\w*_ASAP7_75t_L)( \+ )", r"\1_unlisted\2")]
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


def timing_group_span(text, pin):
    """Start and end of the first timing group of a Liberty pin."""
    match = re.search(rf'pin\("?{re.escape(pin)}"?\)\s*\{{', text)
    if match is None:
        raise ValueError(f"no Liberty pin {pin}")
    start = text.index("timing()", match.end())
    depth, position = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
        if depth == 0:
            return start, position


def restamped_gds(data):
    """The GDS with every BGNLIB and BGNSTR date set to one fixed date."""
    stamp = b"".join(value.to_bytes(2, "big") for value in (100, 1, 1, 0, 0, 0) * 2)
    data = bytearray(data)
    position = 0
    while position + 4 <= len(data):
        length, kind = int.from_bytes(data[position:position + 2], "big"), data[position + 2]
        if length < 4:
            raise ValueError(f"GDS record of {length} bytes at byte {position}")
        if kind in (0x01, 0x05):
            data[position + 4:position + 28] = stamp
        if kind == 0x04:
            return bytes(data)
        position += length
    raise ValueError("GDS without ENDLIB")


def changed_interface(arguments):
    """A hand-off set and its companions with the interface changed in each place the comparison holds."""
    os.makedirs(arguments.output, exist_ok=True)
    top, output = arguments.top, arguments.output

    def read(name):
        with open(os.path.join(arguments.set, name)) as handle:
            return handle.read()

    def write(name, text):
        with open(os.path.join(output, name), "w") as handle:
            handle.write(text)

    # LEF with one signal pin a track off
    text = read(f"{top}.lef")
    match = re.search(r"(PIN s_axil_rvalid\n.*?RECT\s+)(-?[\d.]+)( -?[\d.]+ )(-?[\d.]+)", text, re.S)
    if match is None:
        raise ValueError(f"no shape of pin s_axil_rvalid in {top}.lef")
    moved = f"{match.group(1)}{float(match.group(2)) + 0.144:.3f}{match.group(3)}{float(match.group(4)) + 0.144:.3f}"
    write(f"{top}.lef", text[:match.start()] + moved + text[match.end():])

    # netlist with one port renamed
    renamed, count = re.subn(r"\bs_axil_rready\b", "s_axil_rready_n", read(f"{top}.v"))
    if count < 2:
        raise ValueError(f"no port s_axil_rready in {top}.v")
    write(f"{top}.v", renamed)

    # typical Liberty without the first arc of s_axil_rvalid
    for corner in ("ss", "tt", "ff"):
        text = read(f"{top}_{corner}.lib")
        if corner == "tt":
            start, end = timing_group_span(text, "s_axil_rvalid")
            text = text[:start] + text[end:]
        write(f"{top}_{corner}.lib", text)

    # chain table with one chain a flop longer and another of the opposite inversion
    with open(arguments.chains) as handle:
        text = handle.read()
    text, longer = re.subn(rf"^(INFO chain {arguments.longer_chain}: )(\d+)",
                           lambda match: match.group(1) + str(int(match.group(2)) + 1), text, flags=re.M)
    text, flipped = re.subn(rf"^(INFO chain {arguments.inverted_chain}: \d+ flops, )(not inverted|inverted)",
                            lambda match: match.group(1) + ("inverted" if match.group(2) == "not inverted"
                                                            else "not inverted"), text, flags=re.M)
    if longer != 1 or flipped != 1:
        raise ValueError(f"chains {arguments.longer_chain} and {arguments.inverted_chain} not both in {arguments.chains}")
    write("chains.txt", text)

    # tile DEF with one cell a site to the east, and the tile GDS written again at another date
    with open(arguments.tile_def) as handle:
        text = handle.read()
    text, count = re.subn(r"(\+ PLACED \( )(-?\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 54),
                          text, count=1)
    if count != 1:
        raise ValueError(f"no placed cell in {arguments.tile_def}")
    write(os.path.basename(arguments.tile_def), text)
    with open(arguments.tile_gds, "rb") as handle:
        data = restamped_gds(handle.read())
    with open(os.path.join(output, os.path.basename(arguments.tile_gds)), "wb") as handle:
        handle.write(data)
    print(f"interface changed in {output}: pin s_axil_rvalid moved, port s_axil_rready renamed, an arc of "
          f"s_axil_rvalid gone at tt, chain {arguments.longer_chain} a flop longer, chain {arguments.inverted_chain} "
          f"inverted the other way, a tile cell moved, the tile GDS dated again")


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
    interface.add_argument("--set", required=True)
    interface.add_argument("--top", required=True)
    interface.add_argument("--chains", required=True)
    interface.add_argument("--longer-chain", type=int, default=5)
    interface.add_argument("--inverted-chain", type=int, default=3)
    interface.add_argument("--tile-def", required=True)
    interface.add_argument("--tile-gds", required=True)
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
