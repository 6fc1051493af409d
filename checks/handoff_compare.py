import argparse
import difflib
import hashlib
import importlib.util
import json
import os
import re
import shlex
import subprocess
import sys

CORNERS = ('ss', 'tt', 'ff')
SUPPLY_USES = ('POWER', 'GROUND')
OUTLINE_WORDS = ('SIZE', 'ORIGIN', 'FOREIGN', 'CLASS')
PIN_SKIPPED = ('PORT', 'END', 'SHAPE', 'ANTENNAGATEAREA', 'ANTENNADIFFAREA', 'ANTENNAPARTIALMETALAREA',
               'ANTENNAPARTIALCUTAREA', 'ANTENNAMODEL', 'CLASS')
GDS_DATED_RECORDS = (0x01, 0x05)
GDS_ENDLIB = 0x04
GDS_XY = 0x10
GDS_DATE_BYTES = 24
MODES = ('func', 'shift')
TILE_VIEWS = ('.lef', '.v', '.spef') + tuple(f'_{corner}.lib' for corner in CORNERS) + ('.func.sdc', '.shift.sdc')
SHIFT_VIEWS = tuple(f'_shift_{corner}.lib' for corner in CORNERS)
COMMENT_LINE = re.compile(r'\s*(#|//|/\*.*\*/\s*$)')
CONTENT_CHECKSUM = ('sha256 of the lines joined by newlines, apart from lines that begin with # or // and lines that '
                    'hold one /* */ comment alone')
ORDER_CHECKSUM = ('sha256 of the instance paths of a chain\'s flops from scan_in to scan_out joined by newlines, as '
                  'traced in the netlists of the set')


class Unparsed(Exception):
    pass


def number(word):
    try:
        return round(float(word), 4)
    except ValueError:
        return word


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# GDS content checksum
# The writer stamps the time of writing into BGNLIB and BGNSTR, so the checksum takes the file with the 24 date
# bytes of each of those records set to zero. Every other byte counts, the padding after ENDLIB included.

def gds_checksum(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    digest = hashlib.sha256()
    position = start = 0
    while True:
        if position + 4 > len(data):
            raise Unparsed(f'{path}: records end at byte {position} without ENDLIB')
        length = int.from_bytes(data[position:position + 2], 'big')
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise Unparsed(f'{path}: record of {length} bytes at byte {position}')
        if kind in GDS_DATED_RECORDS:
            if length != 4 + GDS_DATE_BYTES:
                raise Unparsed(f'{path}: date record of {length} bytes at byte {position}')
            digest.update(data[start:position + 4])
            digest.update(bytes(GDS_DATE_BYTES))
            start = position + length
        position += length
        if kind == GDS_ENDLIB:
            break
    digest.update(data[start:])
    return digest.hexdigest()


# text views apart from their comment lines, which carry the writer's version

def content_lines(path):
    with open(path) as stream:
        return [line.rstrip('\n') for line in stream if not COMMENT_LINE.match(line)]


def content_summary(lines):
    return {'lines': len(lines), 'sha256': hashlib.sha256('\n'.join(lines).encode()).hexdigest()}


# LEF outline, pins and obstruction layers of one macro

def lef_macro(path, macro):
    outline = {word: None for word in OUTLINE_WORDS}
    pins = {}
    order = []
    blocked = []
    inside = obstruction = False
    pin = layer = None
    for line_number, line in enumerate(open(path), 1):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'MACRO':
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if pin is None and not obstruction:
            if words[0] == 'PIN':
                pin = words[1]
                layer = None
                pins[pin] = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                order.append(pin)
            elif words[0] == 'OBS':
                obstruction = True
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] in OUTLINE_WORDS:
                outline[words[0]] = [number(word) for word in words[1:]]
            continue
        if obstruction:
            if words == ['END']:
                obstruction = False
            elif words[0] == 'LAYER' and words[1] not in blocked:
                blocked.append(words[1])
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == 'DIRECTION':
            pins[pin]['direction'] = words[1]
        elif words[0] == 'USE':
            pins[pin]['use'] = words[1]
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            if layer is None or len(words) < 5:
                raise Unparsed(f'{path} line {line_number}: rectangle without a layer or corners')
            pins[pin]['shapes'].append([layer] + [number(word) for word in words[1:5]])
        elif words[0] not in PIN_SKIPPED:
            raise Unparsed(f'{path} line {line_number}: "{words[0]}" in pin {pin}')
    if not pins:
        raise Unparsed(f'{path}: no pins of macro {macro}')
    if outline['SIZE'] is None:
        raise Unparsed(f'{path}: no SIZE of macro {macro}')
    signals, supplies = [], []
    for name in order:
        pin = pins[name]
        entry = {'name': name, 'direction': pin['direction'], 'use': pin['use'],
                 'layers': sorted({shape[0] for shape in pin['shapes']})}
        if pin['use'] in SUPPLY_USES:
            supplies.append(entry)
            continue
        if not pin['shapes']:
            raise Unparsed(f'{path}: signal pin {name} has no rectangle')
        signals.append({**entry, 'shapes': sorted(pin['shapes'])})
    return outline, signals, supplies, blocked


# abstract of a block inside the top: outline, pins in LEF order and the layers its obstruction takes

def lef_abstract(path, macro):
    outline, signals, supplies, blocked = lef_macro(path, macro)
    if not blocked:
        raise Unparsed(f'{path}: no obstruction in macro {macro}')
    return {'macro': macro, 'outline': outline, 'signal_pins': signals, 'supply_pins': supplies,
            'obstruction_layers': blocked}


# ports of the top module of a netlist, in header order

def netlist_ports(path, top):
    text = open(path).read()
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not match:
        raise Unparsed(f'{path}: no module {top}')
    names = [name.strip() for name in match.group(1).split(',')]
    declared = {}
    for direction, msb, lsb, name in re.findall(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;',
                                               match.group(2), re.M):
        declared[name] = {'name': name, 'direction': direction, 'width': abs(int(msb) - int(lsb)) + 1 if msb else 1,
                          'range': f'[{msb}:{lsb}]' if msb else ''}
    missing = [name for name in names if name not in declared]
    if missing:
        raise Unparsed(f'{path}: no declaration of port {missing[0]}')
    return [declared[name] for name in names]


# scan chains as the chain trace writes them

def chains(path):
    found = []
    for line in open(path):
        match = re.match(r'INFO chain (\d+): (\d+) flops, (not inverted|inverted),(?: first (\S+), last (\S+))?', line)
        if match:
            chain = {'chain': int(match.group(1)), 'flops': int(match.group(2)),
                     'inverted': match.group(3) == 'inverted'}
            if match.group(4):
                chain.update(first=match.group(4), last=match.group(5))
            found.append(chain)
    if not found:
        raise Unparsed(f'{path}: no chain lines')
    return found


# Flop order of every chain, traced in the set's own netlists. The chain table gives the ends of each chain alone,
# so the order is taken from the netlists, and the table must agree with them.

def traced_chains(netlists, models, top):
    from netlist import read_models, read_netlists
    from scan_chains import Design, full_name, scan_order
    cells = read_models(models)
    modules = read_netlists(netlists, cells)
    if top not in modules:
        raise Unparsed(f'no module {top} in {", ".join(netlists)}')
    design = Design(modules, cells, top)
    count = len([bit for bit in modules[top].directions if bit.startswith('scan_out[')])
    if count == 0:
        raise Unparsed(f'{top} has no scan outputs in {netlists[0]}')
    traced = {}
    for chain in range(count):
        flops, inverted, end = scan_order(design, chain)
        if end[0] != 'port' or end[2] != f'scan_in[{chain}]' or not flops:
            raise Unparsed(f'chain {chain} of {netlists[0]} reaches {end[0]} {end[2]} after {len(flops)} flops')
        names = [full_name(*flop) for flop in flops]
        traced[chain] = {'flops': len(names), 'inverted': bool(inverted), 'first': names[0], 'last': names[-1],
                         'order': hashlib.sha256('\n'.join(names).encode()).hexdigest()}
    return traced


