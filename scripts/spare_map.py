#!/usr/bin/env python3
# ============================================================================
# spare_map.py : placement picture with the spare islands marked
# ============================================================================

import argparse
import re
import struct
import zlib

COLOURS = {
    "background": (16, 16, 16),
    "core": (40, 40, 48),
    "macro": (90, 90, 110),
    "cell": (120, 170, 120),
    "region": (60, 80, 130),
    "grant": (255, 220, 0),
    "engine": (255, 120, 0),
    "spare": (230, 40, 40),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    scale, die, rows, regions, cells = 1000.0, None, [], [], []
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y = float(words[3]) / scale, float(words[4]) / scale
                count, step = int(words[7]), float(words[11]) / scale
                rows.append((x, y, x + count * step, y + 3.78))
            elif words[0] in ("REGIONS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "REGIONS" and words[0] == "-":
                numbers = [float(word) / scale for word in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for word in word]
                regions.append(tuple(numbers[:4]))
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match and words[2] in sizes:
                    x, y = float(match.group(1)) / scale, float(match.group(2)) / scale
                    width, height = sizes[words[2]]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells.append((words[1], words[2], (x, y, x + width, y + height)))
    return die, rows, regions, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("png")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, rows, regions, cells = read_def(args.def_file, sizes)
    scale = args.width / (die[2] - die[0])
    width, height = args.width, int(round((die[3] - die[1]) * scale))
    pixels = [[COLOURS["background"]] * width for _ in range(height)]
    density = [[0.0] * width for _ in range(height)]

    def fill(box, colour, grow=0):
        x1 = max(0, int((box[0] - die[0]) * scale) - grow)
        x2 = min(width - 1, int((box[2] - die[0]) * scale) + grow)
        y1 = max(0, int((box[1] - die[1]) * scale) - grow)
        y2 = min(height - 1, int((box[3] - die[1]) * scale) + grow)
        for y in range(y1, y2 + 1):
            row = pixels[height - 1 - y]
            for x in range(x1, x2 + 1):
                row[x] = colour

    for box in rows:
        fill(box, COLOURS["core"])
    for box in regions:
        fill(box, COLOURS["region"])
    for name, master, box in cells:
        if master.startswith("RM_"):
            fill(box, COLOURS["macro"])
        elif not master.startswith("sg13g2_fill") and not name.startswith("spare_"):
            x = min(width - 1, int(((box[0] + box[2]) / 2 - die[0]) * scale))
            y = min(height - 1, int(((box[1] + box[3]) / 2 - die[1]) * scale))
            density[height - 1 - y][x] += (box[2] - box[0]) * (box[3] - box[1])
    pixel_area = 1.0 / (scale * scale)
    for y in range(height):
        for x in range(width):
            if density[y][x] > 0:
                share = min(1.0, density[y][x] / pixel_area)
                base = pixels[y][x]
                pixels[y][x] = tuple(int(b + (c - b) * share) for b, c in zip(base, COLOURS["cell"]))
    islands = 0
    for name, master, box in cells:
        if name.startswith("spare_"):
            kind = "grant" if name.startswith("spare_a") else "engine" if name.startswith("spare_e") else "spare"
            fill(box, COLOURS[kind], grow=1)
            islands += 1
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height} pixels, {len(cells)} cells, {islands} spare cells marked")


if __name__ == "__main__":
    main()
