import argparse
import importlib.util
import re
import sys


class Unparsed(Exception):
    pass


# LEF pins of one macro, as name: (direction, use, shapes)

def lef_pins(path, macro):
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == 'PIN':
            pin = words[1]
            pins[pin] = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
        elif pin is None:
            continue
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == 'DIRECTION':
            pins[pin]['direction'] = words[1]
        elif words[0] == 'USE':
            pins[pin]['use'] = words[1]
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            if layer is None or len(words) < 6:
                raise Unparsed(f'{path} line {number}: rectangle without a layer or corners')
            pins[pin]['shapes'].append((layer, *words[1:5]))
        elif words[0] in ('PORT', 'END', 'SHAPE', 'ANTENNAGATEAREA', 'ANTENNADIFFAREA', 'ANTENNAPARTIALMETALAREA',
                          'ANTENNAPARTIALCUTAREA', 'ANTENNAMODEL', 'CLASS'):
            continue
        else:
            raise Unparsed(f'{path} line {number}: "{words[0]}" in pin {pin}')
    if not pins:
        raise Unparsed(f'{path}: no pins of macro {macro}')
    return pins


# ports of the top module of a netlist, as name: (direction, width)

def netlist_ports(path, top):
    text = open(path).read()
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not match:
        raise Unparsed(f'{path}: no module {top}')
    names = [name.strip() for name in match.group(1).split(',')]
    ports = {}
    for direction, msb, lsb, name in re.findall(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;',
                                               match.group(2), re.M):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    missing = [name for name in names if name not in ports]
    if missing:
        raise Unparsed(f'{path}: no declaration of port {missing[0]}')
    return ports


# scan chains as number: (flops, inverted)

def chains(path):
    found = {}
    for line in open(path):
        match = re.match(r'INFO chain (\d+): (\d+) flops, (not inverted|inverted),', line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), match.group(3) == 'inverted')
    if not found:
        raise Unparsed(f'{path}: no chain lines')
    return found


# register map of a model, as (address, access): target

def register_map(path):
    spec = importlib.util.spec_from_file_location(f'model_{abs(hash(path))}', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    model = module.VnleModel()
    targets = {}
    for address in range(256):
        for write in (False, True):
            target = model.decode(address, write)
            targets[(address, 'write' if write else 'read')] = None if target is None else target[:2]
    return targets


def main():
    parser = argparse.ArgumentParser(description='Compare the interface of two hand-off sets of the top.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--old-lef', required=True)
    parser.add_argument('--new-lef', required=True)
    parser.add_argument('--old-netlist', required=True)
    parser.add_argument('--new-netlist', required=True)
    parser.add_argument('--old-chains', required=True)
    parser.add_argument('--new-chains', required=True)
    parser.add_argument('--old-model', required=True)
    parser.add_argument('--new-model', required=True)
    parser.add_argument('--names', nargs=2, default=['old', 'new'])
    options = parser.parse_args()
    old_name, new_name = options.names
    failures = []

    try:
        old_pins = lef_pins(options.old_lef, options.top)
        new_pins = lef_pins(options.new_lef, options.top)
        old_ports = netlist_ports(options.old_netlist, options.top)
        new_ports = netlist_ports(options.new_netlist, options.top)
        old_chains = chains(options.old_chains)
        new_chains = chains(options.new_chains)
        old_map = register_map(options.old_model)
        new_map = register_map(options.new_model)
    except (Unparsed, OSError, AttributeError) as error:
        print(f'FAIL {error}')
        return 1

    # signal pins: names, directions and shapes
    old_signals = {name: pin for name, pin in old_pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    new_signals = {name: pin for name, pin in new_pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    for name in sorted(set(old_signals) | set(new_signals)):
        if name not in new_signals:
            failures.append(f'LEF signal pin {name} is missing from {new_name}')
        elif name not in old_signals:
            failures.append(f'LEF signal pin {name} is new in {new_name}')
        elif old_signals[name]['direction'] != new_signals[name]['direction']:
            failures.append(f'LEF signal pin {name} changed direction')
        elif sorted(old_signals[name]['shapes']) != sorted(new_signals[name]['shapes']):
            failures.append(f'LEF signal pin {name} changed its shapes')
    print(f'LEF signal pins: {len(new_signals)} in {new_name}, {len(old_signals)} in {old_name}')

    for name in sorted(set(old_ports) | set(new_ports)):
        if old_ports.get(name) != new_ports.get(name):
            failures.append(f'netlist port {name}: {old_ports.get(name)} in {old_name}, {new_ports.get(name)} in {new_name}')
    print(f'netlist ports: {len(new_ports)} in {new_name}, {len(old_ports)} in {old_name}')

    # what changed at the interface
    for number in sorted(set(old_chains) | set(new_chains)):
        old = old_chains.get(number)
        new = new_chains.get(number)
        if old != new:
            describe = lambda chain: 'none' if chain is None else \
                f'{chain[0]} flops, {"inverted" if chain[1] else "not inverted"}'
            print(f'changed: scan chain {number}: {describe(old)} in {old_name}, {describe(new)} in {new_name}')
    for key in sorted(set(old_map) | set(new_map)):
        if old_map.get(key) != new_map.get(key):
            address, access = key
            describe = lambda target: 'unmapped (SLVERR)' if target is None else f'{target[1]} of carrier {target[0]}'
            print(f'changed: {access} of 0x{address:02X}: {describe(old_map.get(key))} in {old_name}, '
                  f'{describe(new_map.get(key))} in {new_name}')

    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        return 1
    print(f'PASS the signal pins and netlist ports of {new_name} equal those of {old_name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
