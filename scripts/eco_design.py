#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched ECO tree
# ============================================================================

import argparse
import json
import sys

MAX_RUNS = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the base")
    parser.add_argument("tree", help="folder of the patched tree, from the repository's root")
    parser.add_argument("additions", nargs="*", metavar="RUN:ADDED",
                        help="append run ADDED to the entry whose first run is RUN")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)

    # Sources
    tree = arguments.tree.rstrip("/")
    design["files"] = [f"{tree}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{tree}/{path}" for path in design["bench"]["files"]]

    # Run list
    entries = design["bench"]["plusargs"]
    for addition in arguments.additions:
        first, _, added = addition.partition(":")
        matches = [n for n, entry in enumerate(entries)
                   if entry.split()[0].removeprefix("+test=").split(",")[0] == first]
        if not added or len(matches) != 1:
            sys.exit(f"eco_design: no single entry starts with run {first} for {addition}")
        words = entries[matches[0]].split()
        words[0] = f"{words[0]},{added}"
        entries[matches[0]] = " ".join(words)
    if len(entries) > MAX_RUNS:
        sys.exit(f"eco_design: {len(entries)} bench entries, more than {MAX_RUNS}")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
