#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py : tie named cell pins of a netlist to constants
# ============================================================================

import argparse
import re
import sys


def read_edits(path):
    edits = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            instance, pin, value = line.split()
            if value not in ("0", "1"):
                sys.exit(f"netlist_edit: {path}: value {value} of {instance}/{pin} is not 0 or 1")
            edits.append((instance, pin, value))
    return edits


def instance_pattern(instance):
    """The instance as the netlist writes it, plain or escaped."""
    plain = re.escape(instance)
    escaped = re.escape("\\" + instance.replace("\\", "") + " ")
    return re.compile(r"^\s*\S+\s+(?:%s|%s)\s*\(" % (escaped, plain + r"\b"), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as text:
        netlist = text.read()
    for instance, pin, value in read_edits(args.edits):
        match = instance_pattern(instance).search(netlist)
        if not match:
            sys.exit(f"netlist_edit: no instance {instance} in {args.netlist}")
        end = netlist.index(");", match.end())
        body = netlist[match.end():end]
        connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
        if not connection.search(body):
            sys.exit(f"netlist_edit: {instance} has no pin {pin} in {args.netlist}")
        body = connection.sub(".%s(1'b%s)" % (pin, value), body, count=1)
        netlist = netlist[:match.end()] + body + netlist[end:]
        print(f"netlist_edit: {instance}/{pin} tied to {value}")
    with open(args.output, "w") as text:
        text.write(netlist)


if __name__ == "__main__":
    main()
