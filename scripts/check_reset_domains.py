#!/usr/bin/env python3
# ============================================================================
# check_reset_domains.py : asynchronous resets against their clock domains
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Clocks, resets and cells
# ----------------------------------------------------------------------------

DOMAINS = {"core_clk": "core_rst_n", "fabric_clk": "fabric_rst_n"}
HELD_LOW = ("test_mode", "scan_en")

ASYNC_INPUTS = {
    "$dff":    (),
    "$dffe":   (),
    "$adff":   ("ARST",),
    "$adffe":  ("ARST",),
    "$aldff":  ("ALOAD", "AD"),
    "$aldffe": ("ALOAD", "AD"),
    "$dffsr":  ("SET", "CLR"),
    "$dffsre": ("SET", "CLR"),
}
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MACRO_OUTPUTS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": {"A_DOUT": "A_CLK"},
    "RM_IHPSG13_1P_512x64_c2_bm_bist": {"A_DOUT": "A_CLK"},
    "RM_IHPSG13_2P_256x32_c2_bm_bist": {"A_DOUT": "A_CLK", "B_DOUT": "B_CLK"},
}
# Input pins of one port of a kit SRAM, named after the port's letter
PORT_INPUTS = ("MEN", "WEN", "ADDR", "DIN", "BM")
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bwmux", "$mux", "$pmux"}
WHOLE_WORD = {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_not", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$bmux", "$demux",
}


