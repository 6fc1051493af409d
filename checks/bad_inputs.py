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


# faults of the RTL: pattern of the line changed, its replacement, and what the bad copy says
RTL_FAULTS = {
    "marker": (r"(\bmarker\s*<=\s*)16'd0;", r"\1marker;", "the word marker chain keeps its value in reset"),
    "phase_off": (r"(\bphase_off\s*<=\s*)1'b0;", r"\1phase_off;", "PHASE_OFF keeps its value in the core reset"),
    "coefficient_force": (r"(\bcoefficient_force\s*=\s*!coefficient_edges)\[1\];", r"\1[0];",
                          "the tile forces its coefficient loads at the first enabled edge after reset only"),
}


def faulty_rtl(arguments):
    pattern, replacement, description = RTL_FAULTS[arguments.fault]
    os.makedirs(arguments.output, exist_ok=True)
    changed = 0
    for path in arguments.files:
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(pattern, replacement, text)
        changed += count
        with open(os.path.join(arguments.output, os.path.basename(path)), "w") as handle:
            handle.write(text)
    if changed != 1:
        raise ValueError(f"{changed} places for the fault {arguments.fault} found, expected one")
    print(f"bad RTL: {description}, in {arguments.output}")


def bad_targets(arguments):
    os.makedirs(arguments.output, exist_ok=True)
    folder = arguments.output

    # every tile cell in SLVT, and one buffer in RVT, which the tile's lists do not carry
    with open(arguments.tile_netlist) as handle:
        text = re.sub(r"_ASAP7_75t_(L|R)\b", "_ASAP7_75t_SL", handle.read())
    text, count = re.subn(r"^(\s*)BUFx2_ASAP7_75t_SL\b", r"\1BUFx2_ASAP7_75t_R", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no BUFx2 in the tile netlist to turn into RVT")
    with open(os.path.join(folder, "vnle_tile.v"), "w") as handle:
        handle.write(text)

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


def pin_span(text, name):
    """Start and end of a LEF pin, from its PIN line to its END line."""
    match = re.search(rf"^[ \t]*PIN {re.escape(name)}\n.*?^[ \t]*END {re.escape(name)}\n", text, flags=re.S | re.M)
    if match is None:
        raise ValueError(f"no LEF pin {name}")
    return match.start(), match.end()


def edit_pin(text, name, pattern, replacement, count=1):
    start, end = pin_span(text, name)
    block, found = re.subn(pattern, replacement, text[start:end], count=count)
    if found == 0:
        raise ValueError(f"no match for {pattern} in LEF pin {name}")
    return text[:start] + block + text[end:]


def swapped_pins(text, first, second):
    (first_start, first_end), (second_start, second_end) = sorted([pin_span(text, first), pin_span(text, second)])
    return (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])


