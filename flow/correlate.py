#!/usr/bin/env python3
import argparse
import io
import os
import re
import statistics
import sys
from fnmatch import fnmatchcase

CHECKS = {'setup': ('SS', 'ss', 'max', 'setup.rpt'), 'hold': ('FF', 'ff', 'min', 'hold.rpt')}

# the flow's timer on the flow's parasitics and on OpenROAD's without and with cut resistances, then sign-off's
# timer on the latter
READINGS = ('flow', 'openroad', 'cuts', 'timer')
TITLES = ('flow', 'no cuts', 'cuts', 'sign-off')
CAUSES = ('capacitance', 'cut resistance', 'timer')

# path classes, the first that matches taking a path
# A start pattern names a port or the instance of a start pin, and an end pattern without a slash names a port.
# The macros count with clk, which every session's registers must confirm.
CLASSES = (
    ('carrier-recovery inputs', {'from': ('cr_valid', 'cr_sym_*'), 'to': ('u_input_stage.*/D',)}),
    ('en to the tiles', {'to': ('u_tile_*/en',)}),
    ('coefficient broadcast', {'from': ('u_coef_engine_*',), 'to': ('u_tile_*/coef_*',)}),
    ('clk to aclk', {'from_clock': 'clk', 'to_clock': 'aclk'}),
    ('aclk to clk', {'from_clock': 'aclk', 'to_clock': 'clk'}),
    ('outputs', {'to': ('dm_*', 'cr_phase_*', 's_axil_*')}),
    ('AXI inputs', {'from': ('s_axil_*',)}),
    ('inside the top', {'from_clock': 'clk', 'to_clock': 'clk'}),
    ('other', {}),
)
CLASS_NAMES = [name for name, _ in CLASSES]

# record kinds of sign-off's timing facts
SIGNOFF_KINDS = {'call', 'cell', 'cell_arc', 'clock', 'derived', 'diode', 'end', 'included', 'loaded', 'macro_pin',
                 'nearest', 'no_view', 'origin', 'pad', 'pin_latency', 'port', 'reference', 'register', 'sdc', 'sink',
                 'slack', 'unannotated', 'warning', 'width', 'worst'}

# agreement in ps of sign-off's timer with sign-off's facts, and of sign-off's reports (0.1 ps steps) with either
TIMER_TOLERANCE = 0.01
REPORT_TOLERANCE = 0.06

SECTIONS = ('launch clock', 'external', 'data', 'capture clock', 'check')


class Failure(Exception):
    pass


def instance_of(point):
    return point.rsplit('/', 1)[0] if '/' in point else None


class Domains:
    def __init__(self, sinks, macros):
        self.sinks = sinks
        self.macros = macros

    def clock(self, point):
        instance = instance_of(point)
        if instance in self.sinks:
            return self.sinks[instance]
        return 'clk' if instance in self.macros else None

    def classify(self, start, end):
        start_name = instance_of(start) or start
        for name, spec in CLASSES:
            if 'from' in spec and not any(fnmatchcase(start_name, pattern) for pattern in spec['from']):
                continue
            if 'to' in spec and not any(fnmatchcase(end, pattern) and ('/' in pattern) == ('/' in end)
                                        for pattern in spec['to']):
                continue
            if 'from_clock' in spec and self.clock(start) != spec['from_clock']:
                continue
            if 'to_clock' in spec and self.clock(end) != spec['to_clock']:
                continue
            return name
        raise Failure(f'no class takes {start} to {end}')


