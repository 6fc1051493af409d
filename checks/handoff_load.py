import argparse
import json
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / 'flow' / 'handoff'))
from manifest import sha256  # noqa: E402

CORNERS = ['ss', 'tt', 'ff']
MODES = {'func': '', 'shift': '_shift'}
SUFFIXES = ['.gds', '.lef'] + [f'{infix}_{corner}.lib' for infix in MODES.values() for corner in CORNERS] + \
    ['.v', '.spef', '.func.sdc', '.shift.sdc']
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Unparsed(Exception):
    pass


# liberty

def liberty_tokens(text):
    text = re.sub(r'\\\r?\n', '\n', text)
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    for number, line in enumerate(text.split('\n'), 1):
        for match in TOKEN.finditer(line):
            yield match.group(0), number


def liberty_groups(tokens, position=0, closing=False):
    """Statements as (kind, name, arguments or value, children) up to the closing brace."""
    statements = []
    while position < len(tokens):
        word, line = tokens[position]
        if word == '}':
            if not closing:
                raise Unparsed(f'line {line}: unmatched closing brace')
            return statements, position + 1
        if word in '(){}:;,':
            raise Unparsed(f'line {line}: unexpected "{word}"')
        following = tokens[position + 1][0] if position + 1 < len(tokens) else None
        if following == ':':
            end = position + 2
            while end < len(tokens) and tokens[end][0] != ';':
                if tokens[end][1] != line:
                    raise Unparsed(f'line {line}: attribute {word} has no closing semicolon')
                end += 1
            if end >= len(tokens):
                raise Unparsed(f'line {line}: attribute {word} has no closing semicolon')
            value = ' '.join(token for token, _ in tokens[position + 2:end]).strip('"')
            statements.append(('attribute', word, value, []))
            position = end + 1
        elif following == '(':
            end = position + 2
            while end < len(tokens) and tokens[end][0] != ')':
                end += 1
            if end >= len(tokens):
                raise Unparsed(f'line {line}: {word} has no closing parenthesis')
            arguments = [token.strip('"') for token, _ in tokens[position + 2:end] if token != ',']
            after = tokens[end + 1][0] if end + 1 < len(tokens) else None
            if after == '{':
                children, position = liberty_groups(tokens, end + 2, True)
                statements.append(('group', word, arguments, children))
            elif after == ';':
                statements.append(('complex', word, arguments, []))
                position = end + 2
            else:
                raise Unparsed(f'line {line}: {word}(...) is followed by neither a group nor a semicolon')
        else:
            raise Unparsed(f'line {line}: cannot read "{word}"')
    if closing:
        raise Unparsed('the file ends inside a group')
    return statements, position


def bus_bits(name, width_type):
    start, stop = int(width_type['bit_from']), int(width_type['bit_to'])
    step = 1 if stop >= start else -1
    return [f'{name}[{index}]' for index in range(start, stop + step, step)]


def timing_arcs(children):
    """(timing type, related pin) of each timing group among a pin's statements."""
    arcs = set()
    for kind, name, _, statements in children:
        if (kind, name) == ('group', 'timing'):
            attributes = {child[1]: child[2] for child in statements if child[0] == 'attribute'}
            arcs.add((attributes.get('timing_type', 'combinational'), attributes.get('related_pin')))
    return arcs


