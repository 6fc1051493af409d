import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cell name patterns that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF, so every LEF is given here with its full path.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # every placed cell must have come with its layout
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Pin shapes are drawn on their own datatype alone. They are copied to the drawn layer, so that wires of the
    # next level that end inside a pin meet metal there.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        drawn = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawn).insert(shape)
            copied += 1

    layout.write(args.out)
    print(f"gds_merge: {args.out}, top cell {top.name}, {len(empty)} empty cells allowed, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
