import argparse
import pathlib
import sys


class Unhandled(Exception):
    pass


def words_of(line):
    return line.split('#', 1)[0].replace(';', ' ; ').split()


def statements(lines, first_number):
    """Statements of a pin as (first line number, words, lines), one statement to a line or a polygon over several."""
    pending = None
    for offset, line in enumerate(lines):
        number = first_number + offset
        words = words_of(line)
        if not words and not pending:
            yield number, [], [line]
            continue
        if pending:
            pending[1].extend(words)
            pending[2].append(line)
            if ';' in words:
                if words[-1] != ';' or words.count(';') > 1:
                    raise Unhandled(f'line {number}: more than one statement on a line: {line.strip()}')
                yield tuple(pending)
                pending = None
            continue
        if ';' in words[:-1] or words.count(';') > 1:
            raise Unhandled(f'line {number}: more than one statement on a line: {line.strip()}')
        if words[0] == 'POLYGON' and words[-1] != ';':
            pending = [number, list(words), [line]]
            continue
        yield number, words, [line]
    if pending:
        raise Unhandled(f'line {pending[0]}: polygon without a closing semicolon')


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def is_shape(words):
    if words[-1] != ';':
        return False
    body = words[1:-1]
    if body[:1] == ['MASK'] and len(body) >= 2 and body[1].isdigit():
        body = body[2:]
    if not body or not all(is_number(word) for word in body):
        return False
    if words[0] == 'RECT':
        return len(body) == 4
    return len(body) >= 6 and len(body) % 2 == 0


def split_pin(name, lines, first_number, layer):
    """The pin with its ports cut down to the layer, and the shapes taken off, by layer."""
    kept, moved = [], {}
    port = port_layer = None
    for number, words, text in statements(lines, first_number):
        if not words:
            if port is None:
                kept.extend(text)
            elif port['groups'] and port['groups'][-1][0] == layer:
                port['groups'][-1][2].extend(text)
        elif port is None:
            if words[0] in ('PIN', 'DIRECTION', 'USE', 'SHAPE') or words == ['END', name]:
                kept.extend(text)
            elif words == ['PORT']:
                port = {'open': text, 'groups': []}
                port_layer = None
            else:
                raise Unhandled(f'line {number}: cannot handle "{" ".join(words)}" in supply pin {name}')
        elif words == ['END']:
            shapes = [group for group in port['groups'] if group[0] == layer and group[2]]
            if shapes:
                kept.extend(port['open'])
                for _, layer_line, shape_lines in shapes:
                    kept.append(layer_line)
                    kept.extend(shape_lines)
                kept.extend(text)
            port = None
        elif words[0] == 'LAYER' and len(words) == 3:
            port_layer = words[1]
            port['groups'].append((port_layer, text[0], []))
        elif words[0] in ('RECT', 'POLYGON') and port_layer and is_shape(words):
            if port_layer == layer:
                port['groups'][-1][2].extend(text)
            else:
                moved.setdefault(port_layer, []).append(text)
        else:
            raise Unhandled(f'line {number}: cannot handle "{" ".join(words)}" in a port of supply pin {name}')
    if port is not None:
        raise Unhandled(f'line {first_number}: supply pin {name} ends inside a port')
    return kept, moved


def obstruction_lines(moved, layer_indent, shape_indent):
    lines = []
    for layer, shapes in moved.items():
        lines.append(f'{layer_indent}LAYER {layer} ;\n')
        for text in shapes:
            lines.append(shape_indent + text[0].lstrip())
            lines.extend(text[1:])
    return lines


def indent_of(line):
    return line[:len(line) - len(line.lstrip())]


def close_macro(lines, obs_span, moved):
    """The macro's lines with the moved shapes added to its obstruction, or in one of their own before its END."""
    if not moved:
        return lines
    if obs_span:
        start, end = obs_span
        layer_lines = [line for line in lines[start + 1:end] if words_of(line)[:1] == ['LAYER']]
        shape_lines = [line for line in lines[start + 1:end] if words_of(line)[:1] in (['RECT'], ['POLYGON'])]
        layer_indent = indent_of(layer_lines[0]) if layer_lines else indent_of(lines[start]) + '  '
        shape_indent = indent_of(shape_lines[0]) if shape_lines else layer_indent + '  '
        return lines[:end] + obstruction_lines(moved, layer_indent, shape_indent) + lines[end:]
    indent = indent_of(lines[-1]) + '  '
    return (lines[:-1] + [f'{indent}OBS\n'] + obstruction_lines(moved, indent + '  ', indent + '    ')
            + [f'{indent}END\n', lines[-1]])


def rewrite(text, layer):
    output, summary, total = [], [], {}
    macro = macro_lines = obs_span = obs_start = pin = None
    moved = {}
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines, 1):
        words = words_of(line)
        if macro is None:
            output.append(line)
            if words[:1] == ['MACRO'] and len(words) == 2:
                macro, macro_lines, obs_span, moved = words[1], [], None, {}
            continue
        if pin is not None:
            pin['lines'].append(line)
            if words[:1] == ['USE'] and len(words) == 3:
                pin['use'] = words[1]
            if words == ['END', pin['name']]:
                if pin['use'] in ('POWER', 'GROUND'):
                    kept, taken = split_pin(pin['name'], pin['lines'], pin['number'], layer)
                    if not any(words_of(kept_line)[:1] in (['RECT'], ['POLYGON']) for kept_line in kept):
                        raise Unhandled(f'line {pin["number"]}: supply pin {pin["name"]} has no port shape on {layer}')
                    macro_lines.extend(kept)
                    for shape_layer, shapes in taken.items():
                        moved.setdefault(shape_layer, []).extend(shapes)
                        total[shape_layer] = total.get(shape_layer, 0) + len(shapes)
                    summary.append((pin['name'], sum(len(shapes) for shapes in taken.values())))
                else:
                    macro_lines.extend(pin['lines'])
                pin = None
            continue
        if obs_start is not None:
            macro_lines.append(line)
            if words == ['END']:
                obs_span = obs_start, len(macro_lines) - 1
                obs_start = None
            continue
        if words[:1] == ['PIN'] and len(words) == 2:
            pin = {'name': words[1], 'number': number, 'lines': [line], 'use': 'SIGNAL'}
            continue
        macro_lines.append(line)
        if words == ['OBS']:
            if obs_span:
                raise Unhandled(f'line {number}: macro {macro} has a second OBS')
            obs_start = len(macro_lines) - 1
        elif words == ['END', macro]:
            output.extend(close_macro(macro_lines, obs_span, moved))
            macro = None
    if macro is not None:
        raise Unhandled(f'the file ends inside macro {macro}')
    return ''.join(output), summary, total


def main():
    parser = argparse.ArgumentParser(description='Keep the ports of supply pins on one layer, the rest as obstruction.')
    parser.add_argument('--layer', required=True)
    parser.add_argument('lef', type=pathlib.Path)
    parser.add_argument('output', type=pathlib.Path)
    options = parser.parse_args()

    try:
        text, summary, total = rewrite(options.lef.read_text(), options.layer)
    except Unhandled as error:
        sys.exit(f'lef_supply.py: {options.lef}: {error}')
    options.output.write_text(text)

    pins = ', '.join(f'{name} ({count})' for name, count in summary) or 'none'
    layers = ', '.join(f'{layer} {count}' for layer, count in total.items()) or 'none'
    print(f'{options.output.name}: supply ports on {options.layer} alone, shapes moved to obstruction from {pins}, '
          f'by layer {layers}')


if __name__ == '__main__':
    main()
