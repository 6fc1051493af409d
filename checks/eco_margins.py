import argparse
import sys

REGIONS = ['wns', 'top_to_tile', 'tile_to_top', 'inside_tiles', 'inside_top', 'from_ports', 'to_ports']


def summary(path):
    rows = {}
    lines = open(path).read().splitlines()
    if len(lines) < 3 or not lines[1].startswith('mode'):
        raise ValueError(f'{path}: not a flat timing summary')
    header = lines[1].split()
    for line in lines[2:]:
        words = line.split()
        if len(words) != len(header):
            raise ValueError(f'{path}: unparsed line "{line}"')
        row = dict(zip(header, words))
        rows[(row['mode'], row['corner'], row['check'])] = {name: float(row[name]) for name in REGIONS}
    return rows


def main():
    parser = argparse.ArgumentParser(description='Hold the flat timing of a change within a margin of its start.')
    parser.add_argument('--start', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--margin-ps', type=float, required=True)
    options = parser.parse_args()
    try:
        start = summary(options.start)
        changed = summary(options.changed)
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1

    failures = 0
    if set(start) != set(changed):
        print(f'FAIL the summaries time different modes, corners or checks')
        return 1
    print(f'{"mode":<6} {"corner":<6} {"check":<6} {"start":>8} {"changed":>8} {"change":>8}')
    for key in sorted(start):
        before = start[key]['wns']
        after = changed[key]['wns']
        print(f'{key[0]:<6} {key[1]:<6} {key[2]:<6} {before:>8.2f} {after:>8.2f} {after - before:>+8.2f}')
        if after < before - options.margin_ps:
            print(f'FAIL {key[0]} {key[1]} {key[2]}: worst slack {after:.2f} ps is more than {options.margin_ps} ps '
                  f'below the start\'s {before:.2f} ps')
            failures += 1
    if failures:
        return 1
    print(f'PASS every worst slack within {options.margin_ps} ps of the start or better')
    return 0


if __name__ == '__main__':
    sys.exit(main())