def chain_entries(options):
    table = chains(options.chains)
    if not options.models:
        return table, []
    set_file = lambda level: os.path.join(options.set, level + '.v')
    traced = traced_chains([set_file(options.top), set_file(options.tile)], options.models, options.top)
    mismatches = [f'chain table {options.chains} gives chain {number} that the netlist of the set lacks'
                  for number in sorted({chain['chain'] for chain in table} - set(traced))]
    mismatches += [f'chain table {options.chains} lacks chain {number} of the netlist of the set'
                   for number in sorted(set(traced) - {chain['chain'] for chain in table})]
    for chain in table:
        found = traced.get(chain['chain'])
        if found is None:
            continue
        differing = [key for key in ('flops', 'inverted', 'first', 'last') if key in chain and chain[key] != found[key]]
        if differing:
            show = lambda entry: ', '.join(([describe_chain(entry)] if {'flops', 'inverted'} & set(differing) else []) +
                                           [f'{key} flop {entry[key]}' for key in ('first', 'last') if key in differing])
            mismatches.append(f'chain table {options.chains} does not describe the netlist of the set: chain '
                              f'{chain["chain"]} has {show(chain)} in the table, {show(found)} when traced')
        chain.update(first=found['first'], last=found['last'], order=found['order'])
    return table, mismatches


# register map of a model: every word address, read and write, with the target that decode gives

