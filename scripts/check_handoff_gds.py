#!/usr/bin/env python3
# ============================================================================
# check_handoff_gds.py : merged layout against the routed DEF
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as kdb


def read_def(path):
    with open(path, errors="replace") as text:
        body = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    die = tuple(int(value) / units for value in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body).groups())
    components = body[body.index("\nCOMPONENTS "):body.index("\nEND COMPONENTS")]
    masters = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
    pins = body[body.index("\nPINS "):body.index("\nEND PINS")]
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins, re.M))
    return die, masters, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", type=int, required=True)
    args = parser.parse_args()
    view = args.gds.rsplit("/", 1)[-1]

    def fail(message):
        sys.exit(f"{view}: {message}")

    die, masters, pins = read_def(args.def_path)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, not {args.top} alone")
    top = layout.top_cell()

    # Outline
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
        fail(f"outline {outline} um, the DEF's die is {die} um")
    print(f"{view}: top cell {args.top}, {box.width():.2f} by {box.height():.2f} um, as the DEF's die")

    # Cells placed in the top, vias aside, against the DEF's components
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        placed[name] += instance.size() if instance.is_regular_array() else 1
    if placed != masters:
        names = sorted(set(placed) | set(masters), key=lambda name: -abs(placed[name] - masters[name]))
        differences = [f"{name} {placed[name]} against {masters[name]}" for name in names
                       if placed[name] != masters[name]]
        fail(f"cells differ from the DEF's: {', '.join(differences[:5])}")
    empty = [name for name in placed if layout.cell(name).bbox().empty()]
    if empty:
        fail(f"cells without shapes: {', '.join(sorted(empty)[:5])}")
    macros = sum(count for name, count in placed.items() if name.startswith("RM_IHPSG13_"))
    if macros != args.macros:
        fail(f"{macros} SRAM instances, not {args.macros}")
    print(f"{view}: {sum(placed.values())} cells of {len(placed)} kinds, as in the DEF, {macros} of them SRAMs,"
          " none without shapes")

    # A label for each pin of the DEF
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text.string)
    missing = sorted(pins - labels)
    if missing:
        fail(f"{len(missing)} pins without a label, first {', '.join(missing[:5])}")
    print(f"{view}: a label on each of the DEF's {len(pins)} pins")


if __name__ == "__main__":
    main()