def read_liberty(path, cell_name):
    """Library name, area, port directions, supplies, clock ports and the arcs of each port of a cell."""
    statements, _ = liberty_groups(list(liberty_tokens(path.read_text())))
    libraries = [statement for statement in statements if statement[:2] == ('group', 'library')]
    if len(libraries) != 1:
        raise Unparsed(f'{len(libraries)} library groups')
    library_name = libraries[0][2][0] if libraries[0][2] else None
    library = libraries[0][3]
    types = {}
    for kind, name, arguments, children in library:
        if (kind, name) == ('group', 'type'):
            types[arguments[0]] = {child[1]: child[2] for child in children if child[0] == 'attribute'}
    cells = [statement for statement in library if statement[:2] == ('group', 'cell') and statement[2][0] == cell_name]
    if len(cells) != 1:
        raise Unparsed(f'{len(cells)} cells named {cell_name}')
    body = cells[0][3]
    for kind, name, arguments, children in body:
        if (kind, name) == ('group', 'type'):
            types[arguments[0]] = {child[1]: child[2] for child in children if child[0] == 'attribute'}
    area = None
    ports = {}
    supplies = {}
    clocks = set()
    arcs = {}
    for kind, name, arguments, children in body:
        attributes = {child[1]: child[2] for child in children if child[0] == 'attribute'}
        if kind == 'attribute' and name == 'area':
            area = float(arguments)
        elif (kind, name) == ('group', 'pg_pin'):
            supplies[arguments[0]] = 'ground' if 'ground' in attributes.get('pg_type', '') else 'power'
        elif (kind, name) == ('group', 'pin'):
            ports[arguments[0]] = attributes.get('direction')
            arcs[arguments[0]] = timing_arcs(children)
            if attributes.get('clock') == 'true':
                clocks.add(arguments[0])
        elif (kind, name) == ('group', 'bus'):
            width_type = types.get(attributes.get('bus_type'))
            if width_type is None:
                raise Unparsed(f'bus {arguments[0]} has no type')
            bits = {child[2][0]: child[3] for child in children if child[:2] == ('group', 'pin')}
            shared = timing_arcs(children)
            for bit in bus_bits(arguments[0], width_type):
                bit_attributes = {item[1]: item[2] for item in bits.get(bit, []) if item[0] == 'attribute'}
                ports[bit] = bit_attributes.get('direction') or attributes.get('direction')
                arcs[bit] = shared | timing_arcs(bits.get(bit, []))
    return library_name, area, ports, supplies, clocks, arcs


# lef

def read_lef(path, macro_name):
    size = None
    ports = {}
    supplies = {}
    macro = pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(';', ' ').split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'MACRO':
            macro = words[1]
        elif macro != macro_name:
            continue
        elif words[0] == 'SIZE':
            if len(words) != 4 or words[2] != 'BY':
                raise Unparsed(f'line {number}: {line.strip()}')
            size = float(words[1]), float(words[3])
        elif words[0] == 'PIN' and pin is None:
            pin = {'name': words[1], 'direction': None, 'use': 'SIGNAL'}
        elif pin and words[0] == 'DIRECTION':
            pin['direction'] = words[1].lower()
        elif pin and words[0] == 'USE':
            pin['use'] = words[1]
        elif pin and words[0] == 'END' and words[1:] == [pin['name']]:
            if pin['use'] in ('POWER', 'GROUND'):
                supplies[pin['name']] = pin['use'].lower()
            else:
                ports[pin['name']] = pin['direction']
            pin = None
        elif words[0] == 'END' and words[1:] == [macro_name]:
            macro = None
    if size is None:
        raise Unparsed(f'no MACRO {macro_name} with a SIZE')
    return size, ports, supplies


def read_supply_shapes(path, macro_name):
    """Port shapes of the supply pins by layer, and the obstruction shapes' extents by layer."""
    ports, obstruction = {}, {}
    macro = pin = section = layer = None
    shape = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split('#', 1)[0].replace(';', ' ; ').split()
        if not words:
            continue
        if shape:
            shape += words
        elif words[0] == 'MACRO':
            macro = words[1]
            continue
        elif macro != macro_name:
            continue
        elif words[0] == 'PIN' and pin is None and section is None:
            pin = {'name': words[1], 'use': 'SIGNAL', 'layers': {}}
            continue
        elif pin and words[0] == 'USE':
            pin['use'] = words[1]
            continue
        elif pin and words == ['END', pin['name']]:
            if pin['use'] in ('POWER', 'GROUND'):
                ports[pin['name']] = pin['layers']
            pin = None
            continue
        elif words == ['OBS'] and pin is None:
            section, layer = 'obs', None
            continue
        elif section == 'obs' and words == ['END']:
            section = None
            continue
        elif words[0] == 'END' and words[1:] == [macro_name]:
            macro = None
            continue
        elif words[0] == 'LAYER':
            layer = words[1]
            continue
        elif pin and words[0] == 'VIA':
            via = f'{words[-2]} (via)'
            pin['layers'][via] = pin['layers'].get(via, 0) + 1
            continue
        elif words[0] in ('RECT', 'POLYGON', 'PATH'):
            shape = list(words)
        else:
            continue
        if ';' not in shape:
            continue
        numbers = [float(word) for word in shape[1:shape.index(';')] if re.fullmatch(r'-?[0-9.]+', word)]
        if shape[1:2] == ['MASK']:
            numbers = numbers[1:]
        if layer is None or len(numbers) < 4 or len(numbers) % 2:
            raise Unparsed(f'line {number}: cannot read the shape {" ".join(shape)}')
        if pin:
            pin['layers'][layer] = pin['layers'].get(layer, 0) + 1
        elif section == 'obs':
            obstruction.setdefault(layer, []).append((min(numbers[0::2]), min(numbers[1::2]),
                                                       max(numbers[0::2]), max(numbers[1::2])))
        shape = []
    return ports, obstruction