def load_model(path):
    spec = importlib.util.spec_from_file_location(f'model_{abs(hash(path))}', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.VnleModel()


def register_map(path):
    model = load_model(path)
    targets = []
    for address in range(256):
        for access in ('read', 'write'):
            target = model.decode(address, access == 'write')
            if target is not None:
                targets.append({'address': f'0x{address:02X}', 'access': access, 'carrier': target[0],
                                'register': target[1], 'where': target[2]})
    if not targets:
        raise Unparsed(f'{path}: the model decodes no address')
    return json.loads(json.dumps(targets))


# value that each INFO address of a model reads

def info_values(path):
    model = load_model(path)
    values = {}
    for address in range(256):
        target = model.decode(address, False)
        if target is not None and target[1] == 'info':
            values[f'0x{address:02X}'] = f'0x{model.register_value(target):02X}'
    if not values:
        raise Unparsed(f'{path}: the model decodes no INFO address')
    return values


# Liberty timing arcs of one cell, each with the largest value of each of its tables

LIBERTY_TOKEN = re.compile(r'\s*(?:(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{|(?P<close>\})'
                           r'|(?P<simple>\w+)\s*:\s*(?P<value>[^;]*);|(?P<complex>\w+)\s*\((?P<arguments>[^)]*)\)\s*;)')
ARC_ATTRIBUTES = ('related_pin', 'timing_type', 'timing_sense', 'sdf_cond', 'when')


def liberty_arcs(path, cell):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    stack = []
    arcs = []
    arc = table = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count('\n', 0, position) + 1
            raise Unparsed(f'{path} line {line}: cannot read "{text[position:position + 40].strip()}"')
        position = match.end()
        if match.group('group'):
            name = match.group('name').strip().strip('"')
            stack.append((match.group('group'), name))
            groups = [group for group, _ in stack]
            if groups[:2] != ['library', 'cell'] or stack[1][1] != cell:
                continue
            if groups[-1] == 'timing':
                owner = next((name for group, name in reversed(stack) if group in ('pin', 'bus')), None)
                if owner is None:
                    raise Unparsed(f'{path}: timing group outside a pin of cell {cell}')
                arc = {'pin': owner, **{attribute: None for attribute in ARC_ATTRIBUTES}, 'max': {}}
            elif arc is not None and groups[-2] == 'timing':
                table = groups[-1]
        elif match.group('close'):
            if not stack:
                raise Unparsed(f'{path}: unbalanced braces')
            group, _ = stack.pop()
            if group == 'timing' and arc is not None:
                arcs.append(arc)
                arc = None
            elif table is not None and group == table:
                table = None
        elif arc is not None and match.group('simple') in ARC_ATTRIBUTES:
            arc[match.group('simple')] = match.group('value').strip().strip('"')
        elif table is not None and match.group('complex') == 'values':
            values = [float(value) for value in re.findall(r'[-+0-9.eE]+', match.group('arguments'))]
            if not values:
                raise Unparsed(f'{path}: empty table {table} of pin {arc["pin"]}')
            arc['max'][table] = round(max(values), 4)
    if stack:
        raise Unparsed(f'{path}: {len(stack)} groups left open')
    if not arcs:
        raise Unparsed(f'{path}: no timing arcs of cell {cell}')
    return arcs


# Arcs that agree in every attribute are told apart by their order in the file.

def arc_table(arcs):
    table, seen = {}, {}
    for arc in arcs:
        key = tuple(arc[attribute] for attribute in ('pin',) + ARC_ATTRIBUTES)
        seen[key] = seen.get(key, -1) + 1
        table[key + (seen[key],)] = arc
    return table


def arc_label(arc):
    words = [arc['pin'], arc['timing_type'] or 'combinational']
    if arc['related_pin']:
        words.append(f'from {arc["related_pin"]}')
    if arc['timing_sense']:
        words.append(arc['timing_sense'])
    if arc['sdf_cond']:
        words.append(f'sdf_cond {arc["sdf_cond"]}')
    if arc['when']:
        words.append(f'when {arc["when"]}')
    return ' '.join(words)


# Everything the comparison holds, read from a hand-off set and its companions. A comparison reads only the entries
# its digest holds, so an older digest needs none of the files that later entries are read from.

def interface(options, wanted=None):
    set_file = lambda level, suffix: os.path.join(options.set, level + suffix)
    top_file = lambda suffix: set_file(options.top, suffix)
    take = lambda key: wanted is None or key in wanted
    outline, pins, _, _ = lef_macro(top_file('.lef'), options.top)
    libraries = {corner: top_file(f'_{corner}.lib') for corner in CORNERS}
    entries = {'outline': outline, 'signal_pins': pins}
    if take('lef_content'):
        entries['lef_content'] = content_summary(content_lines(top_file('.lef')))
    entries['ports'] = netlist_ports(top_file('.v'), options.top)
    ordered = bool(options.models) if wanted is None else any('order' in chain for chain in wanted['chains'])
    if ordered and not options.models:
        raise Unparsed('the digest holds the flop order of the chains, and no cell models are given to trace it')
    if ordered:
        entries['chains'], mismatches = chain_entries(options)
    else:
        entries['chains'], mismatches = chains(options.chains), []
    entries['arcs'] = {corner: liberty_arcs(path, options.top) for corner, path in libraries.items()}

    # shift views of both levels, which the sets after release 3.2 carry
    # Each view that the digest holds is needed, and the set's own are read wherever they exist.
    held = (wanted or {}).get('shift_arcs', {})
    entries['shift_arcs'] = {}
    for level in (options.top, options.tile):
        for suffix in SHIFT_VIEWS:
            if level + suffix in held or os.path.isfile(set_file(level, suffix)):
                entries['shift_arcs'][level + suffix] = liberty_arcs(set_file(level, suffix), level)
    if take('constraints'):
        entries['constraints'] = {}
        for level in (options.top, options.tile):
            for mode in MODES:
                lines = content_lines(set_file(level, f'.{mode}.sdc'))
                entries['constraints'][f'{level}.{mode}.sdc'] = {**content_summary(lines), 'content': lines}
    entries['registers'] = register_map(options.model)
    if take('info'):
        entries['info'] = info_values(options.model)
    entries['tile'] = {'def_sha256': sha256(options.tile_def), 'gds_content': gds_checksum(options.tile_gds)}
    if take('tile_views'):
        shift = tuple(suffix for suffix in SHIFT_VIEWS if options.tile + suffix in entries['shift_arcs'])
        suffixes = TILE_VIEWS + shift
        entries['tile_views'] = {options.tile + suffix: content_summary(content_lines(set_file(options.tile, suffix)))
                                 for suffix in suffixes}
    entries['tile_abstract'] = lef_abstract(set_file(options.tile, '.lef'), options.tile)
    return entries, mismatches


def git(*words):
    result = subprocess.run(['git', *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


# The file is written one entry to a line, so that a difference between two digests reads as a short diff. Long
# lists of text, such as the lines of a constraint file, take a line for each item.

def entry_lines(value, indent):
    pad = ' ' * indent
    if isinstance(value, list) and value and (isinstance(value[0], dict) or
                                              (len(value) > 16 and all(isinstance(item, str) for item in value))):
        return ['['] + [pad + ' ' + json.dumps(item) + ',' for item in value[:-1]] + \
            [pad + ' ' + json.dumps(value[-1]), pad + ']']
    if isinstance(value, dict) and len(value) > 1:
        lines = ['{']
        for number, (key, item) in enumerate(value.items()):
            inner = entry_lines(item, indent + 1)
            inner[0] = f'{pad} {json.dumps(key)}: {inner[0]}'
            if number < len(value) - 1:
                inner[-1] += ','
            lines += inner
        return lines + [pad + '}']
    return [json.dumps(value)]


def write_digest(path, entries):
    lines = entry_lines(entries, 0)
    lines[1] = '{' + lines[1].lstrip()
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines[1:]) + '\n')


def provenance():
    commit = git('rev-parse', 'HEAD') or 'unknown'
    changes = git('status', '--porcelain', '--untracked-files=no')
    tree = 'clean' if changes == '' else 'not clean' if changes else 'unknown'
    command = shlex.join(['python3', 'checks/handoff_compare.py'] + sys.argv[1:])
    return commit, tree, command


def manifest_commit(folder):
    path = os.path.join(folder, 'MANIFEST.txt')
    with open(path) as stream:
        for line in stream:
            match = re.match(r'commit\s+([0-9a-f]{40})\s*(?:\((.*)\))?', line)
            if match:
                return match.group(1), match.group(2) or 'working tree not given'
    raise Unparsed(f'{path}: no commit line')


def digest(options):
    commit, tree, command = provenance()
    set_file = lambda level, suffix: os.path.join(options.set, level + suffix)
    sources = [set_file(options.top, suffix) for suffix in ['.lef', '.v'] + [f'_{corner}.lib' for corner in CORNERS]]
    sources += [set_file(options.top, f'.{mode}.sdc') for mode in MODES]
    sources += [set_file(options.tile, suffix) for suffix in TILE_VIEWS]
    sources += [path for path in (set_file(level, suffix) for level in (options.top, options.tile)
                                  for suffix in SHIFT_VIEWS) if os.path.isfile(path)]
    sources += [set_file('', 'MANIFEST.txt'), options.chains, options.model, options.tile_def, options.tile_gds]
    sources += options.models or []
    root = os.path.abspath(options.built_in) if options.built_in else None
    shown = lambda path: os.path.relpath(path, root) if root and os.path.abspath(path).startswith(root + os.sep) \
        else path
    try:
        built, built_tree = manifest_commit(options.set)
        if root and git('-C', root, 'rev-parse', 'HEAD') != built:
            raise Unparsed(f'{root} is not a checkout of commit {built}, which {shown(set_file("", "MANIFEST.txt"))} '
                           f'names')
        entries, mismatches = interface(options)
        if mismatches:
            raise Unparsed('; '.join(mismatches))
        if not entries['shift_arcs']:
            del entries['shift_arcs']
        entries['sources'] = {shown(path): sha256(path) for path in dict.fromkeys(sources)}
    except (Unparsed, OSError, AttributeError, KeyError, ValueError) as error:
        print(f'FAIL {error}')
        return 1
    companions = (f'the chain table {shown(options.chains)}, the model {shown(options.model)} and the tile DEF '
                  f'{shown(options.tile_def)}')
    where = f'They were built in a clone of that commit at {root}, a scratch folder outside the repository, and ' \
        f'the folders named here are relative to it. ' if root else ''
    generated = (f'by checks/handoff_compare.py digest, release {options.release}, from the hand-off set '
                 f'{shown(options.set)} of commit {built} ({built_tree}, as its MANIFEST.txt gives it) with '
                 f'{companions}, all made by {options.build_command or "a build"}. {where}The script ran in a working '
                 f'tree of commit {commit} ({tree}) with: {command}')
    write_digest(options.output, {'generated': generated, 'release': options.release, 'top': options.top,
                                  'gds_checksum': 'sha256 of the GDS with the 24 date bytes of every BGNLIB and '
                                                  'BGNSTR record set to zero',
                                  'content_checksum': CONTENT_CHECKSUM,
                                  **({'order_checksum': ORDER_CHECKSUM} if options.models else {}), **entries})
    counts = ', '.join(f'{len(arcs)} at {corner}' for corner, arcs in entries['arcs'].items())
    shift = ', '.join(f'{name} {len(arcs)}' for name, arcs in entries.get('shift_arcs', {}).items()) or 'none'
    constraints = ', '.join(f'{name} {entry["lines"]}' for name, entry in entries['constraints'].items())
    print(f'digest of release {options.release} in {options.output}: {len(entries["signal_pins"])} signal pins, '
          f'top LEF {entries["lef_content"]["lines"]} lines, {len(entries["ports"])} ports, '
          f'{len(entries["chains"])} chains{" with their flop order" if options.models else ""}, arcs {counts}, '
          f'shift view arcs {shift}, '
          f'{len(entries["registers"])} register accesses, constraint lines {constraints}, '
          f'{len(entries["tile_views"])} tile views, {len(entries["tile_abstract"]["signal_pins"])} tile pins')
    return 0


# tile abstract added to a digest written before the digest held one
# The LEF may come from a later build only if that build's tile is the digest's own, so the tile's final DEF and GDS
# given with it must match the digest's tile entry.

def abstract(options):
    commit, tree, command = provenance()
    try:
        with open(options.digest) as stream:
            entries = json.load(stream)
        if 'tile' not in entries:
            raise Unparsed(f'{options.digest}: no entry tile')
        found = {'def_sha256': sha256(options.tile_def), 'gds_content': gds_checksum(options.tile_gds)}
        section = lef_abstract(options.lef, options.tile)
    except (Unparsed, OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1
    differing = [field for field in found if found[field] != entries['tile'][field]]
    if differing:
        for field in differing:
            source = options.tile_def if field == 'def_sha256' else options.tile_gds
            print(f'FAIL tile {field} {found[field]} of {source}, {entries["tile"][field]} in {options.digest}')
        print(f'FAIL {options.lef} is not written from the tile of release {entries["release"]}')
        return 1
    generated = (f'by checks/handoff_compare.py abstract in a working tree of commit {commit} ({tree}), from '
                 f'{options.lef}, the tile LEF of the hand-off set of release {options.source_release}. That tile is '
                 f'the tile of release {entries["release"]}, because the sha256 of its final DEF {options.tile_def} '
                 f'equals def_sha256 {found["def_sha256"]} and the content checksum of {options.tile_gds} equals '
                 f'gds_content {found["gds_content"]} of the tile entry above. Command: {command}')
    section = {'generated': generated, **section,
               'sources': {path: sha256(path) for path in (options.lef, options.tile_def, options.tile_gds)}}
    entries.pop('tile_abstract', None)
    updated = {}
    for key, value in entries.items():
        updated[key] = value
        if key == 'tile':
            updated['tile_abstract'] = section
    write_digest(options.digest, updated)
    print(f'tile abstract of release {entries["release"]} in {options.digest}: {options.tile}, SIZE '
          f'{" ".join(str(word) for word in section["outline"]["SIZE"])}, {len(section["signal_pins"])} signal pins, '
          f'{len(section["supply_pins"])} supply pins, obstruction on {" ".join(section["obstruction_layers"])}')
    return 0


# comparison with a digest

def describe_chain(chain):
    return 'none' if chain is None else f'{chain["flops"]} flops, {"inverted" if chain["inverted"] else "not inverted"}'


def show_pin(pin, field):
    if field == 'shapes':
        return ', '.join(' '.join(f'{word:g}' if isinstance(word, float) else word for word in shape)
                         for shape in pin['shapes'])
    if field == 'layers':
        return ' '.join(pin['layers'])
    return pin[field]


def show_words(words):
    return 'none' if words is None else ' '.join(f'{word:g}' if isinstance(word, float) else word for word in words)


def compare_outline(old, new, names, report, title):
    report([f'{title} outline {word} {show_words(old[word])} in {names[0]}, {show_words(new[word])} in {names[1]}'
            for word in OUTLINE_WORDS if old[word] != new[word]],
           f'{title} outline as in {names[0]}: ' +
           ', '.join(f'{word} {show_words(new[word])}' for word in OUTLINE_WORDS))


# With a note given, the pins' shapes are listed as changed instead of judged.

def compare_pins(old, new, names, report, title='LEF', note=None):
    fields = ('direction', 'use', 'layers') + (() if note else ('shapes',))
    old_pins = {pin['name']: pin for pin in old}
    new_pins = {pin['name']: pin for pin in new}
    failures = []
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            failures.append(f'{title} signal pin {name} is missing from {names[1]}')
        elif name not in old_pins:
            failures.append(f'{title} signal pin {name} is new in {names[1]}')
        else:
            for field in fields:
                if old_pins[name][field] != new_pins[name][field]:
                    failures.append(f'{title} signal pin {name} changed its {field}: '
                                    f'{show_pin(old_pins[name], field)} in {names[0]}, '
                                    f'{show_pin(new_pins[name], field)} in {names[1]}')
    common = [name for name in old_pins if name in new_pins]
    moved = [(old_name, new_name) for old_name, new_name in
             zip(common, [name for name in new_pins if name in old_pins]) if old_name != new_name]
    if moved:
        failures.append(f'{title} signal pins out of order: {moved[0][1]} stands where {names[0]} has {moved[0][0]}')
    report(failures, f'{title} signal pins: {len(new)} in {names[1]}, {len(old)} in {names[0]}, with the same '
                     f'{", ".join(fields)} and order')
    shifted = [name for name in common if old_pins[name]['shapes'] != new_pins[name]['shapes']]
    if note and shifted:
        first = shifted[0]
        note(f'{title} signal pin shapes: {len(shifted)} of {len(common)} pins moved, the first {first}: '
             f'{show_pin(old_pins[first], "shapes")} in {names[0]}, '
             f'{show_pin(new_pins[first], "shapes")} in {names[1]}')


# The top is placed and routed around the tile's abstract, so its outline, pins, the layers of those and the routing
# layers of its obstruction must stay. Its pins follow the logic they serve, and only their positions may move. The
# implant layers under the obstruction follow the thresholds of the tile's cells, which the top never sees.

def compare_abstract(old, new, names, report, note):
    title = 'tile LEF'
    compare_outline(old['outline'], new['outline'], names, report, title)
    compare_pins(old['signal_pins'], new['signal_pins'], names, report, title, note)
    old_supplies = {pin['name']: pin for pin in old['supply_pins']}
    new_supplies = {pin['name']: pin for pin in new['supply_pins']}
    show = lambda pin: 'none' if pin is None else f'{pin["direction"]} {pin["use"]} on {" ".join(pin["layers"])}'
    report([f'{title} supply pin {name}: {show(old_supplies.get(name))} in {names[0]}, '
            f'{show(new_supplies.get(name))} in {names[1]}'
            for name in sorted(set(old_supplies) | set(new_supplies))
            if old_supplies.get(name) != new_supplies.get(name)],
           f'{title} supply pins as in {names[0]}: ' + ', '.join(f'{name} {show(pin)}'
                                                                for name, pin in new_supplies.items()))
    routing = lambda layers: sorted(layer for layer in layers if re.fullmatch(r'(M|V)\d+', layer))
    before, after = routing(old['obstruction_layers']), routing(new['obstruction_layers'])
    report([] if before == after else
           [f'{title} obstruction layers: {" ".join(before)} in {names[0]}, {" ".join(after)} in {names[1]}'],
           f'{title} obstruction on {" ".join(after)} as in {names[0]}')
    implants = [sorted(set(pins['obstruction_layers']) - set(routing(pins['obstruction_layers']))) for pins in (old, new)]
    if implants[0] != implants[1]:
        note(f'{title} obstruction on implant layers: {" ".join(implants[0]) or "none"} in {names[0]}, '
             f'{" ".join(implants[1]) or "none"} in {names[1]}')


def compare_ports(old, new, names, report):
    failures = []
    old_ports = {port['name']: port for port in old}
    new_ports = {port['name']: port for port in new}
    for name in sorted(set(old_ports) | set(new_ports)):
        if old_ports.get(name) != new_ports.get(name):
            show = lambda port: 'none' if port is None else f'{port["direction"]} {port["range"] or "bit"}'
            failures.append(f'netlist port {name}: {show(old_ports.get(name))} in {names[0]}, '
                            f'{show(new_ports.get(name))} in {names[1]}')
    if not failures and [port['name'] for port in old] != [port['name'] for port in new]:
        failures.append('netlist ports out of order')
    report(failures, f'netlist ports: {len(new)} in {names[1]}, {len(old)} in {names[0]}, '
                     f'with the same direction, width and order')


# levels of the chains: the top's own chains on its core clock, each chain on a clock of its own, and every block's
# chains, numbered after the top's in the order of the blocks

def chain_levels(options):
    clocked = {}
    for item in options.clock_chain:
        number, _, clock = item.partition('=')
        clocked[int(number)] = clock or 'its own clock'
    levels = [(options.top, [number for number in range(options.own_chains) if number not in clocked])]
    levels += [(f'{options.top} on {clock}', [number]) for number, clock in sorted(clocked.items())]
    for index, block in enumerate(options.blocks):
        first = options.own_chains + index * options.block_chains
        levels.append((block, list(range(first, first + options.block_chains))))
    return [(label, numbers) for label, numbers in levels if numbers]


# Scan flops have only QN, so a chain's inversion follows the parity of its length. A level that keeps its flop count
# must keep every chain's length and inversion. Where the count moved, the chains are listed as changed and must stay
# within a flop of each other. With moving levels given, every other level must keep its count. The flop order is
# listed wherever the digest holds it, because a restitch by location changes it without changing the interface.

def compare_chains(old, new, levels, names, report, note, moving=None):
    shape = lambda chain: (chain['flops'], chain['inverted'])
    old_chains = {chain['chain']: chain for chain in old}
    new_chains = {chain['chain']: chain for chain in new}
    numbers = sorted(set(old_chains) | set(new_chains))
    placed = [number for _, members in levels for number in members]
    failures = [f'scan chain {number}: {describe_chain(old_chains.get(number))} in {names[0]}, '
                f'{describe_chain(new_chains.get(number))} in {names[1]}'
                for number in numbers if number not in old_chains or number not in new_chains]
    failures += [f'scan chain {number} is on {"no level" if placed.count(number) == 0 else "two levels"} of the '
                 f'comparison' for number in numbers if placed.count(number) != 1]
    failures += [f'scan chain {number} of {label} is in neither chain table' for label, members in levels
                 for number in members if number not in numbers]
    kept, moved = [], []
    for label, members in levels:
        if any(number not in old_chains or number not in new_chains for number in members):
            continue
        before = sum(old_chains[number]['flops'] for number in members)
        after = sum(new_chains[number]['flops'] for number in members)
        differing = [number for number in members if shape(old_chains[number]) != shape(new_chains[number])]
        if before == after:
            failures += [f'scan chain {number} of {label}: {describe_chain(old_chains[number])} in {names[0]}, '
                         f'{describe_chain(new_chains[number])} in {names[1]}, though {label} keeps its {before} flops'
                         for number in differing]
            kept.append(f'{label} {before}')
            continue
        if moving is not None and label not in moving:
            failures += [f'scan chain {number} of {label}: {describe_chain(old_chains[number])} in {names[0]}, '
                         f'{describe_chain(new_chains[number])} in {names[1]}, though {label} must keep its {before} '
                         f'flops' for number in differing]
            continue
        for number in differing:
            note(f'scan chain {number} of {label}: {describe_chain(old_chains[number])} in {names[0]}, '
                 f'{describe_chain(new_chains[number])} in {names[1]}, where {label} moved from {before} to {after} '
                 f'flops')
        lengths = [new_chains[number]['flops'] for number in members]
        if max(lengths) - min(lengths) > 1:
            failures.append(f'scan chains of {label} unbalanced: {min(lengths)} to {max(lengths)} flops on chains '
                            f'{members[0]} to {members[-1]} in {names[1]}, after the flop count moved from {before} '
                            f'to {after}')
        moved.append(f'{label} {before} to {after}')
    summary = (f'scan chains: {len(new)} in {names[1]}, {len(old)} in {names[0]}, with the same length and inversion '
               f'on each level that keeps its flop count ({", ".join(kept) or "none"})')
    if moved:
        summary += f', balanced on each level whose count moved ({", ".join(moved)})'
    report(failures, summary)

    ordered = [number for number in numbers if number in new_chains and 'order' in old_chains.get(number, {})]
    if not ordered:
        return False
    reordered = [number for number in ordered if old_chains[number]['order'] != new_chains[number].get('order')]
    label = {number: label for label, members in levels for number in members}
    for number in reordered:
        before, after = (f'{chain["first"]} to {chain["last"]}' for chain in (old_chains[number], new_chains[number]))
        ends = f'between the same ends, {after}' if before == after else \
            f'{before} in {names[0]}, {after} in {names[1]}'
        note(f'scan chain {number} of {label.get(number, "no level")}: flop order differs from {names[0]}, {ends}')
    if not reordered:
        report([], f'scan chain flop order as in {names[0]} on all {len(ordered)} chains')
    return True


# A new arc between two pins named in allowed, each as PIN=RELATED_PIN, is listed. Any other arc that comes or goes
# fails.

def compare_arc_lists(old, new, where, names, report, note, changes, allowed=()):
    old_arcs = arc_table(old)
    new_arcs = arc_table(new)
    failures = [f'Liberty arc {where} is missing from {names[1]}: {arc_label(old_arcs[key])}'
                for key in old_arcs if key not in new_arcs]
    for key in new_arcs:
        if key in old_arcs:
            continue
        arc = new_arcs[key]
        if f'{arc["pin"]}={arc["related_pin"]}' in allowed:
            note(f'Liberty arc {where} is new in {names[1]}, from a pin pair that may gain arcs: {arc_label(arc)}')
        else:
            failures.append(f'Liberty arc {where} is new in {names[1]}: {arc_label(arc)}')
    changed = 0
    for key, arc in old_arcs.items():
        if key not in new_arcs:
            continue
        for table in sorted(set(arc['max']) | set(new_arcs[key]['max'])):
            before, after = arc['max'].get(table), new_arcs[key]['max'].get(table)
            if before != after:
                changes.append((f'{arc_label(arc)}, {table}', where.split()[-1], before, after))
                changed += 1
    report(failures, f'Liberty arcs {where}: {len(new_arcs)} in {names[1]}, {len(old_arcs)} in {names[0]}, '
                     f'{changed} table maxima changed')


def compare_arcs(old, new, names, report, note, changes, allowed=()):
    for corner in CORNERS:
        compare_arc_lists(old[corner], new[corner], f'at {corner}', names, report, note, changes, allowed)


# Shift views that the digest holds are judged as the func views are. Where it holds none, as for release 3.2, the
# set's shift views are new and listed, each with the scan inputs that it times.

def scan_inputs(path, level):
    found = [port for port in netlist_ports(path, level) if port['name'] == 'scan_in']
    if not found:
        raise Unparsed(f'{path}: no port scan_in')
    high, low = (int(word) for word in (found[0]['range'] or '[0:0]').strip('[]').split(':'))
    return [f'scan_in[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]


def scan_arcs(arcs, bits):
    timed = lambda pin, check: any(arc['pin'] == pin and (arc['timing_type'] or '').startswith(check) for arc in arcs)
    both = [bit for bit in bits if timed(bit, 'setup') and timed(bit, 'hold')]
    clocks = sorted({arc['related_pin'] for arc in arcs if arc['pin'] == 'scan_en' and
                     (arc['timing_type'] or '').startswith(('setup', 'hold'))})
    enable = 'and on scan_en from ' + ' and '.join(clocks) if clocks else 'and none on scan_en'
    return f'setup and hold on {len(both)} of {len(bits)} scan_in bits {enable}'


def compare_shift_views(old, new, bits, names, report, note, changes):
    for name in old:
        if name not in new:
            report([f'shift view {name} is missing from {names[1]}'], '')
        else:
            compare_arc_lists(old[name], new[name], f'of {name}', names, report, note, changes)
    for name, arcs in new.items():
        if name not in old:
            level = name[:name.index('_shift_')]
            note(f'shift view {name} is new in {names[1]}, not in {names[0]}: {len(arcs)} arcs, '
                 f'{scan_arcs(arcs, bits[level])}')


def compare_registers(old, new, names, report):
    key = lambda entry: (entry['address'], entry['access'])
    old_map = {key(entry): entry for entry in old}
    new_map = {key(entry): entry for entry in new}
    show = lambda entry: 'unmapped' if entry is None else \
        f'{entry["register"]} of carrier {entry["carrier"]}' + (f' {entry["where"]}' if entry['where'] else '')
    failures = [f'register map: {access} of {address}: {show(old_map.get((address, access)))} in {names[0]}, '
                f'{show(new_map.get((address, access)))} in {names[1]}'
                for address, access in sorted(set(old_map) | set(new_map))
                if old_map.get((address, access)) != new_map.get((address, access))]
    report(failures, f'register map: {len(new)} mapped accesses in {names[1]}, {len(old)} in {names[0]}, all equal')


# INFO tells builds apart, so a new value is listed and never judged here

def compare_info(old, new, names, report, note):
    differing = [address for address in sorted(set(old) | set(new)) if old.get(address) != new.get(address)]
    for address in differing:
        note(f'INFO at {address} reads {new.get(address, "nothing")} in {names[1]}, {old.get(address, "nothing")} in '
             f'{names[0]}')
    if not differing:
        report([], f'INFO as in {names[0]}: ' + ', '.join(f'{address} {value}' for address, value in new.items()))


def write_changes(path, changes):
    with open(path, 'w') as stream:
        stream.write('arc\tcorner\told\tnew\n')
        for arc, corner, before, after in changes:
            stream.write(f'{arc}\t{corner}\t{before}\t{after}\n')


def first_difference(old, new):
    for number, (before, after) in enumerate(zip(old, new), 1):
        if before != after:
            return number, before.strip(), after.strip()
    number = min(len(old), len(new)) + 1
    return number, old[number - 1].strip() if len(old) >= number else 'end of file', \
        new[number - 1].strip() if len(new) >= number else 'end of file'


def differing_lines(old, new):
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    return sum(max(end - start, new_end - new_start)
               for kind, start, end, new_start, new_end in matcher.get_opcodes() if kind != 'equal')


def show_summary(entry):
    return f'{entry["lines"]} lines, sha256 {entry["sha256"]}'


def compare_lef_content(old, new, names, report):
    report([] if old == new else [f'top LEF apart from comments: {show_summary(old)} in {names[0]}, '
                                  f'{show_summary(new)} in {names[1]}'],
           f'top LEF apart from comments as in {names[0]}: {show_summary(new)}')


# The written constraints carry the port budgets of the layout they were written from, so the top's are listed. The
# tile's are tile views and are judged there.

def compare_constraints(old, new, top, names, report, note):
    for name, entry in old.items():
        if not name.startswith(top + '.'):
            continue
        after = new[name]
        if after['sha256'] == entry['sha256']:
            report([], f'top constraints {name} as in {names[0]}: {after["lines"]} lines apart from comments')
            continue
        number, before, line = first_difference(entry['content'], after['content'])
        note(f'top constraints {name}: {differing_lines(entry["content"], after["content"])} of {after["lines"]} '
             f'lines apart from comments differ from {names[0]}, the first at line {number}: "{line}" in {names[1]}, '
             f'"{before}" in {names[0]}')


def write_constraint_changes(path, old, new, names):
    with open(path, 'w') as stream:
        for name, entry in old.items():
            stream.writelines(line + '\n' for line in difflib.unified_diff(
                entry['content'], new[name]['content'], f'{name} of {names[0]}', f'{name} of {names[1]}', lineterm=''))


# With the tile kept, every view of the tile, its GDS content and its final DEF must equal the digest's. Otherwise the
# tile is built again for each speed grade, and its layout and views are listed.

def compare_tile(old, new, names, report, note, kept):
    title = {'def_sha256': 'tile DEF sha256', 'gds_content': 'tile GDS content checksum'}
    faults = []
    for field in ('def_sha256', 'gds_content'):
        if old['tile'][field] == new['tile'][field]:
            report([], f'{title[field]} {new["tile"][field]} as in {names[0]}')
        elif kept:
            faults.append(f'{title[field]}: {old["tile"][field]} in {names[0]}, {new["tile"][field]} in {names[1]}')
        else:
            note(f'{title[field]}: {old["tile"][field]} in {names[0]}, {new["tile"][field]} in {names[1]}')
    report(faults, '')
    if 'tile_views' not in old:
        return
    differing = []
    for name, entry in old['tile_views'].items():
        after = new['tile_views'][name]
        if after == entry:
            continue
        text = f'tile view {name}: {show_summary(entry)} in {names[0]}, {show_summary(after)} in {names[1]}'
        lines = [old.get('constraints', {}).get(name), new.get('constraints', {}).get(name)]
        if all(lines):
            number, before, line = first_difference(lines[0]['content'], lines[1]['content'])
            text += f', the first difference at line {number}: "{line}" in {names[1]}, "{before}" in {names[0]}'
        differing.append(text)
    views = ', '.join(old['tile_views'])
    if kept:
        report(differing, f'tile views as in {names[0]} apart from comments: {views}')
    elif differing:
        for text in differing:
            note(text)
    else:
        report([], f'tile views as in {names[0]} apart from comments: {views}')


# The digest holds the top's netlist only as the sha256 in its sources, found beside the set's MANIFEST.txt there.

def source_checksum(old, name):
    sources = old.get('sources', {})
    manifest = next((path for path in sources if os.path.basename(path) == 'MANIFEST.txt'), None)
    return None if manifest is None else sources.get(os.path.join(os.path.dirname(manifest), name))


def compare_netlist(old, checksum, top, names, report, note, lacking):
    name = top + '.v'
    before = source_checksum(old, name)
    if before is None:
        lacking('top netlist', f'sources of {name}')
    elif before == checksum:
        report([], f'top netlist {name} as in {names[0]}: sha256 {checksum}')
    else:
        note(f'top netlist {name}: sha256 {before} in {names[0]}, {checksum} in {names[1]}')


def compare(options):
    try:
        with open(options.digest) as stream:
            old = json.load(stream)
        missing = [key for key in ('release', 'outline', 'signal_pins', 'ports', 'chains', 'arcs', 'registers', 'tile',
                                   'tile_abstract') if key not in old]
        missing += [f'tile_abstract {key}' for key in ('outline', 'signal_pins', 'supply_pins', 'obstruction_layers')
                    if 'tile_abstract' in old and key not in old['tile_abstract']]
        if missing:
            raise Unparsed(f'{options.digest}: no entry {missing[0]}')
        new, mismatches = interface(options, old)
        new = json.loads(json.dumps(new))
        netlist = sha256(os.path.join(options.set, options.top + '.v')) if options.list_netlist else None
        levels = chain_levels(options)
        shifted = {name[:name.index('_shift_')] for name in new['shift_arcs']}
        scan_bits = {level: scan_inputs(os.path.join(options.set, level + '.v'), level) for level in shifted}
    except (Unparsed, OSError, AttributeError, KeyError, ValueError) as error:
        print(f'FAIL {error}')
        return 1
    names = (old['release'], options.name)
    failures, listed, unchecked = [], [], []

    def report(found, summary):
        failures.extend(found)
        for failure in found:
            print(f'FAIL {failure}')
        if not found and summary:
            print(f'PASS {summary}')

    def note(change):
        listed.append(change)
        print(f'CHANGED {change}')

    def lacking(item, key):
        unchecked.append(f'{item}: the digest of {names[0]} has no entry {key}')

    compare_outline(old['outline'], new['outline'], names, report, 'LEF')
    compare_pins(old['signal_pins'], new['signal_pins'], names, report)
    if 'lef_content' in old:
        compare_lef_content(old['lef_content'], new['lef_content'], names, report)
    else:
        lacking('top LEF apart from comments', 'lef_content')
    compare_ports(old['ports'], new['ports'], names, report)
    if options.list_netlist:
        compare_netlist(old, netlist, options.top, names, report, note, lacking)
    report(mismatches, '')
    if not compare_chains(old['chains'], new['chains'], levels, names, report, note, options.moving_levels):
        lacking('scan chain flop order', 'order in chains')
    changes = []
    compare_arcs(old['arcs'], new['arcs'], names, report, note, changes, options.new_arcs)
    compare_shift_views(old.get('shift_arcs', {}), new['shift_arcs'], scan_bits, names, report, note, changes)
    if changes:
        note(f'Liberty table maxima differ from those of {names[0]}, the largest listed below')
    if 'constraints' in old:
        compare_constraints(old['constraints'], new['constraints'], options.top, names, report, note)
        if options.constraint_changes:
            write_constraint_changes(options.constraint_changes, old['constraints'], new['constraints'], names)
    else:
        lacking('written constraints', 'constraints')
    compare_registers(old['registers'], new['registers'], names, report)
    if 'info' in old:
        compare_info(old['info'], new['info'], names, report, note)
    else:
        lacking('INFO value', 'info')
    compare_tile(old, new, names, report, note, options.tile_kept)
    if 'tile_views' not in old:
        lacking('tile views', 'tile_views')
    compare_abstract(old['tile_abstract'], new['tile_abstract'], names, report,
                     None if options.tile_pins_kept else note)

    # arc values, listed without judging them
    if options.changes:
        write_changes(options.changes, changes)
    if changes:
        largest = sorted(changes, key=lambda change: -abs((change[3] or 0) - (change[2] or 0)))[:options.show]
        width = max(len(change[0]) for change in largest)
        places = list(CORNERS) + [place for place in dict.fromkeys(change[1] for change in changes)
                                  if place not in CORNERS]
        counts = ', '.join(f'{sum(1 for change in changes if change[1] == place)} at {place}' for place in places)
        print(f'changed: {len(changes)} Liberty table maxima ({counts}), the {len(largest)} largest in ps:')
        column = max(len(change[1]) for change in largest + [('', 'corner')])
        print(f'  {"arc":<{width}}  {"corner":<{column}}  {names[0]:>9}  {names[1]:>9}')
        for arc, corner, before, after in largest:
            print(f'  {arc:<{width}}  {corner:<{column}}  {before!s:>9}  {after!s:>9}')
    else:
        print('changed: none of the Liberty table maxima')

    # items of the comparison that an older digest cannot judge
    for item in unchecked:
        print(f'UNCHECKED {item}')
    tail = [f'{len(listed)} CHANGED lines'] if listed else []
    tail += [f'{len(unchecked)} items unchecked for want of an entry in the digest'] if unchecked else []
    if failures:
        print(f'FAIL {len(failures)} differences between the interface of {names[1]} and that of {names[0]}' +
              (f', with {" and ".join(tail)}' if tail else ''))
        return 1
    print(f'PASS the interface of {names[1]} equals that of {names[0]}' + (f', with {" and ".join(tail)}' if tail else ''))
    return 0


def checksum(options):
    status = 0
    for path in options.files:
        try:
            print(f'{sha256(path)}  {gds_checksum(path)}  {path}')
        except (Unparsed, OSError) as error:
            print(f'FAIL {error}')
            status = 1
    return status


# Bad copies of a hand-off set, one planted difference each, with the other files linked to the set's own. The
# faults must fail the comparison and the changes must be listed. A planted file is written anew and never through
# a link, which would change the set itself.

PLANTED = {
    'good': 'nothing',
    'pin-moved': 'top LEF pin s_axil_rvalid a track east',
    'port-renamed': 'netlist port s_axil_rready renamed s_axil_rready_n',
    'obstruction': 'top LEF obstruction with a rectangle on M3 added',
    'tile-view': 'tile parasitics with the capacitance of the first net 1 aF up',
    'tile-gds': 'tile GDS with its first coordinate a database unit off',
    'arc-removed': 'typical Liberty of the top without the first arc of s_axil_rvalid',
    'aclk-longer': 'top netlist with a flop added in the middle of the aclk chain, and its chain table to match',
    'clk-longer': 'top netlist with a flop added in the middle of a chain on clk, and its chain table to match',
    'chain-table': 'chain table with the aclk chain a flop longer than in the netlist',
    'liberty-maximum': 'typical Liberty of the top with the first table of s_axil_rvalid 1 ps up',
    'constraint-line': 'func constraints of the top with the setup uncertainty of clk 1 ps up',
    'chain-order': 'top netlist with the second and third flops of a chain swapped by name',
    'tile-pin': 'tile LEF pin en a track east',
    'info': 'model with REVISION one up',
    'reset-arcs': 'Liberty of the top at every corner with an arc from s_axil_aresetn on s_axil_bvalid and on '
                  's_axil_rvalid',
    'arc-added': 'typical Liberty of the top with an arc from s_axil_aresetn on s_axil_arready',
    'shift-arc-removed': 'typical shift view of the top without the first arc of scan_en',
    'func-only': 'the set without its shift views',
    'shift-new': 'nothing, for a comparison with the digest of the set without its shift views',
}


def plant_case(options, case, folder):
    from bad_inputs import timing_group_span

    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    for name in sorted(os.listdir(options.set)):
        os.symlink(os.path.abspath(os.path.join(options.set, name)), os.path.join(folder, name))
    os.symlink(os.path.abspath(options.chains), os.path.join(folder, 'chains.txt'))
    os.symlink(os.path.abspath(options.model), os.path.join(folder, 'model.py'))

    def rewrite(name, change, binary=False):
        source = os.path.join(folder, name)
        with open(source, 'rb' if binary else 'r') as stream:
            before = stream.read()
        after = change(before)
        if after == before:
            raise ValueError(f'nothing to plant in {name} for {case}')
        os.remove(source)
        with open(source, 'wb' if binary else 'w') as stream:
            stream.write(after)

    def pin_block(text, pin, change):
        match = re.search(rf'^[ \t]*PIN {re.escape(pin)}\n.*?^[ \t]*END {re.escape(pin)}\n', text, re.S | re.M)
        if match is None:
            raise ValueError(f'no LEF pin {pin}')
        return text[:match.start()] + change(match.group(0)) + text[match.end():]

    def shifted_rectangle(block):
        return re.sub(r'(RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)',
                      lambda match: f'{match.group(1)}{float(match.group(2)) + 0.144:.3f}{match.group(3)}'
                                    f'{float(match.group(4)) + 0.144:.3f}', block, count=1)

    def first_xy(data):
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

    def raised_table(text):
        start, end = timing_group_span(text, 's_axil_rvalid')
        match = re.compile(r'values\s*\(([^)]*)\)').search(text, start, end)
        if match is None:
            raise ValueError('no table in the first arc of s_axil_rvalid')
        raised = re.sub(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', lambda number: f'{float(number.group(0)) + 1:.6f}',
                        match.group(1))
        return text[:match.start(1)] + raised + text[match.end(1):]

    def removed_arc(text, pin='s_axil_rvalid'):
        start, end = timing_group_span(text, pin)
        return text[:start] + text[end:]

    # a copy of the first arc of the pin, from s_axil_aresetn and combinational
    def reset_arc(text, pin):
        start, end = timing_group_span(text, pin)
        arc = re.sub(r'(related_pin\s*:\s*)"[^"]*"', r'\1"s_axil_aresetn"', text[start:end], count=1)
        arc = re.sub(r'(timing_type\s*:\s*)\w+', r'\1combinational', arc, count=1)
        return text[:end] + '\n      ' + arc + text[end:]

    def longer_chain(chain):
        def edit(match):
            inversion = 'not inverted' if match.group(3) == 'inverted' else 'inverted'
            return f'{match.group(1)}{int(match.group(2)) + 1} flops, {inversion}'
        return lambda text: re.sub(rf'^(INFO chain {chain}: )(\d+) flops, (not inverted|inverted)', edit, text,
                                   count=1, flags=re.M)

    def chain_flops(chain):
        from netlist import read_models, read_netlists
        from scan_chains import Design, scan_order
        cells = read_models(options.models)
        netlists = [os.path.join(options.set, level + '.v') for level in (options.top, options.tile)]
        flops, _, _ = scan_order(Design(read_netlists(netlists, cells), cells, options.top), chain)
        return flops

    # A flop of the same master is put in front of the middle flop of the chain, on that flop's clock, data and scan
    # enable, and takes over its scan input.
    def added_flop(chain, text):
        flops = chain_flops(chain)
        path, name = flops[len(flops) // 2]
        match = re.search(rf'^(\s*)(\S+) \\{re.escape(name)} +\((.*?)\);', text, re.S | re.M)
        if path or match is None:
            raise ValueError(f'no flop {name} of {options.top} itself in {options.top}.v')
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)))
        if any(pin not in pins for pin in ('CLK', 'D', 'SE', 'SI')):
            raise ValueError(f'flop {name} lacks a pin of CLK, D, SE and SI')
        indent = match.group(1).lstrip('\n')
        added = (f'{indent}wire planted_scan;\n{indent}{match.group(2)} planted_flop (.CLK({pins["CLK"]}), '
                 f'.D({pins["D"]}), .QN(planted_scan), .SE({pins["SE"]}), .SI({pins["SI"]}));\n')
        statement = match.group(0).replace(f'.SI({pins["SI"]})', '.SI(planted_scan)')
        return text[:match.start()] + added + statement + text[match.end():]

    def swapped_flops(text):
        flops = chain_flops(options.reordered_chain)
        if len(flops) < 4 or flops[1][0] or flops[2][0]:
            raise ValueError(f'chain {options.reordered_chain} has no two inner flops of {options.top} itself')
        first, second = (f'\\{flops[index][1]} ' for index in (1, 2))
        if text.count(first) != 1 or text.count(second) != 1:
            raise ValueError(f'flops {first}and {second}are not named once in {options.top}.v')
        return text.replace(first, '\0').replace(second, first).replace('\0', second)

    top, tile = options.top, options.tile
    changes = {
        'pin-moved': (f'{top}.lef', lambda text: pin_block(text, 's_axil_rvalid', shifted_rectangle)),
        'port-renamed': (f'{top}.v', lambda text: re.sub(r'\bs_axil_rready\b', 's_axil_rready_n', text)),
        'obstruction': (f'{top}.lef', lambda text: re.sub(r'(\n\s*OBS\s*\n)', r'\1    LAYER M3 ;\n      RECT 1 1 2 2 ;\n',
                                                          text, count=1)),
        'tile-view': (f'{tile}.spef', lambda text: re.sub(
            r'^(\*D_NET \S+ )([0-9.eE+-]+)', lambda match: f'{match.group(1)}{float(match.group(2)) + 1e-6:.9g}',
            text, count=1, flags=re.M)),
        'arc-removed': (f'{top}_tt.lib', removed_arc),
        'chain-table': ('chains.txt', longer_chain(options.aclk_chain)),
        'liberty-maximum': (f'{top}_tt.lib', raised_table),
        'constraint-line': (f'{top}.func.sdc', lambda text: re.sub(
            r'^(set_clock_uncertainty -setup )([0-9.]+)( clk)$',
            lambda match: f'{match.group(1)}{float(match.group(2)) + 1:.4f}{match.group(3)}', text, count=1,
            flags=re.M)),
        'chain-order': (f'{top}.v', swapped_flops),
        'tile-pin': (f'{tile}.lef', lambda text: pin_block(text, 'en', shifted_rectangle)),
        'info': ('model.py', lambda text: re.sub(
            r'^REVISION = (\d+)$', lambda match: f'REVISION = {int(match.group(1)) + 1}', text, count=1, flags=re.M)),
        'arc-added': (f'{top}_tt.lib', lambda text: reset_arc(text, 's_axil_arready')),
        'shift-arc-removed': (f'{top}_shift_tt.lib', lambda text: removed_arc(text, 'scan_en')),
    }
    if case == 'tile-gds':
        rewrite(f'{tile}.gds', first_xy, binary=True)
    elif case in ('aclk-longer', 'clk-longer'):
        chain = options.aclk_chain if case == 'aclk-longer' else options.longer_chain
        rewrite(f'{top}.v', lambda text: added_flop(chain, text))
        rewrite('chains.txt', longer_chain(chain))
    elif case == 'reset-arcs':
        for corner in CORNERS:
            rewrite(f'{top}_{corner}.lib', lambda text: reset_arc(reset_arc(text, 's_axil_bvalid'), 's_axil_rvalid'))
    elif case == 'func-only':
        for level in (top, tile):
            for suffix in SHIFT_VIEWS:
                os.remove(os.path.join(folder, level + suffix))
    elif case in changes:
        rewrite(*changes[case])


def plant(options):
    unknown = [case for case in options.cases if case not in PLANTED]
    if unknown:
        print(f'FAIL no planted case {unknown[0]}; the cases are {", ".join(PLANTED)}')
        return 1
    for case in options.cases:
        try:
            plant_case(options, case, os.path.join(options.output, case))
        except (OSError, ValueError, KeyError) as error:
            print(f'FAIL cannot plant {case} in a copy of {options.set}: {error}')
            return 1
        print(f'planted {os.path.join(options.output, case)}: {PLANTED[case]}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Digest the interface of a released top, and compare a hand-off '
                                                 'set with a digest.')
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('digest', 'compare'):
        command = commands.add_parser(name)
        command.add_argument('--top', required=True)
        command.add_argument('--tile', required=True)
        command.add_argument('--set', required=True, help='hand-off set with the views of the top and the tile')
        command.add_argument('--chains', required=True, help='chain table of the top, as the chain trace writes it')
        command.add_argument('--model', required=True)
        command.add_argument('--tile-def', required=True)
        command.add_argument('--tile-gds', required=True)
        command.add_argument('--models', nargs='*', help='cell models to trace the flop order in the set\'s netlists')
    digest_command = commands.choices['digest']
    digest_command.add_argument('--release', required=True)
    digest_command.add_argument('--output', required=True)
    digest_command.add_argument('--built-in', help='checkout the set was built in, when not this one')
    digest_command.add_argument('--build-command', help='command that built the set')
    check = commands.choices['compare']
    check.add_argument('--digest', required=True)
    check.add_argument('--name', default='the set')
    check.add_argument('--own-chains', type=int, required=True, help='chains of the top itself, numbered first')
    check.add_argument('--clock-chain', nargs='*', default=[], help='NUMBER=CLOCK of a top chain on a clock of its own')
    check.add_argument('--blocks', nargs='*', default=[], help='block instances, in the order of their chains')
    check.add_argument('--block-chains', type=int, default=0)
    check.add_argument('--moving-levels', nargs='*', help='chain levels whose flop count may move; every level when '
                                                          'not given')
    check.add_argument('--tile-kept', action='store_true', help='the tile must be the digest\'s own')
    check.add_argument('--tile-pins-kept', action='store_true', help='the tile\'s LEF pins must keep their shapes')
    check.add_argument('--list-netlist', action='store_true', help='list a change of the top\'s netlist')
    check.add_argument('--new-arcs', nargs='*', default=[], metavar='PIN=RELATED_PIN',
                       help='pin pairs whose new func-view arcs are listed instead of judged')
    check.add_argument('--changes', help='file for every changed table maximum')
    check.add_argument('--constraint-changes', help='file for the differences of the written constraints')
    check.add_argument('--show', type=int, default=12)
    tile = commands.add_parser('abstract', help='add the tile abstract of the digest\'s own release to a digest')
    tile.add_argument('--digest', required=True)
    tile.add_argument('--tile', required=True)
    tile.add_argument('--lef', required=True)
    tile.add_argument('--source-release', required=True, help='release of the hand-off set the LEF is taken from')
    tile.add_argument('--tile-def', required=True, help='final DEF of the tile the LEF was written with')
    tile.add_argument('--tile-gds', required=True, help='GDS of the tile the LEF was written with')
    gds = commands.add_parser('checksum', help='sha256 and content checksum of GDS files')
    gds.add_argument('files', nargs='+')
    bad = commands.add_parser('plant', help='bad copies of a hand-off set, one planted difference each')
    bad.add_argument('--top', required=True)
    bad.add_argument('--tile', required=True)
    bad.add_argument('--set', required=True)
    bad.add_argument('--chains', required=True)
    bad.add_argument('--model', required=True)
    bad.add_argument('--models', nargs='+', required=True)
    bad.add_argument('--aclk-chain', type=int, required=True)
    bad.add_argument('--reordered-chain', type=int, default=0)
    bad.add_argument('--longer-chain', type=int, default=0, help='chain on clk that clk-longer makes a flop longer')
    bad.add_argument('--cases', nargs='+', required=True)
    bad.add_argument('--output', required=True)
    options = parser.parse_args()
    return {'digest': digest, 'compare': compare, 'abstract': abstract, 'checksum': checksum,
            'plant': plant}[options.command](options)


if __name__ == '__main__':
    sys.exit(main())