def wider(text):
    """The macro one site wider."""
    text, count = re.subn(r"^(\s*SIZE )([\d.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.054:g}",
                          text, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no SIZE in the LEF")
    return text


def track_off(match):
    return f"{match.group(1)}{float(match.group(2)) + 0.144:.3f}{match.group(3)}{float(match.group(4)) + 0.144:.3f}"


def layer_up(match):
    return f"LAYER M{int(match.group(1)) + 2}"


def flipped_direction(match):
    return "DIRECTION " + ("INPUT" if match.group(1) == "OUTPUT" else "OUTPUT")


RECT_CORNERS = r"(RECT\s+)(-?[\d.]+)( -?[\d.]+ )(-?[\d.]+)"


def changed_chain(text, number, flops, flip):
    """The chain table with one chain longer by a number of flops, inverted the other way if flip is set."""
    def edit(match):
        inversion = match.group(4)
        if flip:
            inversion = "inverted" if inversion == "not inverted" else "not inverted"
        return f"{match.group(1)}{int(match.group(2)) + flops}{match.group(3)}{inversion}"
    text, count = re.subn(rf"^(INFO chain {number}: )(\d+)( flops, )(not inverted|inverted)", edit, text, flags=re.M)
    if count != 1:
        raise ValueError(f"no chain {number} in the chain table")
    return text


def changed_interface(arguments):
    """A hand-off set and its companions with the interface changed in each field the comparison judges."""
    os.makedirs(arguments.output, exist_ok=True)
    top, tile, output = arguments.top, arguments.tile, arguments.output

    def read(name):
        with open(os.path.join(arguments.set, name)) as handle:
            return handle.read()

    def write(name, text):
        with open(os.path.join(output, name), "w") as handle:
            handle.write(text)

    # top LEF a site wider, one pin a track off, one on another layer, one of the other direction, two swapped
    text = wider(read(f"{top}.lef"))
    text = edit_pin(text, "s_axil_rvalid", RECT_CORNERS, track_off)
    text = edit_pin(text, "cr_phase_valid", r"LAYER M(\d+)", layer_up, count=0)
    text = edit_pin(text, "s_axil_bvalid", r"DIRECTION (INPUT|OUTPUT)", flipped_direction)
    write(f"{top}.lef", swapped_pins(text, "clk", "cr_phase_err_a[0]"))

    # netlist with one port renamed
    renamed, count = re.subn(r"\bs_axil_rready\b", "s_axil_rready_n", read(f"{top}.v"))
    if count < 2:
        raise ValueError(f"no port s_axil_rready in {top}.v")
    write(f"{top}.v", renamed)

    # typical Liberty without the first arc of s_axil_rvalid, fast Liberty with that arc twice
    for corner in ("ss", "tt", "ff"):
        text = read(f"{top}_{corner}.lib")
        if corner == "tt":
            start, end = timing_group_span(text, "s_axil_rvalid")
            text = text[:start] + text[end:]
        if corner == "ff":
            start, end = timing_group_span(text, "s_axil_rvalid")
            text = text[:end] + "\n" + text[start:end] + text[end:]
        write(f"{top}_{corner}.lib", text)

    # model whose info register also takes writes
    with open(arguments.model) as handle:
        text = handle.read()
    text, count = re.subn(r'return None if write else \(carrier, "info", None\)', 'return carrier, "info", None', text)
    if count != 1:
        raise ValueError(f"no read-only info register in {arguments.model}")
    write(os.path.basename(arguments.model), text)

    # tile LEF a site wider, clk a track off and swapped with the next pin, en on another layer, scan_en of the other
    # direction, rst renamed, VDD on another layer, and M9 and an implant layer more under obstruction
    text = wider(read(f"{tile}.lef"))
    text = edit_pin(text, "clk", RECT_CORNERS, track_off)
    text = swapped_pins(text, "clk", "coef_second[0]")
    text = edit_pin(text, "en", r"LAYER M(\d+)", layer_up, count=0)
    text = edit_pin(text, "scan_en", r"DIRECTION (INPUT|OUTPUT)", flipped_direction)
    text = edit_pin(text, "rst", r"\b(PIN|END) rst\n", r"\1 rst_n\n", count=0)
    text = edit_pin(text, "VDD", r"LAYER M(\d+)", layer_up, count=0)
    text, count = re.subn(r"(\n\s*OBS\n)(\s*LAYER \S+ ;\n)(\s*RECT[^\n]*\n)",
                          lambda match: match.group(1) + "    LAYER M9 ;\n" + match.group(3) + "    LAYER RVTN ;\n"
                          + match.group(3) + match.group(2) + match.group(3), text, count=1)
    if count != 1:
        raise ValueError(f"no obstruction in {tile}.lef")
    write(f"{tile}.lef", text)

    # Chains: two of one tile a flop longer and shorter and the aclk chain inverted the other way, each level
    # keeping its flop count, the top's first chain a flop longer, still balanced, and one tile chain three longer.
    # A chain that changes its length by an odd number inverts the other way.
    with open(arguments.chains) as handle:
        text = handle.read()
    plantings = [(arguments.longer_chain, 1, False), (arguments.shorter_chain, -1, False),
                 (arguments.inverted_chain, 0, True), (arguments.grown_chain, 1, True),
                 (arguments.unbalanced_chain, 3, True)]
    for number, flops, flip in plantings:
        text = changed_chain(text, number, flops, flip)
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
    print(f"interface changed in {output}: {top} a site wider, its pin s_axil_rvalid moved, cr_phase_valid on "
          f"another layer, s_axil_bvalid an input, clk after cr_phase_err_a[0], port s_axil_rready renamed, an arc "
          f"of s_axil_rvalid gone at tt and doubled at ff, the info register writable, {tile} a site wider, its clk "
          f"moved and after coef_second[0], en on another layer, scan_en an output, rst renamed, VDD on another "
          f"layer, M9 obstructed, chains {arguments.longer_chain} and {arguments.shorter_chain} a flop longer and "
          f"shorter, chain {arguments.inverted_chain} inverted the other way, chain {arguments.grown_chain} a flop "
          f"longer, chain {arguments.unbalanced_chain} three longer, a tile cell moved, the tile GDS dated again")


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
    rtl.add_argument("--fault", choices=sorted(RTL_FAULTS), default="marker")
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
    interface.add_argument("--tile", required=True)
    interface.add_argument("--chains", required=True)
    interface.add_argument("--model", required=True)
    interface.add_argument("--longer-chain", type=int, default=5)
    interface.add_argument("--shorter-chain", type=int, default=7)
    interface.add_argument("--inverted-chain", type=int, default=3)
    interface.add_argument("--grown-chain", type=int, default=0)
    interface.add_argument("--unbalanced-chain", type=int, default=33)
    interface.add_argument("--tile-def", required=True)
    interface.add_argument("--tile-gds", required=True)
    interface.add_argument("--output", required=True)
    arguments = parser.parse_args()

    action = {"scan-chain": broken_chain, "rtl": faulty_rtl, "targets": bad_targets,
              "floorplan": moved_clock_pin, "interface": changed_interface}[arguments.command]
    try:
        action(arguments)
    except (OSError, ValueError) as error:
        print(f"bad inputs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