# sign-off's facts of one corner: the worst path of each end point on one side, register clocks and macros
def read_facts(path, side):
    if not os.path.isfile(path):
        raise Failure(f'missing sign-off facts {path}')
    ends = {}
    sinks = {}
    macros = set()
    worst = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            kind = fields[0]
            where = f'{path}:{number}'
            if ended:
                raise Failure(f'{where}: a record after the end')
            if kind not in SIGNOFF_KINDS:
                raise Failure(f'{where}: unknown record {kind!r}')
            try:
                if kind == 'slack':
                    if len(fields) != 7 or fields[1] not in ('max', 'min') or fields[3] not in ('0', '1'):
                        raise ValueError
                    if fields[1] == side:
                        if fields[5] in ends:
                            raise Failure(f'{where}: a second slack of {fields[5]}')
                        ends[fields[5]] = (fields[6], float(fields[4]) * 1e3)
                elif kind == 'sink':
                    if len(fields) != 4 or '/' not in fields[2]:
                        raise ValueError
                    float(fields[3])
                    sinks[instance_of(fields[2])] = fields[1]
                elif kind == 'macro_pin':
                    if len(fields) != 2 or '/' not in fields[1]:
                        raise ValueError
                    macros.add(instance_of(fields[1]))
                elif kind == 'worst':
                    if len(fields) != 3:
                        raise ValueError
                    if fields[1] == side:
                        worst = float(fields[2]) * 1e3
                elif kind == 'end':
                    if len(fields) != 1:
                        raise ValueError
                    ended = True
            except ValueError:
                raise Failure(f'{where}: unreadable {kind} record: {line.strip()}')
    if not ended:
        raise Failure(f'{path} has no end record')
    if not ends or not sinks or not macros or worst is None:
        raise Failure(f'{path} lacks a section: {len(ends)} {side} slacks, {len(sinks)} clock sinks, '
                      f'{len(macros)} macros, worst slack {worst}')
    lowest = min(slack for _, slack in ends.values())
    if abs(lowest - worst) > 1e-3:
        raise Failure(f'{path}: worst {side} slack {worst:.3f} ps, but its end points reach {lowest:.3f} ps')
    return ends, sinks, macros


def read_signoff(folder):
    facts = {check: read_facts(os.path.join(folder, 'timing', 'func', corner, 'sta.tsv'), side)
             for check, (corner, _, side, _) in CHECKS.items()}
    if facts['setup'][1:] != facts['hold'][1:]:
        raise Failure('sign-off names other register clocks or macros at SS than at FF')
    _, sinks, macros = facts['setup']
    return {check: fact[0] for check, fact in facts.items()}, Domains(sinks, macros)


# path reports in the timer's full format, in ps or ns, with or without input pins and nets
ROW_KINDS = (
    ('edge', re.compile(r'clock (\S+) \((?:rise|fall) edge\)$')),
    ('latency', re.compile(r'clock source latency$')),
    ('pin', re.compile(r'[v^] (\S+) \((\S+)\)$')),
    ('net', re.compile(r'(\S+) \(net\)$')),
    ('external', re.compile(r'(?:[v^] )?((?:input|output) external delay)$')),
    ('arrival', re.compile(r'data arrival time$')),
    ('required', re.compile(r'data required time$')),
    ('check', re.compile(r'(inter-clock uncertainty|clock uncertainty|clock reconvergence pessimism|'
                         r'library (?:setup|hold|recovery|removal) time|max_delay|min_delay|'
                         r'clock gating (?:setup|hold) time)$')),
    ('slack', re.compile(r'slack \((?:MET|VIOLATED)\)$')),
)
NUMBER = re.compile(r'-?[0-9]+(?:\.[0-9]+)?$')
COLUMNS = ('Fanout', 'Cap', 'Slew', 'Delay', 'Time')


def parse_row(line, ends, where, scale):
    values = {}
    description = ''
    for match in re.finditer(r'\S+', line):
        if not NUMBER.match(match.group()):
            description = line[match.start():].strip()
            break
        column = ends.get(match.end())
        if column is None or column in values:
            raise Failure(f'{where}: a number outside the columns: {line.strip()}')
        values[column] = float(match.group()) * (scale if column in ('Delay', 'Time') else 1.0)
    for kind, pattern in ROW_KINDS:
        found = pattern.match(description)
        if found:
            return {'kind': kind, 'groups': found.groups(), **values}
    raise Failure(f'{where}: unreadable row: {line.strip()}')


