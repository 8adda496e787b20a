#!/usr/bin/env python3
# ============================================================================
# layer_diff.py : routed shapes that differ between two DEFs, by layer
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict


def shapes(path):
    """Wire segments and vias of every net and special net, by layer."""
    by_layer = defaultdict(Counter)
    section = None
    net = None
    with open(path) as text:
        statement = ""
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            body, statement = statement, ""
            match = re.match(r"\s*-\s+(\S+)", body)
            if not match:
                continue
            net = match.group(1)
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", body)[1:]:
                tokens = part.replace(";", " ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", part)
                via = [token for token in tokens[1:] if re.match(r"^[A-Za-z]\w*$", token) and token not in
                       ("RECT", "MASK", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE",
                        "FILLWIRE", "DRCFILL", "BLOCKAGEWIRE", "PADRING", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL")]
                by_layer[layer][(net, part.strip())] += 1
                for name in via:
                    cut = re.match(r"^(Cont|Via\d|TopVia\d)", name)
                    if cut:
                        by_layer[cut.group(1)][(net, name, tuple(points[-1:]))] += 1
    return by_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, second = shapes(args.first), shapes(args.second)
    layers = sorted(set(first) | set(second))
    if not layers:
        sys.exit(f"layer_diff: no routed shapes in {args.first} or {args.second}")
    print(f"{'layer':12s} {'shapes':>10s} {'removed':>9s} {'added':>9s}")
    for layer in layers:
        removed = sum((first[layer] - second[layer]).values())
        added = sum((second[layer] - first[layer]).values())
        print(f"{layer:12s} {sum(first[layer].values()):10d} {removed:9d} {added:9d}")


if __name__ == "__main__":
    main()
