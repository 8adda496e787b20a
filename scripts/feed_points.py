#!/usr/bin/env python3
# ============================================================================
# feed_points.py : supply feed points under the chip's TopMetal2 straps
# ============================================================================

import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")
PIN_LAYER = "TopMetal1"


def read_supply_pins(path):
    """Upright TopMetal1 shapes of each supply pin, as (x1, y1, x2, y2) in um."""
    with open(path, errors="replace") as text:
        body = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    pins = body[body.find("\nPINS"):body.find("END PINS")]
    shapes = {supply: [] for supply in SUPPLIES}
    for entry in pins.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match or match.group(2) not in SUPPLIES:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            continue
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        for rect in re.finditer(r"\+ LAYER %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % PIN_LAYER, entry):
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            box = ((origin_x + x1) / units, (origin_y + y1) / units, (origin_x + x2) / units, (origin_y + y2) / units)
            if box[3] - box[1] > box[2] - box[0]:
                shapes[match.group(2)].append(box)
    return shapes


def strap_rows(bottom, top, pitch, phase):
    """Centre lines of one net's TopMetal2 straps across the block."""
    rows = []
    y = bottom + phase * pitch
    while y < top:
        rows.append(round(y, 3))
        y += pitch
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="TopMetal2 strap pitch of each net, um")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--vsrc", help="the same points for the router's drop analysis, net by net")
    args = parser.parse_args()

    shapes = read_supply_pins(args.def_path)
    for supply in SUPPLIES:
        if not shapes[supply]:
            sys.exit(f"feed_points: {supply} has no upright {PIN_LAYER} pin in {args.def_path}")

    # VDD straps lie a quarter pitch above the pins' lower end, VSS straps
    # half a pitch above those.
    bottom = min(box[1] for boxes in shapes.values() for box in boxes)
    top = max(box[3] for boxes in shapes.values() for box in boxes)
    phases = {"VDD": 0.25, "VSS": 0.75}

    points = {}
    for supply in SUPPLIES:
        points[supply] = []
        for y in strap_rows(bottom, top, args.pitch, phases[supply]):
            for box in sorted(shapes[supply]):
                if box[1] <= y <= box[3]:
                    points[supply].append((round((box[0] + box[2]) / 2, 3), y))

    with open(args.toml, "w") as toml:
        toml.write(f"# Feed points where TopMetal2 straps {args.pitch:g} um apart cross the {PIN_LAYER} supply pins\n")
        toml.write("[power]\n")
        for supply in SUPPLIES:
            entries = ", ".join(f'["{PIN_LAYER}", {x}, {y}]' for x, y in points[supply])
            toml.write(f"sources.{supply} = [{entries}]\n")
    if args.vsrc:
        for supply in SUPPLIES:
            with open(f"{args.vsrc}.{supply}", "w") as vsrc:
                for x, y in points[supply]:
                    vsrc.write(f"{x}, {y}, 2.2, {1.2 if supply == 'VDD' else 0.0}\n")

    for supply in SUPPLIES:
        print(f"feed_points: {supply}: {len(shapes[supply])} pins, {len(points[supply])} feed points "
              f"at a {args.pitch:g} um strap pitch")


if __name__ == "__main__":
    main()