def parse_paths(text, where, scale):
    paths = []
    lines = text.split('\n') + ['']
    index = 0
    while index < len(lines):
        if not lines[index].startswith('Startpoint: '):
            if lines[index].strip():
                raise Failure(f'{where}:{index + 1}: a line outside the paths: {lines[index].strip()}')
            index += 1
            continue
        path = {'start': lines[index].split()[1], 'line': index + 1, 'launch': [], 'capture': []}
        header = {}
        while not lines[index].startswith('Fanout'):
            line = lines[index]
            if re.match(r'(Startpoint|Endpoint|Path Group|Path Type|Corner): ', line):
                key, value = line.split(': ', 1)
                header[key] = value.split()[0]
            elif line.strip() and not line.startswith(' '):
                raise Failure(f'{where}:{index + 1}: unreadable path header: {line.strip()}')
            index += 1
            if index == len(lines):
                raise Failure(f'{where}:{path["line"]}: a path without columns')
        if 'Endpoint' not in header or header.get('Path Type') not in ('max', 'min'):
            raise Failure(f'{where}:{path["line"]}: a path without end point or type')
        path['end'] = header['Endpoint']
        path['type'] = header['Path Type']
        ends = {}
        for column in COLUMNS:
            position = lines[index].find(column)
            if position < 0:
                raise Failure(f'{where}:{index + 1}: no column {column}')
            ends[position + len(column)] = column
        part = 'launch'
        rules = 0
        for index in range(index + 1, len(lines)):
            line = lines[index]
            here = f'{where}:{index + 1}'
            if line.startswith('-----'):
                rules += 1
            elif rules == 1 and line.strip():
                if part == 'done':
                    raise Failure(f'{here}: a row after the required time')
                row = parse_row(line, ends, here, scale)
                path[part].append(row)
                part = {'arrival': 'capture', 'required': 'done'}.get(row['kind'], part)
            elif rules == 3:
                row = parse_row(line, ends, here, scale)
                if row['kind'] != 'slack' or 'Time' not in row:
                    raise Failure(f'{here}: no slack')
                path['slack'] = row['Time']
                break
        else:
            raise Failure(f'{where}:{path["line"]}: a path without slack')
        if part != 'done':
            raise Failure(f'{where}:{path["line"]}: a path without required time')
        paths.append(path)
        index += 1
    return paths


# stages of a path, each a driver (a cell's output pin or an input port) with the wire to the next pin on the path
# The timers split a port's drive and its wire differently, so only their sum compares. A pin with no driver ahead
# of it on the path makes a stage of its own.
def stages(path, check):
    found = []
    totals = {}

    def add(part, section, point, group, cell=0.0, wire=0.0, master='-'):
        stage = {'part': part, 'section': section, 'point': point, 'group': group, 'cell': cell, 'wire': wire,
                 'net': '', 'master': master}
        found.append(stage)
        return stage

    for part in ('launch', 'capture'):
        section = f'{part} clock'
        clock = None
        current = None
        total = 0.0
        for row in path[part]:
            kind = row['kind']
            delay = row.get('Delay', 0.0)
            if kind in ('arrival', 'required'):
                if abs(row['Time'] - total) > 0.02:
                    raise Failure(f'the {part} rows of the path from {path["start"]} to {path["end"]} add to '
                                  f'{total:.4f}, not {row["Time"]:.4f}')
                totals[part] = row['Time']
                continue
            total += delay
            if kind == 'edge':
                clock = row['groups'][0]
                add(part, 'edge', f'{clock} edge', 'edge', cell=delay)
            elif kind == 'latency':
                add(part, section, 'source latency', tree(clock, ''), cell=delay)
            elif kind == 'external':
                add(part, 'external', row['groups'][0], 'external', cell=delay)
                current = None
                section = 'data' if part == 'launch' else section
            elif kind == 'check':
                add(part, 'check', row['groups'][0], 'check', cell=delay)
            elif kind == 'net':
                if current is None:
                    raise Failure(f'the path from {path["start"]} to {path["end"]} has a net without a driver')
                current['net'] = row['groups'][0].replace('\\', '')
            else:
                pin, master = row['groups']
                group = tree(clock, pin) if section.endswith('clock') else 'data'
                if 'Fanout' in row or master == 'in':
                    current = add(part, section, pin, group, cell=delay, master=master)
                    continue
                if current is not None:
                    current['wire'] += delay
                else:
                    add(part, section, pin, group, wire=delay, master=master)
                current = None
                if section == 'launch clock' and path['start_instance'] \
                        and instance_of(pin) == path['start_instance']:
                    section = 'data'
    arrival = totals['launch']
    required = totals['capture']
    slack = required - arrival if check == 'setup' else arrival - required
    if abs(slack - path['slack']) > 0.02:
        raise Failure(f'the path from {path["start"]} to {path["end"]} reads slack {path["slack"]:.4f}, '
                      f'its times {slack:.4f}')
    for stage in found:
        stage['sign'] = -1.0 if (stage['part'] == 'launch') == (check == 'setup') else 1.0
    return {'stages': found, 'slack': path['slack']}