# verilog

def read_netlist(path, module_name):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', path.read_text(), flags=re.S)
    match = re.search(r'\bmodule\s+' + re.escape(module_name) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        raise Unparsed(f'no module {module_name}')
    ports = {}
    for declaration in re.finditer(r'^\s*(input|output|inout)\b(?:\s+wire)?\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?([^;]*);',
                                   match.group(1), re.M):
        direction, _, high, low, names = declaration.groups()
        for name in names.split(','):
            name = name.strip().lstrip('\\').strip()
            if not name:
                continue
            if high is None:
                ports[name] = direction
            else:
                for bit in bus_bits(name, {'bit_from': high, 'bit_to': low}):
                    ports[bit] = direction
    if not ports:
        raise Unparsed(f'module {module_name} declares no ports')
    return ports


# checks of the set

def compare_ports(reference, reference_name, view, view_name, failures):
    for name in sorted(set(reference) - set(view)):
        failures.append(f'{view_name} has no port {name}, which {reference_name} has')
    for name in sorted(set(view) - set(reference)):
        failures.append(f'{view_name} has a port {name}, which {reference_name} lacks')
    for name in sorted(set(view) & set(reference)):
        if view[name] != reference[name]:
            failures.append(f'{view_name} has {name} as {view[name]}, {reference_name} as {reference[name]}')


def check_files(handoff, levels, notes, failures):
    manifest = handoff / 'MANIFEST.txt'
    listed = {}
    if not manifest.is_file():
        failures.append('missing file MANIFEST.txt')
    else:
        for line in manifest.read_text().splitlines():
            # a set of more than one release gives each file's release in a fourth column
            words = line.split()
            if len(words) in (3, 4) and re.fullmatch(r'[0-9a-f]{64}', words[0]):
                listed[words[2]] = words[0]
    for level in levels:
        for suffix in SUFFIXES:
            name = level + suffix
            path = handoff / name
            if not path.is_file():
                failures.append(f'missing file {name}')
            elif path.stat().st_size == 0:
                failures.append(f'empty file {name}')
            elif name not in listed:
                failures.append(f'{name} is not in MANIFEST.txt')
            elif listed[name] != sha256(path):
                failures.append(f'{name} differs from its sha256 in MANIFEST.txt')
    for name in sorted(set(listed) - {path.name for path in handoff.iterdir()}):
        failures.append(f'MANIFEST.txt lists {name}, which the set lacks')
    notes.append(f'files: {len(levels) * len(SUFFIXES)} expected, {len(listed)} in the manifest')

    # constraints that reach outside the set
    for path in sorted(handoff.glob('*.sdc')):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if re.match(r'\s*source\b', line) or re.search(r'\b(at_mean_arrival|mean_clock_arrival)\b', line):
                failures.append(f'{path.name} line {number} needs a file outside the set: {line.strip()}')


def check_views(handoff, level, notes, failures):
    try:
        netlist = read_netlist(handoff / f'{level}.v', level)
    except (OSError, Unparsed) as error:
        failures.append(f'{level}.v: {error}')
        return
    views = {}
    try:
        (width, height), lef_ports, lef_supplies = read_lef(handoff / f'{level}.lef', level)
        views[f'{level}.lef'] = lef_ports
        notes.append(f'{level}.lef: {len(lef_ports)} ports, supplies {", ".join(sorted(lef_supplies))}, '
                     f'{width} by {height} um')
    except (OSError, Unparsed) as error:
        failures.append(f'{level}.lef: {error}')
        width = height = lef_supplies = None
    for mode, infix in MODES.items():
        for corner in CORNERS:
            name = f'{level}{infix}_{corner}.lib'
            if not (handoff / name).is_file():
                continue
            try:
                library, area, lib_ports, lib_supplies, clocks, arcs = read_liberty(handoff / name, level)
            except (OSError, Unparsed) as error:
                failures.append(f'{name}: {error}')
                continue
            views[name] = lib_ports
            notes.append(f'{name}: library {library}, {len(lib_ports)} ports, supplies '
                         f'{", ".join(sorted(lib_supplies))}, area {area} um2')
            if library != name[:-len('.lib')]:
                failures.append(f'{name} holds the library {library}, where its file name asks for {name[:-4]}')
            if mode == 'shift':
                check_scan_arcs(name, netlist, clocks, arcs, notes, failures)
            if lef_supplies is not None and lib_supplies != lef_supplies:
                failures.append(f'{name} has the supplies {lib_supplies}, {level}.lef {lef_supplies}')
            if area is not None and width is not None and abs(area - width * height) > 1e-3 * width * height:
                failures.append(f'{name} gives the area {area} um2, {level}.lef the size {width} by {height} um '
                                f'({width * height:.3f} um2)')
    notes.append(f'{level}.v: {len(netlist)} ports')
    for name, ports in views.items():
        compare_ports(netlist, f'{level}.v', ports, name, failures)


# A shift view must let the chip time its paths into the chains: every scan_in bit needs a setup and a hold arc, and
# scan_en, which reaches flops on every clock of the level, one of each from every clock port.

def check_scan_arcs(name, netlist, clocks, arcs, notes, failures):
    scan_inputs = [port for port in netlist if port.startswith('scan_in[')]
    if not scan_inputs or 'scan_en' not in netlist:
        failures.append(f'{name}: the netlist has no scan_in bits or no scan_en')
        return
    if not clocks:
        failures.append(f'{name} marks no port as a clock')
    for check in ('setup', 'hold'):
        lacking = [port for port in scan_inputs
                   if not any(kind.startswith(check) for kind, _ in arcs.get(port, set()))]
        if lacking:
            failures.append(f'{name} has no {check} arc on {", ".join(lacking)}')
        for clock in sorted(clocks):
            if not any(kind.startswith(check) and related == clock for kind, related in arcs.get('scan_en', set())):
                failures.append(f'{name} has no {check} arc from {clock} on scan_en')
    notes.append(f'{name}: scan arcs checked on {len(scan_inputs)} scan_in bits and on scan_en from '
                 f'{", ".join(sorted(clocks)) or "no clock"}')


def check_supplies(handoff, level, layer, ends, notes, failures):
    name = f'{level}.lef'
    try:
        (width, _), _, _ = read_lef(handoff / name, level)
        ports, obstruction = read_supply_shapes(handoff / name, level)
    except (OSError, Unparsed) as error:
        failures.append(f'{name}: {error}')
        return
    if not ports:
        failures.append(f'{name} has no supply pin')
    for pin, layers in sorted(ports.items()):
        if not layers.get(layer):
            failures.append(f'{name} has no port shape of the supply pin {pin} on {layer}')
        for other in sorted(set(layers) - {layer}):
            failures.append(f'{name} gives the supply pin {pin} port shapes on {other} ({layers[other]}), '
                            f'where only {layer} may carry them')

    # The abstract covers every layer with one rectangle over the whole outline, which alone would not show
    # whether the rail and strap ends were kept, so only shapes narrower than the outline count here.
    for end_layer in ends:
        shapes = [shape for shape in obstruction.get(end_layer, []) if shape[2] - shape[0] < width]
        for side, touches in (('west', lambda shape: shape[0] <= 0), ('east', lambda shape: shape[2] >= width)):
            if not any(touches(shape) for shape in shapes):
                failures.append(f'{name} holds no {end_layer} rail or strap end at the {side} outline '
                                'in its obstruction')
    counts = ', '.join(f'{end_layer} {len(obstruction.get(end_layer, []))}' for end_layer in ends)
    notes.append(f'{name}: supply pins {", ".join(sorted(ports))} on {layer}, obstruction shapes {counts}')


def command_views(options):
    notes, failures = [], []
    check_files(options.set, options.levels, notes, failures)
    for level in options.levels:
        check_views(options.set, level, notes, failures)
    if options.supply_level:
        check_supplies(options.set, options.supply_level, options.supply_layer, options.supply_ends, notes, failures)
    lines = [f'views of the hand-off set {options.set}'] + notes + [f'failed: {failure}' for failure in failures]
    lines.append(f'result: {"FAIL" if failures else "PASS"}')
    options.report.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))


