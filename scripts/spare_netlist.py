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

    # A spare clock gate whose enable flip-flop went is shut for good, so it
    # goes too, with its output held at 0. A gate that the change opened has
    # its enable on a tie-high cell, and with scan_en at 0 it passes its
    # clock, so a wire stands in for it and the proof pairs the spares
    # behind it with the RTL's registers. The first step of the proof, with
    # registers free, covers the gate itself.
    gate = re.compile(r"^\s*sg13g2_slgcp_1\s+(spare_clock_\w+_gate)\s*\((.*?)\);\n", re.M | re.S)
    held_nets = set(held)
    highs = set(re.findall(r"^\s*sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\((\S+?)\)\);", body, re.M))
    opened = []

    def drop_gate(match):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        if pins.get("GATE") in highs:
            opened.append((pins["GCLK"], pins["CLK"]))
            return ""
        if pins.get("GATE") not in held_nets:
            return match.group(0)
        held.append(pins["GCLK"])
        return ""

    flops = len(held)
    body = gate.sub(drop_gate, body)
    print(f"{len(held) - flops} shut spare clock gates left out, {len(opened)} opened ones wired through")
    end = body.rindex("endmodule")
    body = (body[:end] + "".join(f" assign {net} = 1'b0;\n" for net in held)
            + "".join(f" assign {gclk} = {clk};\n" for gclk, clk in opened) + body[end:])
    print(f"{flops} unused spare flip-flops left out, {len(renames)} renamed")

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
