#!/usr/bin/env python3
# ============================================================================
# pin_order.py : signal pin order by edge, as tables or a list
# ============================================================================

import argparse
import re
import sys

BEGIN = ".. Pin order from here on is written by scripts/pin_order.py from the routed DEF."
END = ".. End of the pin order."
EDGES = (("south", "west to east"), ("west", "south to north"), ("north", "west to east"),
         ("east", "south to north"))


def read_pins(path):
    with open(path, errors="replace") as text:
        body = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body).groups()]
    section = body[body.find("\nPINS"):body.find("END PINS")]
    pins = []
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+)(?: \+ USE (\S+))?", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if not match or not place or match.group(3) in ("POWER", "GROUND"):
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        pins.append((match.group(1), match.group(2).lower(), layer.group(1) if layer else "", x, y))
    return die, pins


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def runs(pins):
    """Consecutive bits of one bus, in order, joined into one row."""
    rows = []
    for name, direction, layer, position in pins:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if rows:
            last = rows[-1]
            if (bit is not None and last["base"] == base and last["last"] is not None
                    and last["direction"] == direction and last["layer"] == layer
                    and abs(bit - last["last"]) == 1
                    and (last["step"] in (0, bit - last["last"]))):
                last["step"] = bit - last["last"]
                last["last"] = bit
                last["end"] = position
                continue
        rows.append({"base": base, "first": bit, "last": bit, "step": 0, "direction": direction,
                     "layer": layer, "start": position, "end": position})
    return rows


def table(edge, order, pins):
    rows = runs(pins)
    lines = [f"On the {edge} edge, from {order}, the pins lie as follows.", "",
             f".. table:: Pins on the {edge} edge", ""]
    header = ("Pins", "Direction", "Layer", "From um", "To um", "Pitch um")
    cells = []
    for row in rows:
        name = row["base"] if row["first"] is None else (
            f"{row['base']}[{row['first']}]" if row["first"] == row["last"]
            else f"{row['base']}[{row['first']}:{row['last']}]")
        count = 1 if row["first"] is None else abs(row["last"] - row["first"]) + 1
        pitch = f"{(row['end'] - row['start']) / (count - 1):.2f}" if count > 1 else ""
        cells.append((name, row["direction"], row["layer"], f"{row['start']:.2f}", f"{row['end']:.2f}", pitch))
    widths = [max(len(header[index]), *(len(cell[index]) for cell in cells)) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("   " + " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for cell in cells:
        lines.append("   " + " ".join(text.ljust(width) for text, width in zip(cell, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def listing(by_edge):
    lines = []
    for edge, _ in EDGES:
        for position, name, direction, layer in sorted(by_edge[edge]):
            lines.append(f"{edge} {position:.3f} {name} {direction} {layer}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--doc")
    parser.add_argument("--list")
    args = parser.parse_args()
    if not args.doc and not args.list:
        sys.exit("pin_order: give --doc, --list or both")

    die, pins = read_pins(args.def_path)
    if not pins:
        sys.exit(f"pin_order: no signal pins in {args.def_path}")
    by_edge = {edge: [] for edge, _ in EDGES}
    for name, direction, layer, x, y in pins:
        edge = edge_of(die, x, y)
        position = x if edge in ("south", "north") else y
        by_edge[edge].append((position, name, direction, layer))

    # One line a pin, edge by edge in the order of the tables
    if args.list:
        with open(args.list, "w") as text:
            text.write("\n".join(listing(by_edge)) + "\n")
        print(f"pin_order: {len(pins)} signal pins listed in {args.list}")

    if not args.doc:
        return
    generated = [BEGIN, ""]
    for edge, order in EDGES:
        if not by_edge[edge]:
            continue
        ordered = [(name, direction, layer, position) for position, name, direction, layer in sorted(by_edge[edge])]
        generated += table(edge, order, ordered)
    generated.append(END)

    with open(args.doc) as text:
        document = text.read()
    if BEGIN not in document or END not in document:
        sys.exit(f"pin_order: {args.doc} lacks the lines that enclose the pin order")
    head = document[:document.index(BEGIN)]
    tail = document[document.index(END) + len(END):]
    with open(args.doc, "w") as text:
        text.write(head + "\n".join(generated) + tail)
    print(f"pin_order: {len(pins)} signal pins written into {args.doc}")


if __name__ == "__main__":
    main()
