#!/usr/bin/env python3
# ============================================================================
# def_edit.py : swap the places of named pins in a DEF
# ============================================================================

import argparse
import re
import sys


def read_edits(path):
    pairs = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit(f"def_edit: {path}: '{line}' does not name two pins")
            pairs.append(tuple(words))
    return pairs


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

    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for first, second in read_edits(args.edits):
        found = {}
        for name in (first, second):
            statement = re.search(r"\n\s*- %s \+ NET .*?;" % re.escape(name), section, re.S)
            if not statement or not place.search(statement.group(0)):
                sys.exit(f"def_edit: no placed pin {name} in {args.def_file}")
            found[name] = statement
        texts = {name: statement.group(0) for name, statement in found.items()}
        places = {name: place.search(text).group(0) for name, text in texts.items()}
        swapped = {first: place.sub(lambda match: places[second], texts[first], count=1),
                   second: place.sub(lambda match: places[first], texts[second], count=1)}
        for name in (first, second):
            section = section.replace(texts[name], swapped[name], 1)
        print(f"def_edit: {first} and {second} swapped")

    with open(args.output, "w") as text:
        text.write(body[:start] + section + body[end:])


if __name__ == "__main__":
    main()
