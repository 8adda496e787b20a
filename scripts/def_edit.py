#!/usr/bin/env python3
# ============================================================================
# def_edit.py : swap or move named pins in a DEF
# ============================================================================

import argparse
import re
import sys


# Two pins to swap, or one pin and its move in um along x and y
def read_edits(path):
    edits = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) == 3:
                try:
                    edits.append((words[0], float(words[1]), float(words[2])))
                except ValueError:
                    sys.exit(f"def_edit: {path}: '{line}' does not give a move in um")
            elif len(words) == 2:
                edits.append(tuple(words))
            else:
                sys.exit(f"def_edit: {path}: '{line}' names neither two pins nor a pin and a move")
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.def_file) as text:
        body = text.read()
    start = body.find("\nPINS ")
    end = body.find("\nEND PINS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_edit: {args.def_file} has no PINS section")
    section = body[start:end]

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", body)
    if not units:
        sys.exit(f"def_edit: {args.def_file} has no distance units")
    units = int(units.group(1))

    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for edit in read_edits(args.edits):
        names = edit if isinstance(edit[1], str) else edit[:1]
        texts = {}
        for name in names:
            statement = re.search(r"\n\s*- %s \+ NET .*?;" % re.escape(name), section, re.S)
            if not statement or not place.search(statement.group(0)):
                sys.exit(f"def_edit: no placed pin {name} in {args.def_file}")
            texts[name] = statement.group(0)
        places = {name: place.search(text).group(0) for name, text in texts.items()}

        if len(names) == 2:
            first, second = names
            changed = {first: place.sub(lambda match: places[second], texts[first], count=1),
                       second: place.sub(lambda match: places[first], texts[second], count=1)}
            print(f"def_edit: {first} and {second} swapped")
        else:
            name, dx, dy = edit
            def moved(match):
                x = int(match.group(2)) + round(dx * units)
                y = int(match.group(3)) + round(dy * units)
                return f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}"
            changed = {name: place.sub(moved, texts[name], count=1)}
            print(f"def_edit: {name} moved by {dx} um, {dy} um")

        for name in names:
            section = section.replace(texts[name], changed[name], 1)

    with open(args.output, "w") as text:
        text.write(body[:start] + section + body[end:])


if __name__ == "__main__":
    main()
