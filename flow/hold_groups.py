#!/usr/bin/env python3
"""Counts a layout's hold cells by the registers or pins that they delay."""

import argparse
import collections
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Masters of the components and the pins of each net, without the net's wiring."""
    masters, nets = {}, {}
    section, net = None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                # Wiring points are pairs of numbers or stars, which the owner's pattern leaves out.
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                nets[net].extend((owner, pin) for owner, pin in PIN.findall(line)
                                 if not re.fullmatch(r"-?\d+|\*", owner))
    if not masters or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return masters, nets


def group(owner, pin):
    name = owner.replace("\\", "")
    if owner == "PIN":
        return "output port " + re.sub(r"\[.*", "", pin)
    if name.startswith("u_input_stage.port_"):
        return "carrier-recovery port registers"
    if name.startswith("u_tile_"):
        return "tile pins"
    if name.startswith("u_line_"):
        return "SRAM pins"
    unit = re.split(r"[.\[/$]", name)[0]
    return unit + (", scan input" if pin == "SI" else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold cells")
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_file)
    output = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner.startswith(arguments.prefix) and pin == "Y":
                output[owner] = net

    # Each hold cell is followed through the hold cells behind it to the pins that its chain ends at.
    cells = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for cell, net in output.items():
        ends, pending, seen = set(), [net], {cell}
        while pending:
            for owner, pin in nets.get(pending.pop(), []):
                if owner in seen or pin == "Y":
                    continue
                if owner in output and pin == "A":
                    seen.add(owner)
                    pending.append(output[owner])
                else:
                    ends.add(group(owner, pin))
        key = " and ".join(sorted(ends)) or "nothing"
        cells[key] += 1
        kinds[key][masters[cell]] += 1
    if not cells:
        print(f"FAIL no cell named {arguments.prefix}* drives a net in {arguments.def_file}")
        return 1

    print(f"hold cells of {arguments.def_file}: {sum(cells.values())}")
    for key, count in cells.most_common():
        split = ", ".join(f"{name.replace('_ASAP7_75t_', ' ')} {number}"
                          for name, number in sorted(kinds[key].items()))
        print(f"{count:6d}  {key}: {split}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
