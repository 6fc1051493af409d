#!/usr/bin/env python3
"""Interface of a changed top's hand-off set against the released set, beside their comparisons with the digest."""

import argparse
import difflib
import os
import re
import shutil
import sys

from handoff_compare import CORNERS, Unparsed, arc_label, arc_table, gds_checksum, liberty_arcs, netlist_ports

TILE_SUFFIXES = ('.lef', '.v', '.spef', '.func.sdc', '.shift.sdc') + tuple(f'_{corner}.lib' for corner in CORNERS)
SDC_SUFFIXES = ('.func.sdc', '.shift.sdc')
GDS_XY = 0x10


def content_lines(path):
    """Lines of a text view without its comment lines, which carry the writer's version."""
    with open(path) as stream:
        return [line.rstrip('\n') for line in stream if not line.startswith('#')]


def first_difference(old, new):
    for number, (before, after) in enumerate(zip(old, new), 1):
        if before != after:
            return number, before.strip(), after.strip()
    return min(len(old), len(new)) + 1, 'end of file' if len(old) < len(new) else old[len(new)].strip(), \
        'end of file' if len(new) < len(old) else new[len(old)].strip()


def changed_lines(path, name):
    """CHANGED lines of a comparison with the digest, each under its text with the set's name taken out, and whether
    the comparison passed."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    passed = any(line.startswith('PASS the interface of ') for line in lines)
    pattern = re.compile(r'\bin ' + re.escape(name) + r'\b')
    return {pattern.sub('in the set', line): line[len('CHANGED '):] for line in lines if line.startswith('CHANGED ')}, \
        passed


def compare(options):
    old_name, new_name = options.names
    old_file = lambda level, suffix: os.path.join(options.released_set, level + suffix)
    new_file = lambda level, suffix: os.path.join(options.changed_set, level + suffix)
    failures, listed = [], []

    def report(found, summary):
        failures.extend(found)
        for failure in found:
            print(f'FAIL {failure}')
        if not found:
            print(f'PASS {summary}')

    def note(change):
        listed.append(change)
        print(f'CHANGED {change}')

    # both comparisons with the digest, and what each lists as changed
    try:
        old_changes, old_passed = changed_lines(options.released_log, old_name)
        new_changes, new_passed = changed_lines(options.changed_log, new_name)
    except OSError as error:
        print(f'FAIL {error}')
        return 1
    report([f'the comparison of {name} with the digest failed ({path})' for name, path, passed in
            ((old_name, options.released_log, old_passed), (new_name, options.changed_log, new_passed)) if not passed],
           f'{old_name} and {new_name} each equal the digest in every item it judges')
    report([f'CHANGED line of {new_name} alone: {line}' for key, line in new_changes.items()
            if key not in old_changes] +
           [f'CHANGED line of {old_name} alone: {line}' for key, line in old_changes.items()
            if key not in new_changes],
           f'{len(new_changes)} CHANGED lines against the digest, as in {old_name}')

    # the top's abstract and ports
    try:
        old_lef, new_lef = content_lines(old_file(options.top, '.lef')), content_lines(new_file(options.top, '.lef'))
        if old_lef == new_lef:
            report([], f'top LEF as in {old_name}: {len(new_lef)} lines apart from comments')
        else:
            number, before, after = first_difference(old_lef, new_lef)
            report([f'top LEF line {number} apart from comments: "{after}" in {new_name}, "{before}" in '
                    f'{old_name}'], '')
        old_ports = netlist_ports(old_file(options.top, '.v'), options.top)
        new_ports = netlist_ports(new_file(options.top, '.v'), options.top)
        show = lambda port: f'{port["direction"]} {port["name"]}{port["range"]}'
        added = ', '.join(show(port) for port in new_ports if port not in old_ports) or 'none'
        gone = ', '.join(show(port) for port in old_ports if port not in new_ports) or 'none'
        report([f'netlist ports: {added} in {new_name} alone, {gone} in {old_name} alone, or another order']
               if old_ports != new_ports else [],
               f'netlist ports: {len(new_ports)}, with the names, order, direction and width of {old_name}')
    except (Unparsed, OSError) as error:
        report([str(error)], '')

    # the top's Liberty views: the same arcs, and the tables and lines that moved listed
    moves = []
    for corner in CORNERS:
        try:
            old_path, new_path = old_file(options.top, f'_{corner}.lib'), new_file(options.top, f'_{corner}.lib')
            old_arcs = arc_table(liberty_arcs(old_path, options.top))
            new_arcs = arc_table(liberty_arcs(new_path, options.top))
            old_text, new_text = content_lines(old_path), content_lines(new_path)
        except (Unparsed, OSError) as error:
            report([str(error)], '')
            continue
        report([f'Liberty arc at {corner} is missing from {new_name}: {arc_label(old_arcs[key])}'
                for key in old_arcs if key not in new_arcs] +
               [f'Liberty arc at {corner} is new in {new_name}: {arc_label(new_arcs[key])}'
                for key in new_arcs if key not in old_arcs],
               f'Liberty arcs at {corner}: {len(new_arcs)}, as in {old_name}')
        for key, arc in old_arcs.items():
            if key in new_arcs:
                for table in sorted(set(arc['max']) | set(new_arcs[key]['max'])):
                    before, after = arc['max'].get(table), new_arcs[key]['max'].get(table)
                    if before != after:
                        moves.append((f'{arc_label(arc)}, {table}', corner, before, after))
        matcher = difflib.SequenceMatcher(None, old_text, new_text, autojunk=False)
        differing = sum(max(end - start, new_end - new_start) for kind, start, end, new_start, new_end
                        in matcher.get_opcodes() if kind != 'equal')
        if differing:
            note(f'Liberty lines of {options.top}_{corner}.lib: {differing} of {len(new_text)} differ from {old_name}')
    if options.changes:
        with open(options.changes, 'w') as stream:
            stream.write(f'arc\tcorner\t{old_name}\t{new_name}\n')
            stream.writelines(f'{arc}\t{corner}\t{before}\t{after}\n' for arc, corner, before, after in moves)
    if moves:
        counts = ', '.join(f'{corner} {sum(1 for move in moves if move[1] == corner)}' for corner in CORNERS)
        note(f'Liberty table maxima moved from {old_name} to {new_name}: {len(moves)} ({counts})')
        largest = sorted(moves, key=lambda move: -abs((move[3] or 0) - (move[2] or 0)))[:options.show]
        width = max(len(move[0]) for move in largest)
        print(f'  {"arc":<{width}}  corner  {old_name:>9}  {new_name:>9}')
        for arc, corner, before, after in largest:
            print(f'  {arc:<{width}}  {corner:<6}  {before!s:>9}  {after!s:>9}')

    # the top's constraints, which the load test judges
    for suffix in SDC_SUFFIXES:
        try:
            old_text = content_lines(old_file(options.top, suffix))
            new_text = content_lines(new_file(options.top, suffix))
        except OSError as error:
            report([str(error)], '')
            continue
        if old_text != new_text:
            number, before, after = first_difference(old_text, new_text)
            note(f'top constraints {options.top}{suffix}: line {number} apart from comments "{after}" in {new_name}, '
                 f'"{before}" in {old_name}')

    # the tile, which the change leaves as released
    faults = []
    for suffix in TILE_SUFFIXES:
        try:
            old_text = content_lines(old_file(options.tile, suffix))
            new_text = content_lines(new_file(options.tile, suffix))
        except OSError as error:
            faults.append(str(error))
            continue
        if old_text != new_text:
            number, _, _ = first_difference(old_text, new_text)
            faults.append(f'{options.tile}{suffix} of {new_name} differs from {old_name} at line {number}')
    try:
        old_sum, new_sum = gds_checksum(old_file(options.tile, '.gds')), gds_checksum(new_file(options.tile, '.gds'))
        if old_sum != new_sum:
            faults.append(f'{options.tile}.gds content checksum {new_sum} in {new_name}, {old_sum} in {old_name}')
    except (Unparsed, OSError) as error:
        faults.append(str(error))
    report(faults, f'tile views as in {old_name}: {", ".join(options.tile + suffix for suffix in TILE_SUFFIXES)} '
                   f'apart from comments, and the GDS content')

    if failures:
        print(f'FAIL {len(failures)} differences between the interface of {new_name} and that of {old_name}')
        return 1
    print(f'PASS the interface of {new_name} equals that of {old_name}' +
          (f', with {len(listed)} CHANGED lines' if listed else ''))
    return 0


# A bad copy of a changed set: a rectangle more in the top's obstruction, a tile net's capacitance doubled in the
# tile's parasitics, one coordinate of the tile's GDS a database unit off, one timing table of the top's typical view
# doubled and the top's func setup uncertainty a picosecond up. The other files are linked.

def plant(options):
    os.makedirs(options.output, exist_ok=True)
    for name in sorted(os.listdir(options.set)):
        target = os.path.join(options.output, name)
        if os.path.exists(target):
            os.remove(target)
        try:
            os.link(os.path.join(options.set, name), target)
        except OSError:
            shutil.copy(os.path.join(options.set, name), target)

    def rewrite(name, change, binary=False):
        source = os.path.join(options.set, name)
        with open(source, 'rb' if binary else 'r') as stream:
            text = stream.read()
        changed = change(text)
        if changed == text:
            raise ValueError(f'nothing to plant in {source}')
        target = os.path.join(options.output, name)
        os.remove(target)
        with open(target, 'wb' if binary else 'w') as stream:
            stream.write(changed)
        print(f'planted {target}')

    rewrite(f'{options.top}.lef', lambda text: re.sub(r'(\n\s*OBS\s*\n)', r'\1    LAYER M3 ;\n      RECT 1 1 2 2 ;\n',
                                                      text, count=1))
    rewrite(f'{options.tile}.spef', lambda text: re.sub(
        r'^(\*D_NET \S+ )([0-9.eE+-]+)', lambda match: f'{match.group(1)}{float(match.group(2)) * 2 + 1e-3:g}',
        text, count=1, flags=re.M))

    def shift_xy(data):
        position = 0
        while position + 4 <= len(data):
            length, kind = int.from_bytes(data[position:position + 2], 'big'), data[position + 2]
            if kind == GDS_XY and length >= 12:
                value = int.from_bytes(data[position + 4:position + 8], 'big', signed=True) + 1
                return data[:position + 4] + value.to_bytes(4, 'big', signed=True) + data[position + 8:]
            if length < 4:
                break
            position += length
        return data

    rewrite(f'{options.tile}.gds', shift_xy, binary=True)

    def double_table(text):
        cell = text.find(f'cell ("{options.top}")')
        if cell < 0:
            cell = text.find(f'cell ({options.top})')
        timing = text.find('timing', cell)
        match = re.compile(r'values\s*\(([^)]*)\)').search(text, timing)
        if cell < 0 or timing < 0 or match is None:
            return text
        doubled = re.sub(r'[-+0-9.eE]+', lambda number: f'{float(number.group(0)) * 2 + 1:.5f}', match.group(1))
        return text[:match.start(1)] + doubled + text[match.end(1):]

    rewrite(f'{options.top}_tt.lib', double_table)
    rewrite(f'{options.top}.func.sdc', lambda text: re.sub(
        r'^(set_clock_uncertainty -setup )([0-9.]+)', lambda match: f'{match.group(1)}{float(match.group(2)) + 1:.4f}',
        text, count=1, flags=re.M))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    check = commands.add_parser('compare')
    check.add_argument('--top', required=True)
    check.add_argument('--tile', required=True)
    check.add_argument('--names', nargs=2, required=True, metavar=('RELEASED', 'CHANGED'))
    check.add_argument('--released-set', required=True)
    check.add_argument('--changed-set', required=True)
    check.add_argument('--released-log', required=True, help="the released set's comparison with the digest")
    check.add_argument('--changed-log', required=True, help="the changed set's comparison with the digest")
    check.add_argument('--changes', help='file for every moved table maximum')
    check.add_argument('--show', type=int, default=12)
    bad = commands.add_parser('plant')
    bad.add_argument('--top', required=True)
    bad.add_argument('--tile', required=True)
    bad.add_argument('--set', required=True)
    bad.add_argument('--output', required=True)
    options = parser.parse_args()
    if options.command == 'compare':
        return compare(options)
    try:
        return plant(options)
    except (OSError, ValueError) as error:
        print(f'cannot plant faults in {options.set}: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