def tree(clock, pin):
    if (instance_of(pin) or '').startswith('aclk_delay'):
        return 'aclk delay chain'
    return f'{clock} tree' if clock else 'clock'


def share(stage):
    return stage['sign'] * (stage['cell'] + stage['wire'])


# the rows of a session's table, each checked against the header's width
def session_rows(folder, name, header, valid=lambda fields: True):
    with open(os.path.join(folder, name)) as stream:
        if next(stream, '').rstrip('\n') != '\t'.join(header):
            raise Failure(f'{folder}/{name} has no header')
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header) or not valid(fields):
                raise Failure(f'{folder}/{name}:{number}: unreadable line: {line.strip()}')
            yield fields


def read_session(folder, check):
    for name in ('ends.tsv', 'registers.tsv', 'paths.rpt'):
        if not os.path.isfile(os.path.join(folder, name)):
            raise Failure(f'missing session output {os.path.join(folder, name)}')
    ends = {}
    for fields in session_rows(folder, 'ends.tsv', ('role', 'end', 'start', 'slack'),
                               lambda fields: NUMBER.match(fields[3]) and fields[1] not in ends):
        ends[fields[1]] = (fields[2], float(fields[3]))
    registers = {}
    for fields in session_rows(folder, 'registers.tsv', ('clock', 'instance')):
        registers[fields[1]] = fields[0]
    with open(os.path.join(folder, 'paths.rpt')) as stream:
        blocks = re.split(r'^path\t(.*)$', stream.read(), flags=re.M)
    if blocks[0].strip():
        raise Failure(f'{folder}/paths.rpt starts without a path')
    paths = {}
    for request, text in zip(blocks[1::2], blocks[2::2]):
        fields = request.split('\t')
        found = parse_paths(text, f'{folder}/paths.rpt', 1.0)
        if len(fields) != 4 or fields[1] != check or len(found) != 1:
            raise Failure(f'{folder}/paths.rpt: {len(found)} paths for {request}')
        path = found[0]
        path['start_instance'] = instance_of(fields[2])
        path['request'] = (fields[2], fields[3])
        paths[fields[0]] = path
    if not ends or not registers:
        raise Failure(f'{folder} has no end points or no registers')
    return ends, registers, paths


def worst_by_class(ends, domains):
    worst = {}
    for end, (start, slack) in ends.items():
        name = domains.classify(start, end)
        count, best = worst.get(name, (0, None))
        worst[name] = (count + 1, best if best and best[0] <= slack else (slack, start, end))
    return worst


# each net's capacitance (pF) and resistance (ohm)
def read_spef(path):
    if not os.path.isfile(path):
        raise Failure(f'missing parasitics {path}')
    names = {}
    nets = {}
    units = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*'):
                words = line.split()
                keyword = words[0]
                if keyword in ('*C_UNIT', '*R_UNIT'):
                    units[keyword] = (float(words[1]), words[2].upper())
                elif keyword == '*NAME_MAP':
                    section = 'map'
                elif keyword == '*D_NET':
                    current = [float(words[2]), 0.0]
                    nets[names.get(words[1], words[1]).replace('\\', '')] = current
                    section = None
                elif keyword == '*RES':
                    section = 'res'
                elif keyword in ('*CONN', '*CAP', '*END'):
                    section = None
                elif section == 'map' and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
            elif section == 'res':
                words = line.split()
                if len(words) == 4:
                    current[1] += float(words[3])
    if units.get('*C_UNIT') != (1.0, 'PF') or units.get('*R_UNIT') != (1.0, 'OHM'):
        raise Failure(f'{path}: units {units}, not 1 PF and 1 OHM')
    if not nets:
        raise Failure(f'{path} holds no nets')
    return nets


def same_spef(first, second):
    with open(first) as one, open(second) as other:
        for left, right in zip(one, other):
            if left != right and not (left.startswith('*DATE') and right.startswith('*DATE')):
                return False
        return one.read(1) == other.read(1) == ''


