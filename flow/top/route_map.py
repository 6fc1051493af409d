#!/usr/bin/env python3
"""Congestion map and spine section count of the top's global route."""

import argparse
import re
import struct
import zlib

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
SPINE_LAYERS = ("M4", "M6")
MACRO_BLOCKS = {"vnle_tile": ("M1", "M2", "M3", "M4", "M5", "M6"),
                "fakeregfile_32x46": ("M1", "M2", "M3", "M4"),
                "fakeregfile_128x64": ("M1", "M2", "M3", "M4")}
SPINE_SHARE = 0.60


def read_pitches(lef_path):
    pitches, layer = {}, None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "PITCH" and layer and re.fullmatch(r"M\d", layer):
                pitches[layer] = float(words[-2] if words[-1] == ";" else words[-1].rstrip(";"))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return pitches


def read_def(def_path, sizes):
    units, die, macros = 1000, None, []
    in_components = False
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components and words[0] == "-" and words[2] in sizes:
                at = words.index("(")
                x, y, orient = int(words[at + 1]), int(words[at + 2]), words[at + 4]
                width, height = sizes[words[2]]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((words[1], words[2], x, y, x + round(width * units), y + round(height * units)))
    return units, die, macros


def read_macro_sizes(lef_paths):
    sizes, macro = {}, None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_segments(path):
    nets, name, wires = {}, None, []
    with open(path) as segments:
        for line in segments:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                wires = []
            elif words[0] == ")":
                nets[name] = wires
            elif len(words) == 6 and words[0].lstrip("-").isdigit():
                x1, y1, layer1, x2, y2, layer2 = words
                if layer1 == layer2:
                    wires.append((layer1, int(x1), int(y1), int(x2), int(y2)))
            else:
                name = line.strip()
    return nets


def read_overflow(path):
    boxes = []
    with open(path) as report:
        for line in report:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                boxes.append(tuple(float(value) for value in found.groups()))
    return boxes


def gcell_size(nets):
    coordinates = sorted({wire[1] for wires in nets.values() for wire in wires[:4]})
    steps = [high - low for low, high in zip(coordinates, coordinates[1:]) if high > low]
    return min(steps), coordinates[0] % min(steps)


