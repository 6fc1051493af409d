#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_out back to scan_in and writes the table for the shift testbench."""

import argparse
import fnmatch
import re
import sys

from netlist import read_models, read_netlists

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top

    def module_at(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[module.instances[name].cell]
        return module

    def walk_back(self, path, net, visit):
        """Follows a net bit towards its source across the hierarchy, asking visit which input to take at each cell."""
        while True:
            module = self.module_at(path)
            driver = module.driver.get(net)
            if driver is None:
                return ("undriven", path, net)
            if driver[0] == "assign":
                net = driver[1]
            elif driver[0] == "port":
                if not path:
                    return ("port", path, net)
                parent = self.module_at(path[:-1])
                outer = parent.instances[path[-1]].pins.get(net)
                if outer is None:
                    return ("open", path, net)
                path, net = path[:-1], outer
            else:
                _, name, pin = driver
                instance = module.instances[name]
                if instance.cell in self.modules:
                    path, net = path + (name,), pin
                    continue
                follow = visit(path, instance, pin)
                if follow is None:
                    return ("cell", path, f"{name} ({instance.cell}.{pin})")
                net = instance.pins.get(follow)
                if net is None:
                    return ("open", path, f"{name}.{follow}")

    def flops(self, path=()):
        module = self.module_at(path)
        for name, instance in module.instances.items():
            if instance.cell in self.modules:
                yield from self.flops(path + (name,))
            elif self.cells[instance.cell].sequential and not instance.cell.startswith("fakeregfile"):
                yield path, name


def scan_order(design, chain, path=()):
    """Flops of one chain from scan_in to scan_out, its inversion, and where the walk back ended."""
    found = []

    def visit(path, instance, pin):
        cell = instance.cell
        if "SI" in design.cells[cell].directions and pin in ("Q", "QN"):
            found.append((path, instance.name, pin == "QN"))
            return "SI"
        if BUFFER.match(cell):
            return "A"
        if INVERTER.match(cell):
            found.append((path, None, True))
            return "A"
        return None

    end = design.walk_back(path, f"scan_out[{chain}]", visit)
    flops = [(path, name) for path, name, _ in reversed(found) if name is not None]
    inverted = sum(1 for _, _, inverting in found if inverting) % 2
    return flops, inverted, end


def full_name(path, name):
    return "/".join(path + (name,))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--own-chains", type=int, required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="block instances whose chains follow the own chains")
    parser.add_argument("--exclude", nargs="*", default=[], help="flops that stay off the chains")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-chain", nargs="*", default=[], help="CHAIN=PORT for a chain on another clock")
    parser.add_argument("--table", required=True, help="chain package for the testbench")
    arguments = parser.parse_args()

    cells = read_models(arguments.models)
    modules = read_netlists(arguments.netlists, cells)
    if arguments.top not in modules:
        print(f"FAIL no module {arguments.top} in {', '.join(arguments.netlists)}")
        return 1
    design = Design(modules, cells, arguments.top)
    top = modules[arguments.top]
    problems = []

    # chain count
    chains = len([bit for bit in top.directions if bit.startswith("scan_out[")])
    blocks = {}
    for name in arguments.blocks:
        instance = top.instances.get(name)
        if instance is None or instance.cell not in modules:
            print(f"FAIL block {name} has no netlist in place")
            return 1
        blocks[name] = len([bit for bit in modules[instance.cell].directions if bit.startswith("scan_out[")])
    expected = arguments.own_chains + sum(blocks.values())
    if chains == 0:
        print(f"FAIL {arguments.top} has no scan outputs")
        return 1
    if chains != expected:
        problems.append(f"{chains} scan outputs for {expected} chains")

    # owner of each chain
    owner = {chain: None for chain in range(arguments.own_chains)}
    chain = arguments.own_chains
    for name in arguments.blocks:
        for local in range(blocks[name]):
            owner[chain] = (name, local)
            chain += 1

    lengths, inversions, on_chain = [], [], {}
    for chain in range(chains):
        flops, inverted, end = scan_order(design, chain)
        lengths.append(len(flops))
        inversions.append(inverted)
        if end[0] != "port" or end[2] != f"scan_in[{chain}]":
            where = "/".join(end[1]) or arguments.top
            problems.append(f"chain {chain} reaches {end[0]} {end[2]} in {where} after {len(flops)} flops")
        for flop in flops:
            if flop in on_chain:
                problems.append(f"{full_name(*flop)} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
        places = {path for path, _ in flops}
        wanted = owner.get(chain)
        if wanted is None and any(places):
            problems.append(f"chain {chain} enters {', '.join(sorted('/'.join(path) for path in places if path))}")
        if wanted is not None and places != {(wanted[0],)}:
            problems.append(f"chain {chain} is not inside {wanted[0]} alone")
        first = full_name(*flops[0]) if flops else "-"
        last = full_name(*flops[-1]) if flops else "-"
        print(f"INFO chain {chain}: {len(flops)} flops, {'inverted' if inverted else 'not inverted'}, first {first}, last {last}")

    # block chains in their places
    for chain, wanted in owner.items():
        if wanted is None or chain >= chains:
            continue
        name, local = wanted
        inner, _, end = scan_order(design, local, (name,))
        outer = [flop for flop, owner_chain in on_chain.items() if owner_chain == chain]
        if end[2] != f"scan_in[{chain}]" or sorted(inner) != sorted(outer):
            problems.append(f"chain {chain} is not chain {local} of {name}")

    # every flop on a chain
    flops = list(design.flops())
    excluded = {flop for flop in flops
                if any(fnmatch.fnmatchcase(full_name(*flop), pattern) for pattern in arguments.exclude)}
    missing = [full_name(*flop) for flop in flops if flop not in on_chain and flop not in excluded]
    stray = [full_name(*flop) for flop in excluded if flop in on_chain]
    if missing:
        problems.append(f"{len(missing)} flops on no chain, e.g. {', '.join(missing[:3])}")
    if stray:
        problems.append(f"{len(stray)} excluded flops on a chain, e.g. {', '.join(stray[:3])}")
    print(f"INFO {len(on_chain)} flops on {chains} chains, {len(excluded)} excluded")

    # clock of each chain
    chain_clock = {int(entry.split("=")[0]): entry.split("=")[1] for entry in arguments.clock_chain}

    def clock_step(path, instance, pin):
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            return "A"
        if CLOCK_GATE.match(instance.cell):
            return "CLK"
        return None

    wrong = {}
    for (path, name), chain in on_chain.items():
        instance = design.module_at(path).instances[name]
        end = design.walk_back(path, instance.pins.get("CLK"), clock_step)
        port = end[2] if end[0] == "port" else f"{end[0]} {end[2]}"
        if port != chain_clock.get(chain, arguments.clock):
            wrong.setdefault(chain, []).append(f"{full_name(path, name)} on {port}")
    for chain, entries in sorted(wrong.items()):
        problems.append(f"chain {chain} has {len(entries)} flops off {chain_clock.get(chain, arguments.clock)}, "
                        f"e.g. {entries[0]}")

    with open(arguments.table, "w") as table:
        table.write("// generated by checks/scan_chains.py\n")
        table.write("package vnle_scan_chains;\n")
        table.write(f"    localparam int CHAINS = {chains};\n")
        table.write(f"    localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        table.write(f"    localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inversions)}}};\n")
        table.write("endpackage\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print(f"PASS {chains} chains traced, lengths {min(lengths)} to {max(lengths)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
