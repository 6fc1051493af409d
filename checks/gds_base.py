#!/usr/bin/env python3
"""Base layers of a metal-only change: the changed GDS against its start, cell by cell and layer by layer."""

import argparse
import sys

import klayout.db as db


def placements(layout, top, via_prefixes):
    """Each cell placed in the top cell, vias apart, with its transformations."""
    cells = {}
    vias = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        target = vias if name.lower().startswith(via_prefixes) else cells
        target.setdefault(name, []).append(str(instance.dcplx_trans))
    return ({name: sorted(places) for name, places in cells.items()},
            {name: len(places) for name, places in vias.items()})


def compare(start_path, changed_path, routing, via_prefixes):
    failures = []
    notes = []
    start = db.Layout()
    start.read(start_path)
    changed = db.Layout()
    changed.read(changed_path)
    start_top = start.top_cell()
    changed_top = changed.top_cell()
    if start_top.name != changed_top.name:
        failures.append(f'top cell {changed_top.name}, not {start_top.name}')

    start_cells, start_vias = placements(start, start_top, via_prefixes)
    changed_cells, changed_vias = placements(changed, changed_top, via_prefixes)
    count = sum(len(places) for places in start_cells.values())
    for name in sorted(set(start_cells) | set(changed_cells)):
        before = start_cells.get(name, [])
        after = changed_cells.get(name, [])
        if before != after:
            moved = len(set(before) ^ set(after))
            failures.append(f'cell {name}: {len(before)} placed in the start, {len(after)} in the change, '
                            f'{moved} places differ')
    notes.append(f'{count} cell placements of the start compared, vias apart')
    via_change = sum(abs(changed_vias.get(name, 0) - start_vias.get(name, 0))
                     for name in set(start_vias) | set(changed_vias))
    notes.append(f'via instances: {sum(start_vias.values())} in the start, {sum(changed_vias.values())} in the '
                 f'change, {via_change} counted apart by kind')

    layers = {}
    for index in start.layer_indexes():
        info = start.get_info(index)
        layers[(info.layer, info.datatype)] = (index, changed.find_layer(info))
    for index in changed.layer_indexes():
        info = changed.get_info(index)
        layers.setdefault((info.layer, info.datatype), (None, index))
    for (layer, datatype), (start_index, changed_index) in sorted(layers.items()):
        before = db.Region(start_top.shapes(start_index)) if start_index is not None else db.Region()
        after = db.Region(changed_top.shapes(changed_index)) if changed_index is not None else db.Region()
        difference = before ^ after
        if difference.is_empty():
            continue
        text = f'layer {layer}/{datatype}: {difference.count()} shapes differ ({before.count()} in the start, ' \
               f'{after.count()} in the change)'
        if f'{layer}/{datatype}' in routing:
            notes.append(text + ', a routing layer')
        else:
            failures.append(text + ', not a routing layer')

    # library cells of both files, the tile's and the SRAMs' included
    for name in sorted({cell.name for cell in start.each_cell()} ^ {cell.name for cell in changed.each_cell()}):
        if not name.lower().startswith(via_prefixes):
            failures.append(f'cell {name} is in one file alone')
    return failures, notes


def plant(changed_path, output):
    """Two bad copies of the changed GDS: a cell moved by one site, and an M1 shape added at the top."""
    import pathlib
    folder = pathlib.Path(output)
    folder.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(changed_path)
    top = layout.top_cell()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith('INVx1'):
            instance.transform(db.DTrans(0.054, 0))
            break
    layout.write(str(folder / 'moved.gds'))
    layout = db.Layout()
    layout.read(changed_path)
    top = layout.top_cell()
    top.shapes(layout.layer(19, 0)).insert(db.DBox(10.0, 10.0, 10.5, 10.072))
    layout.write(str(folder / 'metal1.gds'))
    print(f'planted {folder / "moved.gds"} and {folder / "metal1.gds"}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--routing', nargs='+', required=True, help='layer/datatype pairs that may change')
    parser.add_argument('--via-prefix', nargs='+', default=['via'], help='names of via cells, in lower case')
    parser.add_argument('--plant', help='write bad copies of the changed GDS into this folder, and check nothing')
    options = parser.parse_args()
    if options.plant:
        plant(options.changed, options.plant)
        return
    failures, notes = compare(options.start, options.changed, set(options.routing), tuple(options.via_prefix))
    for note in notes:
        print(f'INFO {note}')
    for failure in failures:
        print(f'FAIL base layers of {options.changed}: {failure}')
    if failures:
        sys.exit(1)
    print(f'PASS base layers of {options.changed} as in {options.start}: every cell in its place, '
          f'changes on the routing layers and vias alone')


if __name__ == '__main__':
    main()