# summary

WARNING = re.compile(r'\[(WARNING|ERROR)\s|^Error\b|^Warning\b')


def session_report(path):
    values, failures = {}, []
    if not path.is_file():
        return values, [f'no report {path.name}: the session did not finish']
    for line in path.read_text().splitlines():
        key, _, value = line.partition(' ')
        if key == 'failed:':
            failures.append(value)
        else:
            values[key] = value
    if values.get('result') not in ('PASS', 'FAIL'):
        failures.append(f'{path.name} has no result')
    return values, failures


def command_summary(options):
    lines = [f'load test of the hand-off set {options.set}', '', f'{"step":<36} result']
    details = []

    views = options.work / 'views.rpt'
    if views.is_file():
        details += [line for line in views.read_text().splitlines() if line.startswith('failed:')]
    else:
        details.append('failed: files and views: no report')
    lines.append(f'{"files and views":<36} {"FAIL" if details else "PASS"}')

    figures = {}
    for name in options.sessions:
        report = options.work / f'{name}.rpt'
        values, failures = session_report(report)
        if values.get('result') == 'FAIL' and not failures:
            failures.append('the session failed without a reason')
        log = report.with_suffix('.log')
        if not log.is_file():
            failures.append(f'no log {log.name}')
        else:
            warnings = {}
            for line in log.read_text(errors='replace').splitlines():
                if WARNING.search(line):
                    warnings[line.strip()] = warnings.get(line.strip(), 0) + 1
            failures += [f'{log.name}: {line}' + (f' ({count} times)' if count > 1 else '')
                         for line, count in warnings.items()]
        session = values.get('session', report.stem)
        lines.append(f'{session:<36} {"FAIL" if failures else "PASS"}')
        details += [f'failed: {session}: {failure}' for failure in failures]
        if 'setup_slack_ps' in values:
            figures[tuple(session.split()[1:4])] = values

    lines += ['', 'worst slack from the hand-off files, against the sign-off run of each level (ps)',
              f'{"level":<10} {"mode":<6} {"corner":<7} {"setup":>9} {"sign-off":>9} {"hold":>9} {"sign-off":>9}']
    for (level, mode, corner), values in figures.items():
        runs = dict(options.signoff_run or [])
        report = pathlib.Path(runs[level]) / 'report.json' if level in runs else options.signoff / level / 'report.json'
        signed = json.loads(report.read_text()).get('figures', {}) if report.is_file() else {}
        columns = []
        for check in ('setup', 'hold'):
            figure = signed.get(f'{check}_slack_{mode}_{corner.upper()}_ns')
            columns += [values.get(f'{check}_slack_ps', '-'), '-' if figure is None else f'{figure * 1000:.2f}']
        lines.append(f'{level:<10} {mode:<6} {corner:<7} ' + ' '.join(f'{column:>9}' for column in columns))

    lines += [''] + details + [f'result: {"FAIL" if details else "PASS"}']
    (options.work / 'load.rpt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if details else 0


# a bad copy of the set

def closing_brace(text, start):
    depth = 0
    for position in range(text.index('{', start), len(text)):
        depth += {'{': 1, '}': -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError('unbalanced braces')


def without_arc(text, pin, check, related=None):
    """The Liberty text without the first timing group of the pin that checks setup or hold, from the related pin."""
    match = re.search(rf'pin\("?{re.escape(pin)}"?\)\s*\{{', text)
    if match is None:
        return text
    end = closing_brace(text, match.start())
    for group in re.compile(r'timing\s*\(\s*\)\s*\{').finditer(text, match.end(), end):
        stop = closing_brace(text, group.start())
        body = text[group.start():stop]
        if re.search(rf'timing_type\s*:\s*"?{check}_', body) and \
                (related is None or re.search(rf'related_pin\s*:\s*"{re.escape(related)}"', body)):
            return text[:group.start()] + text[stop:]
    return text


def command_bad_set(options):
    """A copy of the set with planted faults, the untouched files linked."""
    if options.output.exists():
        shutil.rmtree(options.output)
    options.output.mkdir(parents=True)
    for path in options.set.iterdir():
        (options.output / path.name).symlink_to(path.resolve())

    def plant(name, fault, pattern, replacement, count=1, flags=0):
        changed, found = re.subn(pattern, replacement, (options.output / name).read_text(), count=count, flags=flags)
        if not found:
            sys.exit(f'{options.set / name}: nowhere to plant {fault}')
        (options.output / name).unlink()
        (options.output / name).write_text(changed)
        print(f'{name}: {fault}')

    (options.output / f'{options.top}_tt.lib').unlink(missing_ok=True)
    print(f'{options.top}_tt.lib: left out')
    plant(f'{options.top}.lef', 'a signal pin removed',
          r'^  PIN (\S+)\n    DIRECTION (?:INPUT|OUTPUT)[^\n]*\n    USE SIGNAL.*?^  END \1\n', '', flags=re.S | re.M)
    rail_end = re.search(r'^ *LAYER M1 ;\n(?: *RECT [^\n]*\n)*? *(RECT +0 [0-9.]+ 0\.[0-9]+ [0-9.]+ ;)\n',
                         (options.set / f'{options.top}.lef').read_text().partition('\n  OBS\n')[2], flags=re.M)
    if not rail_end:
        sys.exit(f'{options.set / options.top}.lef: nowhere to plant an M1 rail end in the VDD port')
    plant(f'{options.top}.lef', 'an M1 rail end put back into the VDD port', r'^(  PIN VDD\n(?:.*\n)*?    PORT\n)',
          lambda match: f'{match.group(1)}      LAYER M1 ;\n        {rail_end.group(1)}\n', flags=re.M)
    plant(f'{options.top}.func.sdc', 'the first clock period halved', r'^(create_clock -name \S+ -period )([0-9.]+)',
          lambda match: f'{match.group(1)}{float(match.group(2)) / 2:.4f}', flags=re.M)
    plant(f'{options.tile}.shift.sdc', 'a reference pin renamed', r'(-reference_pin \[get_pins \{[^}/]+)/', r'\1_removed/')
    plant(f'{options.top}.shift.sdc', 'the clocks left ideal', r'^set_propagated_clock .*\n', '', count=0, flags=re.M)
    plant(f'{options.tile}.func.sdc', "the sign-off installation's sdc.tcl sourced", r'^', 'source /opt/signoff/sdc.tcl\n')
    plant(f'{options.tile}.spef', 'a loaded net removed',
          r'^\*D_NET \S+ .*?\n\*CONN\n(?:\*[IP] \S+ [IO].*\n)*?\*[IP] \S+ I.*?^\*END\n', '', flags=re.S | re.M)

    def plant_arc(name, fault, *arc):
        before = (options.output / name).read_text()
        after = without_arc(before, *arc)
        if after == before:
            sys.exit(f'{options.set / name}: nowhere to plant {fault}')
        (options.output / name).unlink()
        (options.output / name).write_text(after)
        print(f'{name}: {fault}')

    plant_arc(f'{options.top}_shift_ff.lib', 'the hold arc of scan_en from s_axil_aclk removed',
              'scan_en', 'hold', 's_axil_aclk')
    plant_arc(f'{options.tile}_shift_ss.lib', 'the setup arc of scan_in[2] removed', 'scan_in[2]', 'setup')


def main():
    parser = argparse.ArgumentParser(description='Checks of the hand-off set.')
    commands = parser.add_subparsers(dest='command', required=True)
    views = commands.add_parser('views', help='completeness, manifest and ports of LEF, Liberty and netlist')
    views.add_argument('--set', required=True, type=pathlib.Path)
    views.add_argument('--levels', nargs='+', required=True)
    views.add_argument('--report', required=True, type=pathlib.Path)
    views.add_argument('--supply-level', help='level whose supply pins must lie on the supply layer alone')
    views.add_argument('--supply-layer', default='M9')
    views.add_argument('--supply-ends', nargs='*', default=[],
                       help='layers whose rail and strap ends must stand in the obstruction at both side outlines')
    summary = commands.add_parser('summary', help='the verdict over every step, from the reports and logs')
    summary.add_argument('--set', required=True, type=pathlib.Path)
    summary.add_argument('--work', required=True, type=pathlib.Path)
    summary.add_argument('--signoff', required=True, type=pathlib.Path, help='folder of the sign-off runs')
    summary.add_argument('--signoff-run', nargs=2, action='append', metavar=('LEVEL', 'FOLDER'),
                         help='the sign-off run of a level, where it is not the folder of its name')
    summary.add_argument('--sessions', nargs='+', required=True, help='names of the timer sessions')
    bad = commands.add_parser('bad-set', help='a copy of the set with planted faults')
    bad.add_argument('--set', required=True, type=pathlib.Path)
    bad.add_argument('--top', required=True)
    bad.add_argument('--tile', required=True)
    bad.add_argument('--output', required=True, type=pathlib.Path)
    options = parser.parse_args()
    if options.command == 'views':
        command_views(options)
    elif options.command == 'summary':
        sys.exit(command_summary(options))
    else:
        command_bad_set(options)


if __name__ == '__main__':
    main()
