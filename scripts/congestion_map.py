#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of the global route's crowded gcells
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (20, 20, 20)
CORE = (60, 60, 60)
MACRO = (70, 110, 160)
SCALE = ((0.5, None), (0.7, (60, 160, 90)), (0.9, (255, 230, 60)), (1.0, (255, 140, 0)),
         (1.25, (230, 20, 20)), (99.0, (255, 0, 255)))

# Routing grid of the flow's tracks
GCELL = 7.2
HORIZONTAL = {"Metal1": 0.42, "Metal3": 0.42, "Metal5": 0.42}
VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}
UNDER_MACROS = ("Metal1", "Metal2", "Metal3", "Metal4")


def read_def(path):
    """Die box and placed blocks of a DEF, in microns."""
    units = 1000.0
    die = None
    blocks = []
    macros = set()
    with open(path, errors="replace") as text:
        body = text.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", body)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if match:
        die = [int(value) / units for value in match.groups()]
    components = body[body.find("COMPONENTS"):body.find("END COMPONENTS")]
    for entry in components.split(";"):
        match = re.search(r"- (\S+) (RM_IHPSG13_\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            blocks.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
            macros.add(match.group(2))
    return die, blocks, macros


def macro_sizes(lef_paths, names):
    sizes = {}
    for path in lef_paths:
        with open(path, errors="replace") as text:
            body = text.read()
        for name in names:
            match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(name), body, re.S)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_congestion(path):
    """Crowded gcells as (x1, y1, x2, y2, usage over capacity)."""
    cells = []
    usage = capacity = None
    with open(path, errors="replace") as text:
        for line in text:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and capacity is not None:
                box = [float(value) for value in match.groups()]
                cells.append(box + [usage / max(capacity, 1)])
                usage = capacity = None
    return cells


def read_adjustments(path):
    adjustments = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", line)
            if match:
                adjustments[match.group(1)] = float(match.group(2))
    return adjustments


def read_segments(path):
    """Gcells that each net crosses along each direction."""
    along = {"H": {}, "V": {}}
    net_cells = {"H": set(), "V": set()}

    def flush():
        for direction in along:
            for cell in net_cells[direction]:
                along[direction][cell] = along[direction].get(cell, 0) + 1
            net_cells[direction].clear()

    with open(path) as text:
        for line in text:
            parts = line.split()
            if len(parts) != 6:
                if len(parts) == 1 and parts[0] not in "()":
                    flush()
                continue
            x1, y1, layer1, x2, y2, layer2 = parts
            if layer1 != layer2:
                continue
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in (x1, y1, x2, y2))
            if y1 == y2 and layer1 in HORIZONTAL:
                row = int(y1 // GCELL)
                for column in range(int(min(x1, x2) // GCELL), int(max(x1, x2) // GCELL) + 1):
                    net_cells["H"].add((column, row))
            elif x1 == x2 and layer1 in VERTICAL:
                column = int(x1 // GCELL)
                for row in range(int(min(y1, y2) // GCELL), int(max(y1, y2) // GCELL) + 1):
                    net_cells["V"].add((column, row))
    flush()
    return along


def usage_cells(segments, adjustments, macro_boxes):
    """Crowded gcells as (x1, y1, x2, y2, nets over tracks)."""
    along = read_segments(segments)

    def capacity(layers, column, row):
        x, y = (column + 0.5) * GCELL, (row + 0.5) * GCELL
        covered = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macro_boxes)
        return sum(GCELL / pitch * (1.0 - adjustments.get(layer, 0.0))
                   for layer, pitch in layers.items() if not (covered and layer in UNDER_MACROS))

    cells = []
    for direction, layers in (("H", HORIZONTAL), ("V", VERTICAL)):
        for (column, row), nets in along[direction].items():
            # Wires that end on a macro's pins inside its outline are pin
            # access, which the tracks over the macro do not carry.
            tracks = capacity(layers, column, row)
            if not tracks:
                continue
            ratio = nets / tracks
            cells.append([column * GCELL, row * GCELL, (column + 1) * GCELL, (row + 1) * GCELL, ratio])
    return cells


def colour(ratio):
    for limit, rgb in SCALE:
        if ratio < limit:
            return rgb
    return SCALE[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", help="the global router's report of crowded gcells")
    parser.add_argument("--segments", help="the global routes, judged against the tracks")
    parser.add_argument("--adjustments", default="flow/global_route.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die, blocks, names = read_def(args.def_path)
    if die is None:
        sys.exit(f"congestion_map: no die area in {args.def_path}")
    sizes = macro_sizes(args.lef, names)
    macro_boxes = [(x, y, x + sizes.get(name, (0, 0))[0], y + sizes.get(name, (0, 0))[1]) for name, x, y in blocks]
    if args.segments:
        cells = usage_cells(args.segments, read_adjustments(args.adjustments), macro_boxes)
    elif args.congestion:
        cells = read_congestion(args.congestion)
    else:
        sys.exit("congestion_map: give --segments or --congestion")

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (args.width * height))

    def fill(x1, y1, x2, y2, rgb):
        column1 = max(0, int((x1 - die[0]) * scale))
        column2 = min(args.width, max(column1 + 1, int((x2 - die[0]) * scale)))
        row1 = max(0, int((die[3] - y2) * scale))
        row2 = min(height, max(row1 + 1, int((die[3] - y1) * scale)))
        for row in range(row1, row2):
            start = (row * args.width + column1) * 3
            pixels[start:start + (column2 - column1) * 3] = bytes(rgb) * (column2 - column1)

    fill(*die, CORE)
    for name, x, y in blocks:
        width, tall = sizes.get(name, (0.0, 0.0))
        fill(x, y, x + width, y + tall, MACRO)
    for x1, y1, x2, y2, ratio in sorted(cells, key=lambda cell: cell[4]):
        if colour(ratio):
            fill(x1, y1, x2, y2, colour(ratio))
    write_png(args.png, args.width, height, pixels)

    worst = max(cells, key=lambda cell: cell[4]) if cells else None
    crowded = sum(1 for cell in cells if cell[4] >= 0.9)
    print(f"congestion_map: {crowded} gcell sides at 90% of their tracks or more", end="")
    if worst:
        print(f", worst {100 * worst[4]:.0f}% at ({worst[0]:.1f}, {worst[1]:.1f}) um", end="")
    print(f", written to {args.png}")


if __name__ == "__main__":
    main()