def table(stream, title, header, rows):
    widths = [len(column) for column in header]
    numbers = [True] * len(header)
    for row in rows:
        for index, value in enumerate(row):
            widths[index] = max(widths[index], len(value))
            numbers[index] = numbers[index] and bool(re.match(r'^([-+]?[0-9.]+|-)$', value))
    stream.write(f'\n{title}\n\n')
    for row in [header] + rows:
        fields = [value.rjust(width) if number else value.ljust(width)
                  for value, width, number in zip(row, widths, numbers)]
        stream.write('  '.join(fields).rstrip() + '\n')


def ps(value, signed=False):
    if value is None:
        return '-'
    text = f'{value:+.1f}' if signed else f'{value:.1f}'
    return '0.0' if text in ('-0.0', '+0.0') else text


def steps(values):
    return [ps(later - earlier, True) if None not in (earlier, later) else '-'
            for earlier, later in zip(values, values[1:])]


def paths_command(arguments):
    ends, domains = read_signoff(arguments.signoff)
    lines = ['class\tcheck\tstart\tend']
    for check in CHECKS:
        worst = worst_by_class(ends[check], domains)
        for name in CLASS_NAMES:
            if name not in worst:
                raise Failure(f'sign-off times no {check} path of the class {name}')
            _, (_, start, end) = worst[name]
            lines.append(f'{name}\t{check}\t{start}\t{end}')
    with open(arguments.output, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


# sign-off's own reports: every path must agree with its facts
def read_signoff_reports(folder, ends):
    found = {}
    for check, (corner, _, side, name) in CHECKS.items():
        path = os.path.join(folder, 'timing', 'func', corner, name)
        if not os.path.isfile(path):
            raise Failure(f'missing sign-off report {path}')
        with open(path) as stream:
            paths = parse_paths(stream.read(), path, 1e3)
        if not paths:
            raise Failure(f'{path} holds no path')
        for report in paths:
            if report['type'] != side:
                raise Failure(f'{path}:{report["line"]}: a {report["type"]} path')
            slacks = [slack for end, (start, slack) in ends[check].items()
                      if (instance_of(end) or end) == report['end']
                      and (instance_of(start) or start) == report['start']]
            if not slacks or min(abs(slack - report['slack']) for slack in slacks) > REPORT_TOLERANCE:
                raise Failure(f'{path}:{report["line"]}: slack {report["slack"]:.1f} ps from {report["start"]} to '
                              f'{report["end"]}, which the facts do not hold')
            found[(check, report['start'], report['end'])] = report
    return found


# sign-off's report of a path against sign-off's timer, pin by pin
def compare_report(report, timer):
    times = {(part, row['groups'][0]): row['Time'] for part in ('launch', 'capture') for row in timer[part]
             if row['kind'] == 'pin'}
    differences = []
    for part in ('launch', 'capture'):
        for row in report[part]:
            if row['kind'] == 'pin':
                if (part, row['groups'][0]) not in times:
                    raise Failure(f'sign-off reports {row["groups"][0]} on the path from {report["start"]} to '
                                  f'{report["end"]}, which its timer does not take')
                differences.append(abs(times[(part, row['groups'][0])] - row['Time']))
    if max(differences) > REPORT_TOLERANCE:
        raise Failure(f'sign-off\'s report of the path from {report["start"]} to {report["end"]} departs from its '
                      f'timer by {max(differences):.2f} ps')
    return f'sign-off\'s own report holds this path, and its {len(differences)} pin times meet the timer\'s within ' \
           f'{max(differences):.2f} ps'


def report_command(arguments):
    signoff_ends, domains = read_signoff(arguments.signoff)
    reports = read_signoff_reports(arguments.signoff, signoff_ends)

    # sessions, each timing every end point of sign-off with the same clocks
    sessions = {}
    for reading in READINGS:
        for check, (_, corner, _, _) in CHECKS.items():
            folder = os.path.join(arguments.out, f'{reading}_{corner}')
            ends, registers, paths = read_session(folder, check)
            for instance, clock in domains.sinks.items():
                if registers.get(instance) != clock:
                    raise Failure(f'{folder}: {instance} is on {registers.get(instance)}, in sign-off on {clock}')
            for macro in domains.macros:
                if registers.get(macro) != 'clk':
                    raise Failure(f'{folder}: macro {macro} is on {registers.get(macro)}, not on clk')
            if set(ends) != set(signoff_ends[check]):
                apart = sorted(set(ends) ^ set(signoff_ends[check]))
                raise Failure(f'{folder} times other end points than sign-off: {", ".join(apart[:5])}')
            sessions[(reading, check)] = (ends, paths)

    # sign-off's timer on the cut extraction against sign-off's facts
    notes = []
    for check in CHECKS:
        ends = sessions[('timer', check)][0]
        apart = [abs(ends[end][1] - slack) for end, (_, slack) in signoff_ends[check].items()]
        if max(apart) > TIMER_TOLERANCE:
            raise Failure(f'OpenROAD on the cut extraction misses sign-off\'s {check} slack by up to '
                          f'{max(apart):.3f} ps, at {sum(value > TIMER_TOLERANCE for value in apart)} end points')
        notes.append(f'OpenROAD\'s timer on the cut extraction meets sign-off\'s {check} slack at all {len(apart)} end '
                     f'points within {max(apart):.3f} ps.')
    notes.append(f'{len(reports)} paths of sign-off\'s setup.rpt and hold.rpt agree with its facts.')

    # parasitics
    spefs = {'flow': os.path.join(arguments.build, '6_final.spef'),
             'openroad': os.path.join(arguments.out, 'openroad.spef'),
             'cuts': os.path.join(arguments.out, 'openroad_cuts.spef')}
    parasitics = {reading: read_spef(path) for reading, path in spefs.items()}
    signoff_spef = os.path.join(arguments.signoff, 'parasitics', 'SS.spef')
    if not os.path.isfile(signoff_spef):
        raise Failure(f'missing sign-off parasitics {signoff_spef}')
    if same_spef(spefs['cuts'], signoff_spef):
        notes.append(f'Sign-off\'s {signoff_spef} is the cut extraction line by line, but for its date.')
    else:
        theirs = read_spef(signoff_spef)
        apart = [name for name, (cap, res) in theirs.items() if name not in parasitics['cuts']
                 or abs(parasitics['cuts'][name][0] - cap) > 1e-9 or abs(parasitics['cuts'][name][1] - res) > 1e-6]
        notes.append(f'Sign-off\'s {signoff_spef} differs from the cut extraction, on {len(apart)} nets in total '
                     f'capacitance or resistance.')
    cuts = []
    with open(os.path.join(arguments.out, 'openroad_cuts.cuts')) as stream:
        for line in stream:
            layer, ohms = line.split()
            if float(ohms):
                cuts.append(f'{layer} {float(ohms):g}')
    if not cuts:
        raise Failure('the cut extraction has no cut resistance')

    tsv = [('table', 'class', 'check', 'section', 'group', 'point', 'net', 'quantity', *READINGS)]
    out = io.StringIO()
    out.write(f'timing of {arguments.build} against sign-off ({arguments.signoff}), by flow/correlate.py\n\n'
              'Each path is read four times: by the flow\'s timer on the flow\'s parasitics (flow), on OpenROAD\'s\n'
              'extraction of the DEF without cut resistances (no cuts) and with them (cuts), and by sign-off.\n'
              'Setup is read at SS and hold at FF, one corner in each session. Times are in ps, and a change is the\n'
              'later reading less the earlier, so the changes from the flow to sign-off are due to capacitance\n'
              '(flow to no cuts), cut resistance (no cuts to cuts) and the timer (cuts to sign-off).\n\n')
    out.write(f'Cut resistances (ohm) from the platform\'s RC settings: {", ".join(cuts)}.\n')
    out.write('\n'.join(notes) + '\n')

    rows = []
    totals = {}
    for reading in ('flow', 'openroad', 'cuts'):
        nets = parasitics[reading]
        totals[reading] = (str(len(nets)), f'{sum(cap for cap, _ in nets.values()):.4f}',
                           f'{sum(res for _, res in nets.values()) / 1e3:.1f}')
        rows.append([TITLES[READINGS.index(reading)], spefs[reading], totals[reading][0],
                     f'{float(totals[reading][1]):.2f}', f'{float(totals[reading][2]):.0f}'])
    for index, quantity in enumerate(('nets', 'capacitance (pF)', 'resistance (kohm)')):
        tsv.append(('parasitics', '', '', '', '', '', '', quantity,
                    *[totals[reading][index] for reading in ('flow', 'openroad', 'cuts')], ''))
    table(out, 'parasitics', ['reading', 'file', 'nets', 'capacitance (pF)', 'resistance (kohm)'], rows)

    # worst slack of each class
    ends_of = {(reading, check): sessions[(reading, check)][0] for reading in READINGS[:3] for check in CHECKS}
    for check in CHECKS:
        ends_of[('timer', check)] = signoff_ends[check]
    worst = {key: worst_by_class(ends, domains) for key, ends in ends_of.items()}
    rows = []
    for name in CLASS_NAMES:
        row = [name]
        for check in CHECKS:
            values = [worst[(reading, check)][name][1][0] if name in worst[(reading, check)] else None
                      for reading in READINGS]
            count = worst[('timer', check)].get(name, (0,))[0]
            row += [str(count), *[ps(value) for value in values],
                    ps(values[3] - values[0], True) if None not in values else '-']
            tsv.append(('classes', name, check, '', '', '', '', 'worst slack', *[ps(value) for value in values]))
        rows.append(row)
    header = ['class']
    for check, (corner, _, _, _) in CHECKS.items():
        header += [f'{check} ends', *[f'{title} {corner}' for title in TITLES], 'change']
    table(out, 'worst slack of each class', header, rows)

    # change at each end point from the flow to sign-off, and from the cut reading to sign-off
    rows = []
    for check in CHECKS:
        for name in CLASS_NAMES:
            changes = {reading: [] for reading in ('flow', 'cuts')}
            for end, (start, slack) in signoff_ends[check].items():
                if domains.classify(start, end) == name:
                    for reading in changes:
                        changes[reading].append(slack - ends_of[(reading, check)][end][1])
            if not changes['flow']:
                continue
            row = [name, check]
            for reading in ('flow', 'cuts'):
                row += [ps(min(changes[reading]), True), ps(statistics.median(changes[reading]), True),
                        ps(max(changes[reading]), True)]
            rows.append(row)
    table(out, 'change of slack at each end point of a class, sign-off less the flow and sign-off less cuts',
          ['class', 'check', 'flow least', 'median', 'most', 'cuts least', 'median', 'most'], rows)

    # worst path of each class as sign-off reads it
    rows = []
    details = []
    for check in CHECKS:
        for name in CLASS_NAMES:
            timed = {reading: sessions[(reading, check)][1].get(name) for reading in READINGS}
            if None in timed.values():
                raise Failure(f'a session lacks the {check} path of the class {name}')
            start, end = timed['timer']['request']
            if abs(timed['timer']['slack'] - signoff_ends[check][end][1]) > TIMER_TOLERANCE:
                raise Failure(f'{name}: sign-off\'s timer reports the {check} path to {end} at '
                              f'{timed["timer"]["slack"]:.4f} ps, its facts at {signoff_ends[check][end][1]:.4f} ps')
            staged = {reading: stages(path, check) for reading, path in timed.items()}
            report = reports.get((check, instance_of(start) or start, instance_of(end) or end))
            note = compare_report(report, timed['timer']) if report else ''
            details.append((name, check, start, end, staged, note))
            slacks = [staged[reading]['slack'] for reading in READINGS]
            sections = [sum(share(stage) for stage in staged['timer']['stages'] if stage['section'] == section)
                        - sum(share(stage) for stage in staged['flow']['stages'] if stage['section'] == section)
                        for section in SECTIONS]
            rows.append([name, check, ps(slacks[0]), *steps(slacks), ps(slacks[3]),
                         *[ps(value, True) for value in sections]])
            tsv.append(('paths', name, check, '', '', f'{start} to {end}', '', 'slack',
                        *[f'{value:.4f}' for value in slacks]))
    table(out, 'worst path of each class as sign-off reads it: slack, its change from the flow to sign-off by cause, '
          'and the same change by section',
          ['class', 'check', 'flow', *CAUSES, 'sign-off', *SECTIONS], rows)

    summary = out.getvalue()
    for detail in details:
        write_path(out, tsv, parasitics, *detail)
    with open(os.path.join(arguments.out, 'correlate.tsv'), 'w') as stream:
        stream.write(''.join('\t'.join(row) + '\n' for row in tsv))
    with open(os.path.join(arguments.out, 'correlate.rpt'), 'w') as stream:
        stream.write(out.getvalue())
    sys.stdout.write(summary)


def write_path(out, tsv, parasitics, name, check, start, end, staged, note):
    out.write(f'\n\n{name}, {check} at {CHECKS[check][0]}: {start} to {end}\n')

    # stages in the order of sign-off's path, then those that another reading alone takes
    keys = []
    by_reading = {reading: {} for reading in READINGS}
    for reading in ('timer', 'cuts', 'openroad', 'flow'):
        for stage in staged[reading]['stages']:
            key = (stage['section'], stage['part'], stage['point'])
            by_reading[reading][key] = stage
            if key not in keys and stage['section'] != 'edge':
                keys.append(key)
    keys.sort(key=lambda key: SECTIONS.index(key[0]))
    rows = []
    for key in keys:
        found = [by_reading[reading].get(key) for reading in READINGS]
        sample = next(stage for stage in found if stage)
        net = next((stage['net'] for stage in found if stage and stage['net']), '')
        flow, openroad, cuts = [parasitics[reading].get(net) if net else None for reading in ('flow', 'openroad',
                                                                                               'cuts')]
        row = [key[0], sample['group'], key[2], sample['master'], net or '-',
               f'{flow[0] * 1e3:.2f}' if flow else '-', f'{openroad[0] * 1e3:.2f}' if openroad else '-',
               f'{openroad[1]:.0f}' if openroad else '-', f'{cuts[1]:.0f}' if cuts else '-']
        for stage in found:
            row += [ps(stage['cell']), ps(stage['wire'])] if stage else ['-', '-']
        row += steps([stage['cell'] + stage['wire'] if stage else None for stage in found])
        rows.append(row)
        for quantity in ('cell', 'wire'):
            tsv.append(('stages', name, check, key[0], sample['group'], f'{key[2]} ({sample["master"]})', net,
                        quantity, *[f'{stage[quantity]:.4f}' if stage else '' for stage in found]))
    header = ['section', 'group', 'point', 'cell', 'net', 'C flow (fF)', 'C (fF)', 'R (ohm)', 'R cuts (ohm)']
    for title in TITLES:
        header += [f'{title} cell', f'{title} wire']
    table(out, 'stages: the net\'s capacitance and resistance as extracted, the delays of each reading and their '
          'changes by cause', header + list(CAUSES), rows)

    # shares of the slack by section and group
    groups = []
    for reading in READINGS:
        for stage in staged[reading]['stages']:
            if (stage['section'], stage['group']) not in groups:
                groups.append((stage['section'], stage['group']))
    groups.sort(key=lambda group: (SECTIONS + ('edge',)).index(group[0]))
    rows = []
    for section, group in groups:
        values = [sum(share(stage) for stage in staged[reading]['stages']
                      if (stage['section'], stage['group']) == (section, group)) for reading in READINGS]
        rows.append([section, group, *[ps(value) for value in values], *steps(values),
                     ps(values[3] - values[0], True)])
        tsv.append(('groups', name, check, section, group, '', '', 'share of slack',
                    *[f'{value:.4f}' for value in values]))
    slacks = [staged[reading]['slack'] for reading in READINGS]
    rows.append(['slack', '', *[ps(value) for value in slacks], *steps(slacks), ps(slacks[3] - slacks[0], True)])
    table(out, 'share of the slack by section and group', ['section', 'group', *TITLES, *CAUSES, 'total'], rows)
    if note:
        out.write(f'\n{note}.\n')


def main():
    parser = argparse.ArgumentParser(description='timing of a top layout against sign-off, by class and stage')
    commands = parser.add_subparsers(dest='command', required=True)
    paths = commands.add_parser('paths', help='the worst path of each class as sign-off reads it')
    paths.add_argument('--signoff', required=True)
    paths.add_argument('--output', required=True)
    report = commands.add_parser('report', help='tables of the readings')
    report.add_argument('--build', required=True)
    report.add_argument('--signoff', required=True)
    report.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == 'paths':
            paths_command(arguments)
        else:
            report_command(arguments)
    except Failure as failure:
        sys.exit(f'correlate: {failure}')


if __name__ == '__main__':
    main()