def fail(message):
    print(f"FAIL: {message}")
    print("RESET DOMAINS FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

def elaborate(files, top, liberty, work):
    for path in files + liberty:
        if not os.path.isfile(path):
            fail(f"input {path} is missing")

    netlist = os.path.join(work, f"{top}.json")
    log = os.path.join(work, f"{top}.log")
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [
        f"read_slang --top {top} --ignore-assertions --no-implicit-memories {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        errors = [line.rstrip() for line in open(log) if "error" in line.lower()]
        fail(f"elaboration of {top} failed, see {log}\n" + "\n".join(errors[:10]))
    modules = json.load(open(netlist))["modules"]
    if top not in modules:
        fail(f"no module {top} in {netlist}")
    return modules[top]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name, None, 0)
        for name in HELD_LOW:
            for bit in self.ports.get(name, {}).get("bits", []):
                self.driver[bit] = ("low", name, None, 0)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, port, index)

    def value(self, bit):
        if isinstance(bit, str):
            return bit
        if self.driver.get(bit, ("",))[0] == "low":
            return "0"
        return None

    def fan_in(self, cell, index):
        """Input bits that one output bit of a combinational cell depends on."""
        kind = cell["type"]
        pins = cell["connections"]
        if kind in WHOLE_WORD:
            return [bit for port, bits in pins.items() if port != "Y" for bit in bits]
        if kind not in BITWISE:
            return None

        width = len(pins["Y"])
        if kind == "$mux":
            select = self.value(pins["S"][0])
            if select == "0":
                return [pins["A"][index]]
            if select == "1":
                return [pins["B"][index]]
            return [pins["A"][index], pins["B"][index], pins["S"][0]]
        if kind == "$pmux":
            bits = [pins["A"][index]] + pins["S"]
            for case, select in enumerate(pins["S"]):
                if self.value(select) != "0":
                    bits.append(pins["B"][case * width + index])
            return bits
        if kind == "$bwmux":
            return [pins["A"][index], pins["B"][index], pins["S"][index]]

        bits = []
        for port in ("A", "B"):
            if port not in pins:
                continue
            signed = int(cell["parameters"].get(f"{port}_SIGNED", "0"), 2)
            if index < len(pins[port]):
                bits.append(pins[port][index])
            elif signed:
                bits.append(pins[port][-1])
        return bits

    def sources(self, bits):
        """Ports and sequential cells that reach the bits through logic alone."""
        found = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            kind, name, port, index = self.driver.get(bit, ("undriven", str(bit), None, 0))
            if kind == "port":
                found.add(("port", name))
            elif kind == "undriven":
                found.add(("undriven", f"net bit {name}"))
            elif kind == "cell":
                cell = self.cells[name]
                if cell["type"] in ASYNC_INPUTS:
                    found.add(("flop", name))
                elif cell["type"] in MACRO_OUTPUTS:
                    found.add(("macro", (name, port)))
                else:
                    fan_in = self.fan_in(cell, index)
                    if fan_in is None:
                        found.add(("unknown", name))
                    else:
                        stack.extend(fan_in)
        return found

    def clock(self, bit):
        """Top clock port behind a clock pin, through clock gates only."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            kind, name, _, _ = self.driver.get(bit, ("undriven", None, None, 0))
            if kind == "port":
                return name if name in DOMAINS else None
            if kind != "cell" or self.cells[name]["type"] not in CLOCK_GATES:
                return None
            clock_pin, _ = CLOCK_GATES[self.cells[name]["type"]]
            bit = self.cells[name]["connections"][clock_pin][0]
        return None


def group_name(cell_name):
    return re.sub(r"\[\d+(:\d+)?\]", "[*]", cell_name.replace("$driver$", ""))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json, or one SystemVerilog file with --single")
    parser.add_argument("top")
    parser.add_argument("--single", action="store_true", help="the design argument is one source file")
    parser.add_argument("--liberty", action="append", default=[], help="blackbox views of kit cells and macros")
    parser.add_argument("--work", default="build/reset_domains", help="folder for the elaborated netlist")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"input {arguments.design} is missing")
    if arguments.single:
        files = [arguments.design]
    else:
        root = os.path.dirname(os.path.abspath(arguments.design))
        try:
            files = [os.path.join(root, path) for path in json.load(open(arguments.design))["files"]]
        except (ValueError, KeyError) as error:
            fail(f"{arguments.design} holds no file list ({error})")

    os.makedirs(arguments.work, exist_ok=True)
    netlist = Netlist(elaborate(files, arguments.top, arguments.liberty, arguments.work))

    # Cell kinds and clocks
    problems = []
    domain = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in ASYNC_INPUTS:
            domain[name] = netlist.clock(cell["connections"]["CLK"][0])
        elif kind in MACRO_OUTPUTS:
            for output, clock_pin in MACRO_OUTPUTS[kind].items():
                domain[(name, output)] = netlist.clock(cell["connections"][clock_pin][0])
        elif kind not in CLOCK_GATES and kind not in BITWISE and kind not in WHOLE_WORD:
            source = cell.get("attributes", {}).get("src", "no source")
            problems.append(f"{group_name(name)} ({source}) is a {kind}, a cell type this check does not know")
    for key, clock in domain.items():
        if clock is None:
            name = key if isinstance(key, str) else f"{key[0]}.{key[1]}"
            problems.append(f"clock of {group_name(name)} is neither core_clk nor fabric_clk")

    # Asynchronous reset cones
    flops = [name for name, cell in netlist.cells.items() if cell["type"] in ASYNC_INPUTS]
    cone = {}
    for name in flops:
        cell = netlist.cells[name]
        bits = [bit for port in ASYNC_INPUTS[cell["type"]] for bit in cell["connections"][port]]
        cone[name] = netlist.sources(bits)

    # Own reset synchronizers. A flop belongs when its reset comes from its
    # domain's pin alone and its data is a constant or a flop already in.
    synchronizer = set()
    growing = True
    while growing:
        growing = False
        for name in flops:
            pin = DOMAINS.get(domain[name])
            if name in synchronizer or cone[name] != {("port", pin)}:
                continue
            data = [netlist.driver.get(bit) for bit in netlist.cells[name]["connections"]["D"]
                    if not isinstance(bit, str)]
            if all(driver and driver[0] == "cell" and driver[1] in synchronizer for driver in data):
                synchronizer.add(name)
                growing = True

    # Foreign sources. A flop whose own reset is foreign passes that source
    # on, because its output then changes without its clock.
    faults = {}

    def foreign(name, trail=()):
        if name in faults:
            return faults[name]
        if name in trail:
            return set()
        own = domain[name]
        found = set()
        for kind, source in cone[name]:
            if kind == "port" and source == DOMAINS.get(own):
                if name not in synchronizer:
                    found.add((f"{source} outside its reset synchronizer", None))
            elif kind == "port":
                found.add((source, None))
            elif kind in ("undriven", "unknown"):
                found.add((f"{kind} {group_name(source)}", None))
            elif kind == "macro" and domain[source] != own:
                found.add((f"{group_name(source[0])}.{source[1]} of {domain[source]}", None))
            elif kind == "flop" and domain[source] != own:
                found.add((f"{group_name(source)} of {domain[source]}", None))
            elif kind == "flop":
                for origin, _ in foreign(source, trail + (name,)):
                    found.add((origin, group_name(source)))
        faults[name] = found
        return found

    # Data that crosses through a memory. Where one port of a macro writes
    # and another port is clocked by the other domain, the reading side
    # trusts what the writing side publishes at its clock edges. Every
    # flip-flop that drives the writing port's inputs must then change at an
    # edge of its clock alone: none may be cleared by a reset whose
    # assertion reaches it without an edge. So must every flip-flop that
    # loads one of those, through its data or its clock gate's enable, so
    # that a reset cannot change what the port is loaded with just before
    # an edge.
    edge_faults = []
    edge_ports = []
    edge_flops = set()

    def loaders(name):
        """Flip-flops that reach the data input or the clock gate enables of a flop."""
        cell = netlist.cells[name]
        bits = list(cell["connections"].get("D", [])) + list(cell["connections"].get("EN", []))
        bit = cell["connections"]["CLK"][0]
        seen = set()
        while bit not in seen:
            seen.add(bit)
            kind, gate, _, _ = netlist.driver.get(bit, ("undriven", None, None, 0))
            if kind != "cell" or netlist.cells[gate]["type"] not in CLOCK_GATES:
                break
            clock_pin, _ = CLOCK_GATES[netlist.cells[gate]["type"]]
            pins = netlist.cells[gate]["connections"]
            bits += [b for pin, value in pins.items() if pin not in (clock_pin, "GCLK") for b in value]
            bit = pins[clock_pin][0]
        return {source for kind, source in netlist.sources(bits) if kind == "flop"}

    def unclocked(name, trail=()):
        """Origin of a change of the flop's output without its clock, or None."""
        if name in trail:
            return None
        for kind, source in sorted(cone[name], key=str):
            if kind == "port":
                return source
            if kind in ("undriven", "unknown"):
                return f"{kind} {group_name(source)}"
            if kind == "macro":
                return f"{group_name(source[0])}.{source[1]}"
            if kind == "flop":
                origin = unclocked(source, trail + (name,))
                if origin is not None:
                    return f"{origin} through {group_name(source)}"
        return None

    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] not in MACRO_OUTPUTS:
            continue
        pins = cell["connections"]
        letters = [pin[0] for pin in pins if len(pin) == 5 and pin.endswith("_CLK") and pin[0].isupper()
                   and not pin.startswith(("A_BIST", "B_BIST"))]
        clocks = {letter: netlist.clock(pins[f"{letter}_CLK"][0]) for letter in letters}
        for letter in letters:
            write_enable = pins.get(f"{letter}_WEN", [])
            if not write_enable or all(bit == "0" or netlist.value(bit) == "0" for bit in write_enable):
                continue
            readers = {clock for other, clock in clocks.items() if other != letter and clock != clocks[letter]}
            if not readers:
                continue
            bits = [bit for suffix in PORT_INPUTS for bit in pins.get(f"{letter}_{suffix}", [])]
            drivers = {source for kind, source in netlist.sources(bits) if kind == "flop"}
            edge_ports.append(f"{group_name(name)}.{letter}")
            for driver in sorted(drivers):
                edge_flops.add(driver)
                edge_flops.update(loaders(driver))
                for source, role in [(driver, "drives")] + [(loader, f"loads {group_name(driver)}, which drives")
                                                            for loader in sorted(loaders(driver))]:
                    origin = unclocked(source)
                    if origin is not None:
                        edge_faults.append(
                            f"{group_name(source)} {role} write port {letter} of {group_name(name)}, read on "
                            f"{', '.join(sorted(readers))}, and is cleared without a {clocks[letter]} edge, "
                            f"from {origin}")

    groups = defaultdict(int)
    for name in flops:
        if domain[name] is None:
            continue
        found = foreign(name)
        if found:
            key = (domain[name], group_name(name), "\n".join(sorted(
                f"      from {origin}" + (f" through {through}" if through else "") for origin, through in found)))
            groups[key] += len(netlist.cells[name]["connections"]["Q"])

    # Report
    for clock in DOMAINS:
        count = sum(len(netlist.cells[name]["connections"]["Q"]) for name in flops if domain[name] == clock)
        members = sorted({group_name(name) for name in synchronizer if domain[name] == clock})
        print(f"{clock:<12} {count:>6} flip-flops   reset synchronizer: {', '.join(members) or 'none'}")

    bits = sum(len(netlist.cells[name]["connections"]["Q"]) for name in edge_flops)
    print(f"write ports read in another domain: {len(edge_ports)}, "
          f"{bits} flip-flop bits that drive or load them")
    for problem in problems:
        print(f"FAIL: {problem}")
    for fault in sorted(set(edge_faults)):
        print(f"FAULT write port: {fault}")
    for (clock, group, origins), bits in sorted(groups.items()):
        print(f"FAULT {clock:<11} {bits:>4}  {group}")
        print(origins)

    if problems or groups or edge_faults:
        print(f"{len(groups)} faulty groups, {len(set(edge_faults))} write-port faults, "
              f"{len(problems)} other failures")
        print("RESET DOMAINS FAIL")
        sys.exit(1)
    print("RESET DOMAINS PASS")


if __name__ == "__main__":
    main()