def colour(ratio):
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 120, 200)), (0.8, (60, 200, 80)),
             (0.95, (250, 220, 40)), (1.0, (250, 120, 20)), (1.2, (220, 20, 20))]
    if ratio <= 0:
        return stops[0][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--congestion-report", required=True)
    parser.add_argument("--adjustment", type=float, required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=3)
    arguments = parser.parse_args()

    pitches = read_pitches(arguments.tech_lef)
    sizes = read_macro_sizes(arguments.macro_lefs)
    units, die, macros = read_def(arguments.def_path, sizes)
    nets = read_segments(arguments.segments)
    overflow = read_overflow(arguments.congestion_report)
    size, origin = gcell_size(nets)
    origin -= size // 2
    columns = (die[2] - origin + size - 1) // size
    rows = (die[3] - origin + size - 1) // size

    # demand on the edge that leaves each gcell east or north, one track per net and layer
    demand = {direction: [[0] * columns for _ in range(rows)] for direction in ("h", "v")}
    for wires in nets.values():
        seen = set()
        for layer, x1, y1, x2, y2 in wires:
            column1, column2 = sorted(((x1 - origin) // size, (x2 - origin) // size))
            row1, row2 = sorted(((y1 - origin) // size, (y2 - origin) // size))
            if layer in HORIZONTAL and row1 == row2 and 0 <= row1 < rows:
                for column in range(max(column1, 0), min(column2, columns)):
                    seen.add(("h", layer, row1, column))
            elif layer in VERTICAL and column1 == column2 and 0 <= column1 < columns:
                for row in range(max(row1, 0), min(row2, rows)):
                    seen.add(("v", layer, row, column1))
        for direction, layer, row, column in seen:
            demand[direction][row][column] += 1

    # nominal capacity per gcell, without the layers that a macro blocks
    gcell_um = size / units
    blocked = {}
    for name, master, x1, y1, x2, y2 in macros:
        for row in range(max((y1 - origin) // size, 0), min((y2 - origin - 1) // size, rows - 1) + 1):
            for column in range(max((x1 - origin) // size, 0), min((x2 - origin - 1) // size, columns - 1) + 1):
                blocked.setdefault((row, column), set()).update(MACRO_BLOCKS[master])
    tiles = [macro for macro in macros if macro[1] == "vnle_tile"]

    def capacity(row, column, direction):
        layers = HORIZONTAL if direction == "h" else VERTICAL
        free = [layer for layer in layers if layer not in blocked.get((row, column), ())]
        if direction == "v" and "M7" in free:
            centre_x, centre_y = origin + column * size + size // 2, origin + row * size + size // 2
            over_tile = any(x1 <= centre_x < x2 and y1 <= centre_y < y2 for _, _, x1, y1, x2, y2 in tiles)
            if not over_tile:
                free.remove("M7")
        return sum(gcell_um / pitches[layer] * (1 - arguments.adjustment) for layer in free)

    # picture, north up
    scale = arguments.scale
    width, height = columns * scale, rows * scale
    pixels = [(0, 0, 0)] * (width * height)
    for row in range(rows):
        for column in range(columns):
            ratios = [demand[direction][row][column] / capacity(row, column, direction)
                      for direction in ("h", "v") if capacity(row, column, direction) > 0]
            rgb = colour(max(ratios) if ratios else 0.0)
            for dy in range(scale):
                line = (rows - 1 - row) * scale + dy
                for dx in range(scale):
                    pixels[line * width + column * scale + dx] = rgb
    for name, master, x1, y1, x2, y2 in macros:
        for x in range(x1, x2, size // 2):
            for y in (y1, y2 - 1):
                column, row = (x - origin) // size, (y - origin) // size
                if 0 <= column < columns and 0 <= row < rows:
                    pixels[((rows - 1 - row) * scale) * width + column * scale] = (200, 200, 200)
        for y in range(y1, y2, size // 2):
            for x in (x1, x2 - 1):
                column, row = (x - origin) // size, (y - origin) // size
                if 0 <= column < columns and 0 <= row < rows:
                    pixels[((rows - 1 - row) * scale) * width + column * scale] = (200, 200, 200)
    for x1, y1, x2, y2 in overflow:
        column, row = int((x1 * units - origin) // size), int((y1 * units - origin) // size)
        for dy in range(scale):
            for dx in range(scale):
                if 0 <= column < columns and 0 <= row < rows:
                    pixels[((rows - 1 - row) * scale + dy) * width + column * scale + dx] = (255, 0, 255)
    write_png(arguments.image, pixels, width, height)

    # spine section count: nets whose wires cross the middle of each tile column, and the worst gcell column
    tile_rows = sorted({(y1, y2) for _, _, x1, y1, x2, y2 in tiles})
    spine_bottom, spine_top = tile_rows[0][1], tile_rows[-1][0]
    band_um = (spine_top - spine_bottom) / units
    tracks = {layer: band_um / pitches[layer] for layer in SPINE_LAYERS}
    adjusted = sum(tracks.values()) * (1 - arguments.adjustment)
    columns_x = sorted({(x1, x2) for _, _, x1, y1, x2, y2 in tiles})
    lines = [f"spine: {band_um:.2f} um between the tile rows, gcell {gcell_um:.3f} um, "
             f"M4 {tracks['M4']:.0f} and M6 {tracks['M6']:.0f} tracks, {adjusted:.0f} after the adjustment of "
             f"{arguments.adjustment:g}, {SPINE_SHARE * adjusted:.0f} at {SPINE_SHARE:.0%}",
             "section  x_um     M2    M4    M6  M4+M6  of_adjusted  busiest_gcell_column"]
    for index, (x1, x2) in enumerate(columns_x):
        crossings = {layer: 0 for layer in HORIZONTAL}
        middle = (x1 + x2) // 2
        worst = {}
        for wires in nets.values():
            layers_here = set()
            for layer, wx1, wy1, wx2, wy2 in wires:
                if layer not in HORIZONTAL or not spine_bottom <= wy1 <= spine_top:
                    continue
                low, high = sorted((wx1, wx2))
                if low <= middle <= high and low < high:
                    layers_here.add(layer)
                for column in range(max(low, x1) // size, min(high, x2) // size + 1):
                    if low < high and layer in SPINE_LAYERS:
                        worst.setdefault(column, set()).add((layer, id(wires)))
            for layer in layers_here:
                crossings[layer] += 1
        spine_count = crossings["M4"] + crossings["M6"]
        busiest = max((len(found) for found in worst.values()), default=0)
        lines.append(f"{index:7d}  {middle / units:6.1f}  {crossings['M2']:5d} {crossings['M4']:5d} "
                     f"{crossings['M6']:5d}  {spine_count:5d}  {spine_count / adjusted:10.1%}  {busiest:6d}")
    lines.append(f"overflow: {len(overflow)} gcells in the router's report")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
