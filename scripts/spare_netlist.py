#!/usr/bin/env python3
# ============================================================================
# spare_netlist.py : netlist copy for proofs across spare cells
# ============================================================================

import argparse
import re
import sys


def instances(text):
    """Instance names of a netlist, as written: plain or escaped."""
    return re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="lines of spare instance and RTL register")
    parser.add_argument("--reference", required=True, help="netlist whose register names are taken")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.reference) as text:
        reference = [plain(name) for name in instances(text.read())]
    with open(args.netlist) as text:
        body = text.read()
    present = {plain(name) for name in instances(body)}

    renames = []
    with open(args.map) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            spare, register = line.split()
            if spare not in present:
                sys.exit(f"rename_registers: {spare} is not in {args.netlist}")
            found = [name for name in reference if name == register or name.startswith(register + "$")]
            if len(found) != 1:
                sys.exit(f"rename_registers: {len(found)} registers of {args.reference} are named {register}")
            renames.append((spare, found[0]))

    # A spare flip-flop still tied low is unused. Its output reaches only the
    # next scan link, which scan_en at 0 ignores, so it goes, with its
    # output held at 0, and the proof pairs every remaining register. A spare
    # clock gate's enable flip-flop loads only 0 too, and its output held at 0
    # keeps the unused spares' gates shut, as they are after the first edge.
    used = {spare for spare, register in renames}
    block = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(spare_\w+)\s*\((.*?)\);\n", re.M | re.S)
    ties = set(re.findall(r"^\s*sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\((\S+?)\)\);", body, re.M))
    held = []

    def drop(match):
        name, pins = match.group(2), dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if name in used or pins.get("D") not in ties:
            return match.group(0)
        if pins.get("Q"):
            held.append(pins["Q"])
        return ""

    body = block.sub(drop, body)
    end = body.rindex("endmodule")
    body = body[:end] + "".join(f" assign {net} = 1'b0;\n" for net in held) + body[end:]
    print(f"{len(held)} unused spare flip-flops left out, {len(renames)} renamed")

    for spare, register in renames:
        pattern = re.compile(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(spare), re.M)
        body, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), body)
        if count != 1:
            sys.exit(f"rename_registers: {spare} is declared {count} times")
        print(f"{spare} -> {register}")

    with open(args.output, "w") as text:
        text.write(body)


if __name__ == "__main__":
    main()
