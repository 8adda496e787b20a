#!/usr/bin/env python3
# ============================================================================
# power_analysis.py : workload power by kind, unit, register and clock
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("core_clk", "fabric_clk")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_(\d+)$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
REPAIR_NAME = re.compile(r"^(hold|fanout|load_slew|rebuffer|split|input|output|max_cap|max_length|wire|remap|repair)\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
SPARE_NAME = re.compile(r"^spare_")
INDEX = re.compile(r"\[\d+\]")
FLOP_SUFFIX = re.compile(r"\$(_[A-Z0-9_]+)$")

# Readers of a bank or ring, from the RTL. The read data of a window bank is
# loaded into its capture register one cycle after the read, and that of the
# return SRAMs into one of the two prefetch words of its ring. A queue read
# lands in the head word two cycles later, when read_landed is high.
PREFETCH_GATES = [f"u_return_buffer.gen_prefetch[{ring}].gen_word[{word}].u_word.u_gate.u_cell.GATE"
                  for ring in range(3) for word in range(2)]
READ_CONSUMERS = {
    "u_bank_l0_even": ("u_read_align_l0.g_capture[0].u_data", ["u_read_align_l0.g_capture[0].u_data.u_gate.u_cell.GATE"]),
    "u_bank_l0_odd": ("u_read_align_l0.g_capture[1].u_data", ["u_read_align_l0.g_capture[1].u_data.u_gate.u_cell.GATE"]),
    "u_bank_l0_chroma": ("u_read_align_l0.g_capture[2].u_data", ["u_read_align_l0.g_capture[2].u_data.u_gate.u_cell.GATE"]),
    "u_bank_l1_even": ("u_read_align_l1.g_capture[0].u_data", ["u_read_align_l1.g_capture[0].u_data.u_gate.u_cell.GATE"]),
    "u_bank_l1_odd": ("u_read_align_l1.g_capture[1].u_data", ["u_read_align_l1.g_capture[1].u_data.u_gate.u_cell.GATE"]),
    "u_bank_l1_chroma": ("u_read_align_l1.g_capture[2].u_data", ["u_read_align_l1.g_capture[2].u_data.u_gate.u_cell.GATE"]),
    "u_queue": ("u_lookahead.u_head_word (read_landed)", ["u_lookahead.read_landed$_DFF_PP0_.Q"]),
    "u_return_buffer.u_return_low": ("u_return_buffer prefetch words, 6 gates", PREFETCH_GATES),
    "u_return_buffer.u_return_high": ("u_return_buffer prefetch words, 6 gates", PREFETCH_GATES),
}


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Sign-off files
# ----------------------------------------------------------------------------

def read_instances(path):
    instances = {}
    with open(need(path)) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    return instances


def read_activity(path):
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applier = []
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            found = line_form.match(line.rstrip("\n"))
            if applier or (not found and line.startswith("foreach ")):
                applier.append(line)
                continue
            if not found:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
            activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    # The file ends in the loop that hands the table to the power tool
    if "sta::set_power_pin_activity" not in "".join(applier) or any("::so::activity(" in line and line.startswith("set ")
                                                                      for line in applier):
        raise InputError(f"{path}: the activity table is not followed by its loop alone")
    return activity


def read_figures(path):
    with open(need(path)) as text:
        figures = json.load(text).get("figures")
    if not figures:
        raise InputError(f"{path}: no figures")
    return figures


def figure(figures, name):
    if name not in figures:
        raise InputError(f"report.json has no figure {name}")
    return figures[name]


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_groups(path):
    """Yields (path of group names, attribute line) through a Liberty file."""
    stack = []
    with open(need(path)) as text:
        for line in text:
            stripped = line.strip()
            opened = re.match(r"^(\w+)\s*\((.*)\)\s*\{", stripped)
            if opened:
                stack.append((opened.group(1), opened.group(2).strip().strip('"')))
            else:
                yield stack, stripped
            stack_change = stripped.count("}") - (stripped.count("{") - (1 if opened else 0))
            for _ in range(stack_change):
                if stack:
                    stack.pop()


def read_cell_liberty(path):
    cells = {}
    for stack, line in liberty_groups(path):
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells.setdefault(stack[1][1], {"outputs": set(), "sequential": False})
        if len(stack) == 2 and line.startswith("area"):
            cell["area"] = float(line.split(":")[1].strip(" ;"))
        if len(stack) >= 3 and stack[2][0] in ("ff", "latch"):
            cell["sequential"] = True
        if len(stack) == 3 and stack[2][0] == "pin" and re.match(r"direction\s*:\s*\"?output", line):
            cell["outputs"].add(stack[2][1])
        # Energy of a D-input toggle in each internal_power group of pin D:
        # the first value of its rise and fall tables, with its condition. A
        # group starts at its condition, or at a table whose kind the group
        # already has.
        if len(stack) >= 4 and stack[2] == ("pin", "D") and stack[3][0] == "internal_power":
            groups = cell.setdefault("d_power", [])
            found = re.match(r'when\s*:\s*"([^"]+)"', line)
            if found:
                groups.append({"when": found.group(1)})
            table_kind = stack[4][0] if len(stack) == 5 and stack[4][0] in ("rise_power", "fall_power") else None
            if table_kind and line.startswith("values"):
                if not groups or table_kind in groups[-1]:
                    groups.append({"when": None})
                groups[-1][table_kind] = None
            found = re.match(r"^(?:values\s*\(\s*)?\"\s*([\d.eE+-]+)", line)
            if table_kind and found and groups and groups[-1].get(table_kind, 0.0) is None:
                groups[-1][table_kind] = float(found.group(1))
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


def read_sram_liberty(path):
    """Clock-pin energy of each enable state, in pJ."""
    cell = None
    states = defaultdict(dict)
    when = None
    for stack, line in liberty_groups(path):
        names = [group for group, _ in stack]
        if len(stack) >= 2 and stack[1][0] == "cell":
            cell = stack[1][1]
        if len(stack) < 4 or stack[2][0] != "pin" or not re.fullmatch(r"[AB]_CLK", stack[2][1]) or names[3] != "internal_power":
            continue
        found = re.match(r'when\s*:\s*"([^"]+)"', line)
        if found:
            when = found.group(1)
        found = re.match(r"values\s*\(\s*\"?([\d.eE+-]+)", line)
        if found and len(stack) == 5 and stack[4][0] == "rise_power":
            states[stack[2][1]][when] = float(found.group(1))
    if cell is None or not states:
        raise InputError(f"{path}: no clock-pin energy")
    return cell, dict(states)


def condition_holds(when, values):
    expression = re.sub(r"[A-Z]_[A-Z]+", lambda name: str(values[name.group(0)[2:]]), when)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(expression, {"__builtins__": {}}))


def state_energy(energy, enable, write, read):
    values = {"MEN": enable, "WEN": write, "REN": read}
    return sum(value for when, value in energy.items() if condition_holds(when, values))


# ----------------------------------------------------------------------------
# DEF and SPEF
# ----------------------------------------------------------------------------

def def_statements(path, section):
    inside = False
    statement = []
    with open(need(path)) as text:
        for line in text:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise InputError(f"{path}: no {section} section")


def routed_length(tokens):
    length = 0.0
    previous = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            previous = None
        elif token == "RECT":
            position = tokens.index(")", position)
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            position = end
        position += 1
    return length


class Layout:
    def __init__(self, path):
        self.place = {}
        self.cell = {}
        units = None
        with open(need(path)) as text:
            for line in text:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                    break
        if units is None:
            raise InputError(f"{path}: no UNITS")
        for statement in def_statements(path, "COMPONENTS"):
            tokens = statement.split()
            name, cell = unescape(tokens[1]), tokens[2]
            self.cell[name] = cell
            if "(" in tokens:
                at = tokens.index("(")
                self.place[name] = (int(tokens[at + 1]) / units, int(tokens[at + 2]) / units)
        self.net_pins = {}
        self.net_use = {}
        self.net_length = {}
        self.pin_net = defaultdict(dict)
        for statement in def_statements(path, "NETS"):
            head, _, rest = statement.partition("+")
            tokens = head.split()
            net = unescape(tokens[1])
            pins = []
            for at in range(2, len(tokens) - 3):
                if tokens[at] == "(" and tokens[at + 3] == ")":
                    instance, pin = unescape(tokens[at + 1]), tokens[at + 2]
                    pins.append((instance, pin))
                    if instance != "PIN":
                        self.pin_net[instance][pin] = net
            self.net_pins[net] = pins
            found = re.search(r"\+\s*USE\s+(\w+)", "+" + rest)
            self.net_use[net] = found.group(1) if found else "SIGNAL"
            if "ROUTED" in rest:
                self.net_length[net] = routed_length(rest.replace("(", " ( ").replace(")", " ) ").split()) / units
        if not self.cell or not self.net_pins:
            raise InputError(f"{path}: no components or nets")


def read_spef_caps(path, wanted):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(need(path)) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                size, scale = line.split()[1:3]
                unit = float(size) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                index, _, name = line.strip().partition(" ")
                if not name:
                    in_map = False
                    continue
                name = unescape(name)
                if name in wanted:
                    names[index] = name
            elif line.startswith("*D_NET"):
                in_map = False
                _, index, cap = line.split()
                if index in names:
                    caps[names[index]] = float(cap) * unit
    missing = wanted - set(caps)
    if unit is None or missing:
        raise InputError(f"{path}: no capacitance for {len(missing)} clock nets, such as {sorted(missing)[:3]}")
    return caps


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

class ClockTree:
    """Buffers, inverters and clock gates reached from the clock ports."""

    def __init__(self, layout, cells):
        self.level = {}
        self.domain = {}
        self.parent = {}
        self.output_net = {}
        self.sinks = defaultdict(list)
        self.nets = {}
        self.sink_driver = {}
        self.other_loads = []
        for port in CLOCK_PORTS:
            port_nets = [net for net, pins in layout.net_pins.items() if ("PIN", port) in pins]
            if len(port_nets) != 1:
                raise InputError(f"clock port {port} is on {len(port_nets)} nets")
            frontier = [(port_nets[0], 0, None)]
            while frontier:
                net, level, driver = frontier.pop()
                self.nets[net] = port
                for instance, pin in layout.net_pins[net]:
                    if instance == "PIN":
                        continue
                    cell = layout.cell[instance]
                    if pin in cells.get(cell, {}).get("outputs", ()):
                        continue
                    tree_input = (TREE_CELL.match(cell) and pin == "A") or (CLOCK_GATE.match(cell) and pin == "CLK")
                    if tree_input:
                        outputs = [layout.pin_net[instance].get(name) for name in cells[cell]["outputs"]]
                        outputs = [name for name in outputs if name]
                        self.level[instance] = level + 1
                        self.domain[instance] = port
                        self.parent[instance] = driver
                        if outputs:
                            self.output_net[instance] = outputs[0]
                            frontier.append((outputs[0], level + 1, instance))
                    elif cells.get(cell, {}).get("sequential") or cell.startswith("RM_"):
                        self.sinks[driver].append(instance)
                        self.sink_driver[(instance, pin)] = driver
                        self.domain.setdefault(instance, port)
                    else:
                        self.other_loads.append((instance, pin, net))
        self.children = defaultdict(list)
        for instance, parent in self.parent.items():
            self.children[parent].append(instance)

    def below(self, instance):
        """Tree cells and sinks in the fan-out of one tree cell."""
        cells, sinks = [], list(self.sinks.get(instance, []))
        stack = list(self.children.get(instance, []))
        while stack:
            current = stack.pop()
            cells.append(current)
            sinks.extend(self.sinks.get(current, []))
            stack.extend(self.children.get(current, []))
        return cells, sinks


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, rows):
    text = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = ["", f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + " ".join(value.ljust(width) for value, width in zip(text[0], widths)).rstrip())
    lines.append("   " + rule)
    for row in text[1:]:
        lines.append("   " + " ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    print("\n".join(lines))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def kind_of(instance, cell, cells, tree):
    if cell.startswith("RM_"):
        return "macros"
    if instance in tree.level:
        return "clock network"
    if cells.get(cell, {}).get("sequential"):
        return "flip-flops"
    return "combinational"


def unit_of(instance, cell, tree):
    if "." in instance:
        return instance.split(".")[0]
    if instance in tree.level:
        return "(top) clock tree"
    if SPARE_NAME.match(instance):
        return "(top) spare cells"
    if REPAIR_NAME.match(instance) or DELAY_CELL.match(cell):
        return "(top) repair buffers"
    return "(top) other"


def register_group(instance):
    found = FLOP_SUFFIX.search(instance)
    suffix = found.group(1) if found else ""
    base = instance[:found.start()] if found else instance
    return INDEX.sub("[]", base), suffix


# ----------------------------------------------------------------------------
# Report sections
# ----------------------------------------------------------------------------

class Analysis:
    def __init__(self, arguments):
        folder = arguments.signoff
        self.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.figures = read_figures(os.path.join(folder, "report.json"))
        self.cells = read_cell_liberty(arguments.liberty)
        self.srams = dict(read_sram_liberty(path) for path in arguments.sram_liberty)
        self.layout = Layout(arguments.def_file)
        self.tree = ClockTree(self.layout, self.cells)
        self.spef = arguments.spef or os.path.join(folder, "parasitics", "typ_1p20V_25C.spef")
        self.rate = {port: self.toggles(port) / 2.0 for port in CLOCK_PORTS}

        unknown = sorted({cell for cell, *_ in self.instances.values()
                          if cell not in self.cells and not cell.startswith("RM_")})
        if unknown:
            raise InputError(f"cells without Liberty: {unknown}")
        missing = [name for name in self.instances if name not in self.layout.cell]
        if missing:
            raise InputError(f"{len(missing)} instances of the power table are not in the DEF, such as {missing[:3]}")
        clocked = {instance for instance, _ in self.tree.sink_driver}
        unclocked = [name for name, record in self.instances.items()
                     if self.cells.get(record[0], {}).get("sequential") and name not in clocked and name not in self.tree.level]
        if unclocked:
            raise InputError(f"{len(unclocked)} registers not reached from a clock port, such as {unclocked[:3]}")
        self.kind = {name: kind_of(name, record[0], self.cells, self.tree) for name, record in self.instances.items()}

    def toggles(self, pin):
        if pin not in self.activity:
            raise InputError(f"no activity for {pin}")
        return self.activity[pin][0]

    def duty(self, pin):
        if pin not in self.activity:
            raise InputError(f"no activity for {pin}")
        return self.activity[pin][1]

    # Power by kind and unit

    def by_kind(self):
        sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
        for name, (cell, internal, switching, leakage, total) in self.instances.items():
            row = sums[self.kind[name]]
            for index, value in enumerate((internal, switching, leakage, total)):
                row[index] += value
            row[4] += 0 if PHYSICAL.match(cell) else 1
        return sums

    def report_kinds(self, summary=False):
        sums = self.by_kind()
        reference = {
            "macros": "macro_power_mw", "flip-flops": "sequential_power_mw",
            "clock network": "clock_power_mw", "combinational": "combinational_power_mw",
        }
        rows = []
        dynamic_total = leakage_total = 0.0
        for kind in ("macros", "flip-flops", "clock network", "combinational"):
            internal, switching, leakage, total, count = sums[kind]
            signoff = figure(self.figures, reference[kind]) / 1e3
            dynamic_total += internal + switching
            leakage_total += leakage
            rows.append([kind, f"{count:,}", mw(internal + switching), mw(total), f"{signoff * 1e3:.3f}",
                         f"{(total - signoff) * 1e3:+.4f}"])
        signoff = figure(self.figures, "leakage_power_mw") / 1e3
        rows.append(["leakage, all cells", "", mw(leakage_total), mw(leakage_total), f"{signoff * 1e3:.3f}",
                     f"{(leakage_total - signoff) * 1e3:+.4f}"])
        signoff = figure(self.figures, "power_mw") / 1e3
        total = dynamic_total + leakage_total
        rows.append(["total", f"{sum(row[4] for row in sums.values()):,}", mw(total), mw(total), f"{signoff * 1e3:.3f}",
                     f"{(total - signoff) * 1e3:+.4f}"])
        table("Power by kind, workload, typical corner",
              ["Kind", "Cells", "Dynamic (mW)", "With leakage (mW)", "Sign-off (mW)", "Difference (mW)"], rows)
        for name, column in (("internal_power_mw", 0), ("switching_power_mw", 1)):
            ours = sum(row[column] for row in sums.values())
            difference = ours * 1e3 - figure(self.figures, name)
            if abs(difference) > 0.01:
                raise InputError(f"{name} differs from the sign-off by {difference:.4f} mW")

    def report_units(self):
        sums = defaultdict(lambda: defaultdict(float))
        counts = defaultdict(int)
        for name, (cell, *_, total) in self.instances.items():
            if PHYSICAL.match(cell):
                continue
            unit = unit_of(name, cell, self.tree)
            sums[unit][self.kind[name]] += total
            counts[unit] += 1
        kinds = ("macros", "flip-flops", "clock network", "combinational")
        order = sorted(sums, key=lambda unit: -sum(sums[unit].values()))
        rows = [[unit, f"{counts[unit]:,}"] + [mw(sums[unit][kind]) for kind in kinds] + [mw(sum(sums[unit].values()))]
                for unit in order]
        totals = [sum(sums[unit][kind] for unit in order) for kind in kinds]
        rows.append(["total", f"{sum(counts.values()):,}"] + [mw(value) for value in totals] + [mw(sum(totals))])
        physical = sum(record[4] for record in self.instances.values() if PHYSICAL.match(record[0]))
        table("Power by unit (top-level instance), mW with leakage; fill and antenna cells, "
              f"{physical * 1e3:.3f} mW, left out",
              ["Unit", "Cells", "Macros", "Flip-flops", "Clock network", "Combinational", "Total"], rows)

    # SRAMs

    def report_srams(self):
        rows, use_rows, _ = self.sram_power()
        table("SRAM accesses and power, workload (energy per access from the Liberty's clock pin, pJ)",
              ["SRAM", "Port", "MEN duty", "WEN duty", "Reads (M/s)", "Writes (M/s)", "Energy (pJ)",
               "Power from the states (mW)"], rows)
        table("SRAM reads against the register that takes their data",
              ["SRAM", "Reads (M/s)", "Loads (M/s)", "Used", "Register loaded"], use_rows)

    def sram_power(self):
        """Rows of the SRAM tables, and each SRAM's clock-pin power counted
        by state and with the enables taken as independent, in W."""
        rows = []
        use_rows = []
        totals = {}
        for name, (cell, internal, switching, leakage, total) in sorted(self.instances.items()):
            if not cell.startswith("RM_"):
                continue
            if cell not in self.srams:
                raise InputError(f"no Liberty given for {cell}")
            wrapper = name.rsplit(".", 1)[0]
            states = self.srams[cell]
            modelled = 0.0
            independent = 0.0
            for clock_pin in sorted(states):
                port = clock_pin[0]
                rate = self.toggles(f"{name}.{clock_pin}") / 2.0
                enable = self.duty(f"{name}.{port}_MEN")
                write = self.duty(f"{name}.{port}_WEN")
                read = self.duty(f"{name}.{port}_REN")
                energy = states[clock_pin]
                # Each enabled cycle is one read or one write. The banks' write
                # enable is high only together with the bank enable (advance_ctrl),
                # and their read enable is its complement.
                if write > enable + 1e-6 and write < 1.0:
                    raise InputError(f"{name}: {port}_WEN is high without {port}_MEN")
                writes = enable * rate if write == 1.0 else write * rate
                reads = enable * rate - writes if read > 0 else 0.0
                read_energy = state_energy(energy, 1, 0, 1)
                write_energy = state_energy(energy, 1, 1, 0)
                idle_energy = state_energy(energy, 0, int(write >= 0.5), int(read >= 0.5))
                power = (reads * read_energy + writes * write_energy + (rate - reads - writes) * idle_energy) * 1e-12
                modelled += power
                for when, value in energy.items():
                    probability = 1.0
                    for term in when.split("&"):
                        term = term.strip()
                        bit = self.duty(f"{name}.{term.lstrip('!')}")
                        probability *= (1 - bit) if term.startswith("!") else bit
                    independent += probability * value * rate * 1e-12
                kinds = []
                if reads:
                    kinds.append(f"read {read_energy:.1f}")
                if writes:
                    kinds.append(f"write {write_energy:.1f}")
                rows.append([wrapper, port, f"{enable:.3f}", f"{write:.3f}", f"{reads / 1e6:.2f}",
                             f"{writes / 1e6:.2f}", ", ".join(kinds), mw(power)])
                if reads and wrapper in READ_CONSUMERS:
                    label, consumers = READ_CONSUMERS[wrapper]
                    used = sum(self.duty(pin) for pin in consumers) * self.rate["core_clk"]
                    use_rows.append([wrapper, f"{reads / 1e6:.2f}", f"{used / 1e6:.2f}", f"{100 * used / reads:.1f}%",
                                     label])
            rows.append([wrapper, "all", "", "", "", "", f"instance {mw(total)}, sign-off model {mw(independent)}",
                         mw(modelled)])
            totals[wrapper] = (modelled, independent)
        return rows, use_rows, totals

    # The sign-off's figure against a count by state

    def report_counting(self):
        """Two places where the sign-off's power engine departs from a count
        by state. (1) It weights each SRAM clock-pin table by the product of
        its enables' duties, while in the window banks and the queue each
        enabled cycle is exactly one read or one write. (2) On the scan
        flip-flops it adds the D pin's table without a condition to the one
        for the clock low, so that a D toggle counts twice (the fit in run 20's
        record: 42 fJ a toggle against the Liberty's 20). The second count is estimated
        as the D toggles times the conditional table's first values."""
        _, _, totals = self.sram_power()
        rows = []
        sram_difference = 0.0
        for label, names in (("Window banks and queue, clock pins",
                              [name for name in totals if not name.startswith("u_return_buffer.")]),
                             ("Return SRAMs, clock pins", [name for name in totals if name.startswith("u_return_buffer.")])):
            modelled = sum(totals[name][0] for name in names)
            independent = sum(totals[name][1] for name in names)
            sram_difference += modelled - independent
            rows.append([label, f"{len(names)} SRAMs", mw(independent), mw(modelled), f"{(modelled - independent) * 1e3:+.3f}"])
        toggles = 0.0
        twice = 0.0
        count = 0
        for name, (cell, *_) in self.instances.items():
            groups = self.cells.get(cell, {}).get("d_power", [])
            conditional = [group for group in groups if group["when"] and "!CLK" in group["when"]]
            unconditional = [group for group in groups if group["when"] is None]
            if not (cell.startswith("sg13g2_sdf") and conditional and unconditional):
                continue
            if any(group.get(kind) is None for group in conditional for kind in ("rise_power", "fall_power")):
                raise InputError(f"{cell}: pin D has a power table without values")
            energy = sum(conditional[0][kind] for kind in ("rise_power", "fall_power")) / 2 * 1e-12
            rate = self.toggles(f"{name}.D")
            toggles += rate
            twice += rate * energy
            count += 1
        if not count:
            raise InputError("no scan flip-flop with a D-pin table for the clock low and one without a condition")
        rows.append(["Scan flip-flops' D inputs, second count", f"{count:,} flip-flops, {toggles / 1e9:.2f} G toggles/s",
                     mw(twice), "", f"{-twice * 1e3:+.3f}"])
        signoff = figure(self.figures, "power_mw")
        net = sram_difference - twice
        rows.append(["Workload power", "", f"{signoff:.3f}", f"{signoff + net * 1e3:.3f}", f"{net * 1e3:+.3f}"])
        table("The sign-off's figure against a count by state (mW)",
              ["Item", "Scope", "As the sign-off counts", "By state", "Difference"], rows)

    # Registers clocked in most cycles

    def register_rows(self):
        groups = defaultdict(lambda: {"count": 0, "power": 0.0, "clock": 0.0, "d": 0.0, "q": 0.0, "gate": set(),
                                      "suffix": set(), "domain": set()})
        every = {"count": 0, "power": 0.0}
        over_microwatt = 0
        for (instance, pin), driver in self.tree.sink_driver.items():
            cell = self.layout.cell[instance]
            if cell.startswith("RM_") or instance in self.tree.level:
                continue
            if self.instances[instance][4] > 1e-6:
                over_microwatt += 1
            domain = self.tree.domain[instance]
            clocked = self.toggles(f"{instance}.{pin}") / 2.0 / self.rate[domain]
            if clocked < 0.5:
                continue
            gate = driver
            while gate is not None and not CLOCK_GATE.match(self.layout.cell[gate]):
                gate = self.tree.parent.get(gate)
            if SPARE_NAME.match(instance):
                name, suffix = "spare_*_sdfrbpq", "spare"
            else:
                name, suffix = register_group(instance)
            group = groups[name]
            group.setdefault("flops", []).append((instance, gate))
            group["count"] += 1
            group["power"] += self.instances[instance][4]
            group["clock"] += clocked
            group["d"] += self.toggles(f"{instance}.D") / self.rate[domain]
            group["q"] += self.toggles(f"{instance}.Q") / self.rate[domain]
            group["suffix"].add(suffix)
            group["domain"].add(domain)
            if gate is not None:
                group["gate"].add(gate)
            every["count"] += 1
            every["power"] += self.instances[instance][4]
        return groups, every, over_microwatt

    def reason(self, name, group):
        if "spare" in group["suffix"]:
            return "spare, on an ungated leaf"
        if group["gate"]:
            duties = [self.duty(f"{gate}.GATE") for gate in group["gate"]]
            low, high = round(100 * min(duties)), round(100 * max(duties))
            return f"gate enabled {low}% of cycles" if low == high else f"gate enabled {low}-{high}% of cycles"
        suffixes = group["suffix"]
        if any(suffix.startswith("_DFFE") for suffix in suffixes):
            return "enable as multiplexer"
        return "loaded every cycle"

    def report_registers(self, limit, summary=False):
        groups, every, over_microwatt = self.register_rows()
        order = sorted(groups, key=lambda name: -groups[name]["power"])
        rows = []
        shown = {"count": 0, "power": 0.0}
        for name in order[:limit]:
            group = groups[name]
            count = group["count"]
            shown["count"] += count
            shown["power"] += group["power"]
            row = [name, count, mw(group["power"])]
            if not summary:
                row += ["/".join(sorted(group["suffix"])), f"{group['clock'] / count:.2f}",
                        f"{group['d'] / count:.3f}", f"{group['q'] / count:.3f}"]
            rows.append(row + [self.reason(name, group)])
        rest = [every["count"] - shown["count"], mw(every["power"] - shown["power"])]
        filler = [] if summary else ["", "", "", ""]
        rows.append([f"{len(order) - len(rows)} other groups"] + rest + filler + [""])
        rows.append(["all clocked in most cycles", every["count"], mw(every["power"])] + filler + [""])
        header = ["Register group", "Flops", "Power (mW)"]
        if not summary:
            header += ["Kind", "Clocked", "D toggles", "Q toggles"]
        table("Flip-flops clocked in at least half of the cycles, by group (rates per cycle of their clock); "
              f"{over_microwatt:,} flip-flops draw over 1 uW",
              header + ["Why clocked"], rows)

    def report_data_inputs(self, limit):
        groups = defaultdict(lambda: {"count": 0, "power": 0.0, "clock": 0.0, "d": 0.0})
        for (instance, pin), _ in self.tree.sink_driver.items():
            cell = self.layout.cell[instance]
            if cell.startswith("RM_") or instance in self.tree.level or SPARE_NAME.match(instance):
                continue
            domain = self.tree.domain[instance]
            group = groups[register_group(instance)[0]]
            group["count"] += 1
            group["power"] += self.instances[instance][4]
            group["clock"] += self.toggles(f"{instance}.{pin}") / 2.0 / self.rate[domain]
            group["d"] += self.toggles(f"{instance}.D") / self.rate[domain]
        busy = [name for name in groups if groups[name]["d"] > groups[name]["clock"]]
        order = sorted(busy, key=lambda name: -groups[name]["d"])
        rows = []
        for name in order[:limit]:
            group = groups[name]
            count = group["count"]
            rows.append([name, count, mw(group["power"]), f"{group['clock'] / count:.3f}", f"{group['d'] / count:.3f}"])
        table("Flip-flops whose D input toggles more often than they are clocked, by group, most D toggles first "
              f"(rates per cycle of their clock); {len(busy)} groups",
              ["Register group", "Flops", "Power (mW)", "Clocked", "D toggles"], rows)

    # Clock tree

    def report_clock_tree(self, summary=False):
        tree = self.tree
        by_cell = defaultdict(lambda: defaultdict(int))
        power = defaultdict(float)
        levels = set()
        for instance, level in tree.level.items():
            cell = self.layout.cell[instance]
            by_cell[cell][level] += 1
            levels.add(level)
            power[cell] += self.instances[instance][4]
        levels = sorted(levels)
        behind = set()
        for gate in tree.level:
            if CLOCK_GATE.match(self.layout.cell[gate]):
                behind.update(tree.below(gate)[0])
        behind_count = defaultdict(int)
        behind_power = defaultdict(float)
        for instance in behind:
            cell = self.layout.cell[instance]
            behind_count[cell] += 1
            behind_power[cell] += self.instances[instance][4]
        order = sorted(by_cell, key=lambda cell: (not cell.startswith("sg13g2_buf"), CLOCK_GATE.match(cell) is not None,
                                                  cell))
        rows = []
        for cell in order:
            row = [cell, sum(by_cell[cell].values()), mw(power[cell]), behind_count[cell], mw(behind_power[cell])]
            if not summary:
                row += [by_cell[cell].get(level, "") or "" for level in levels]
            rows.append(row)
        total_row = ["total", len(tree.level), mw(sum(power.values())), sum(behind_count.values()),
                     mw(sum(behind_power.values()))]
        if not summary:
            total_row += [sum(by_cell[cell].get(level, 0) for cell in by_cell) for level in levels]
        rows.append(total_row)
        header = ["Cell", "Count", "Power (mW)", "Behind gates", "Their power (mW)"] + ([f"L{level}" for level in levels] if not summary else [])
        table("Clock tree cells by size" + ("" if summary else " and by level from the clock port"), header, rows)

        nets = set(tree.nets)
        unrouted = [net for net in nets if net not in self.layout.net_length]
        if unrouted:
            raise InputError(f"{len(unrouted)} clock nets without routing, such as {unrouted[:3]}")
        caps = read_spef_caps(self.spef, nets)
        gated_nets = set()
        for instance, net in tree.output_net.items():
            if CLOCK_GATE.match(self.layout.cell[instance]):
                cells, _ = tree.below(instance)
                gated_nets.add(net)
                gated_nets.update(tree.output_net[cell] for cell in cells if cell in tree.output_net)
        rows = []
        for port in CLOCK_PORTS:
            for part, chosen in (("ahead of the gates", lambda net: net not in gated_nets),
                                 ("behind the gates", lambda net: net in gated_nets)):
                selected = [net for net in nets if tree.nets[net] == port and chosen(net)]
                if not selected:
                    continue
                rows.append([port, part, len(selected), f"{sum(self.layout.net_length[net] for net in selected):,.0f}",
                             f"{sum(caps[net] for net in selected):.2f}"])
        rows.append(["both", "all", len(nets), f"{sum(self.layout.net_length[net] for net in nets):,.0f}",
                     f"{sum(caps[net] for net in nets):.2f}"])
        table("Clock nets, routed length from the DEF and wire capacitance from the typical SPEF",
              ["Clock", "Part", "Nets", "Wire (um)", "Capacitance (pF)"], rows)
        if summary:
            return

        leaves = defaultdict(int)
        for driver, sinks in tree.sinks.items():
            if driver is not None and TREE_CELL.match(self.layout.cell[driver]):
                leaves[len(sinks)] += 1
        bins = [(count, count) for count in range(1, 9)] + [(9, 1000)]
        rows = []
        for low, high in bins:
            count = sum(number for sinks, number in leaves.items() if low <= sinks <= high)
            label = str(low) if low == high else (f"{low}-{high}" if high < 1000 else f"{low} or more")
            rows.append([label, count])
        rows.append(["leaf buffers", sum(leaves.values())])
        direct = {gate: len(tree.sinks.get(gate, [])) for gate in tree.level if CLOCK_GATE.match(self.layout.cell[gate])}
        rows.append(["gates driving sinks directly", sum(1 for count in direct.values() if count)])
        table("Sinks (register and SRAM clock pins) per leaf buffer or inverter", ["Sinks", "Leaves"], rows)

        if tree.other_loads:
            table("Other loads on clock nets", ["Instance", "Pin", "Net"], [list(load) for load in tree.other_loads[:20]])

    def gate_rows(self):
        rows = []
        for gate, level in self.tree.level.items():
            if not CLOCK_GATE.match(self.layout.cell[gate]):
                continue
            cells, sinks = self.tree.below(gate)
            if not sinks:
                continue
            xs = [self.layout.place[sink][0] for sink in sinks]
            ys = [self.layout.place[sink][1] for sink in sinks]
            width, height = max(xs) - min(xs), min(1e9, max(ys) - min(ys))
            buffer_power = sum(self.instances[cell][4] for cell in cells)
            rows.append((width + height, gate, len(sinks), width, height, self.duty(f"{gate}.GATE"), len(cells),
                         buffer_power, self.instances[gate][4], (min(xs), min(ys)), self.layout.place[gate]))
        return sorted(rows, reverse=True)

    def report_gates(self, limit):
        rows = self.gate_rows()
        shown = []
        for spread, gate, sinks, width, height, duty, cells, buffer_power, gate_power, corner, place in rows[:limit]:
            shown.append([gate.replace(".u_gate.u_cell", ""), sinks, f"{width:.0f} x {height:.0f}",
                          f"({corner[0]:.0f}, {corner[1]:.0f})", f"({place[0]:.0f}, {place[1]:.0f})", f"{duty:.3f}",
                          cells, mw(buffer_power)])
        wide = [row for row in rows if row[0] > 400]
        shown.append([f"{len(wide)} gates over 400 um (half perimeter)", sum(row[2] for row in wide), "", "", "",
                      "", sum(row[6] for row in wide), mw(sum(row[7] for row in wide))])
        shown.append([f"all {len(rows)} gates", sum(row[2] for row in rows), "", "", "", "", sum(row[6] for row in rows),
                      mw(sum(row[7] for row in rows))])
        table("Clock gates by spread of their registers (bounding box of the sinks behind each gate)",
              ["Gate (gated register or gate wrapper)", "Sinks", "Box (um)", "Box corner", "Gate at", "Enable duty",
               "Buffers behind", "Their power (mW)"], shown)

    # Savings

    def energy_per_toggle(self, cell):
        """Mean internal and switching energy of a clock tree cell at full rate, J."""
        samples = []
        for instance in self.tree.level:
            if self.layout.cell[instance] != cell:
                continue
            output = next(iter(self.cells[cell]["outputs"]))
            toggles = self.toggles(f"{instance}.{output}")
            if toggles > 0.9 * 2 * self.rate[self.tree.domain[instance]]:
                samples.append((self.instances[instance][1] / toggles, self.instances[instance][2] / toggles))
        if not samples:
            raise InputError(f"no {cell} in the clock tree at full rate")
        return (sum(internal for internal, _ in samples) / len(samples),
                sum(switching for _, switching in samples) / len(samples))

    def report_savings(self):
        tree = self.tree
        gates = [instance for instance in tree.level if CLOCK_GATE.match(self.layout.cell[instance])]
        behind = set()
        for gate in gates:
            behind.update(tree.below(gate)[0])
        # Only the leaf level shrinks with the sinks, so a register taken off an
        # ungated leaf saves its share of that level and not of the trunk.
        leaves = [driver for driver, sinks in tree.sinks.items()
                  if driver is not None and driver not in behind and driver not in gates and sinks]
        leaf_power = sum(self.instances[leaf][4] for leaf in leaves)
        ahead_sinks = sum(len(tree.sinks[leaf]) for leaf in leaves)
        per_sink = leaf_power / ahead_sinks
        # A new gate's cost is taken from gates open in most cycles. Once the
        # gating rounds have shut those, the busiest tenth stands in for them.
        by_duty = sorted(gates, key=lambda gate: self.duty(f"{gate}.GATE"), reverse=True)
        gate_full = [gate for gate in by_duty if self.duty(f"{gate}.GATE") > 0.9]
        if not gate_full:
            gate_full = by_duty[:max(1, len(by_duty) // 10)]
        if not gate_full:
            raise InputError("no clock gate in the tree to take a gate's cost from")
        gate_power = sum(self.instances[gate][4] for gate in gate_full) / len(gate_full)
        rows = [["Ungated leaf buffers, per sink", f"{len(leaves)} leaves, {ahead_sinks:,} sinks",
                 f"{per_sink * 1e6:.2f} uW", f"{mw(leaf_power)} in all"]]

        groups, _, _ = self.register_rows()
        flops = own = tree_share = cost = 0.0
        chosen = 0
        for name, group in groups.items():
            rate = group["q"] / group["count"]
            if "spare" in group["suffix"] or rate >= 0.05:
                continue
            chosen += 1
            for instance, gate in group["flops"]:
                clocked = self.toggles(f"{instance}.CLK") / 2.0 / self.rate[tree.domain[instance]]
                loads = min(clocked, self.toggles(f"{instance}.Q") / self.rate[tree.domain[instance]])
                own += self.instances[instance][4] * (1 - loads / clocked)
                flops += 1
                if gate is None:
                    tree_share += per_sink
                else:
                    cells, sinks = tree.below(gate)
                    share = sum(self.instances[cell][4] for cell in cells) / len(sinks)
                    tree_share += share * (1 - loads / clocked)
            if not group["gate"]:
                cost += gate_power
        rows.append([f"Gate {chosen} register groups clocked in most cycles whose Q toggles in under 5% of cycles "
                     "(loads taken at the Q toggle rate, so an upper bound)", f"{int(flops):,} flip-flops",
                     mw(own + tree_share - cost),
                     f"own {mw(own)}, tree {mw(tree_share)}, new gates -{mw(cost)}"])

        internal_16, _ = self.energy_per_toggle("sg13g2_buf_16")
        internal_4, _ = self.energy_per_toggle("sg13g2_buf_4")
        sized = 0.0
        count = 0
        for instance in tree.level:
            if self.layout.cell[instance] == "sg13g2_buf_16" and not instance.startswith(tuple(f"{port}_trunk" for port in CLOCK_PORTS)):
                sized += self.toggles(f"{instance}.X") * (internal_16 - internal_4)
                count += 1
        rows.append(["Tree buffers sg13g2_buf_16 as sg13g2_buf_4, trunks kept "
                     f"(internal {internal_16 * 1e15:.1f} and {internal_4 * 1e15:.1f} fJ a toggle)",
                     f"{count} buffers", mw(sized), "switching of the nets unchanged"])

        # Trees of release 1.2 have no sg13g2_inv_4 leaves, so the leaf buffer
        # of that drive stands in.
        leaf_cell = "sg13g2_inv_4"
        if not any(self.layout.cell[instance] == leaf_cell for instance in tree.level):
            leaf_cell = "sg13g2_buf_4"
        leaf_internal, leaf_switching = self.energy_per_toggle(leaf_cell)
        compact = 0.0
        wide = 0
        for spread, gate, sinks, *_, buffer_power, _, _, _ in self.gate_rows():
            if spread <= 400:
                continue
            wide += 1
            leaves = math.ceil(sinks / 8)
            compact += max(0.0, buffer_power - leaves * (leaf_internal + leaf_switching) * self.toggles(f"{gate}.GCLK"))
        rows.append([f"Registers of the {wide} gates over 400 um placed together, one {leaf_cell} leaf per 8",
                     f"{wide} gates", mw(compact), "buffers behind the gates only"])
        table("Estimated savings of each measure, workload at 115 MHz (the measures overlap, so they do not add "
              "exactly)", ["Measure", "Scope", "Saving (mW)", "Made of"], rows)

    # Repair buffers

    def report_repair(self, slack):
        groups = defaultdict(lambda: [0, 0.0, math.inf])
        for name, (cell, *_, total) in self.instances.items():
            found = re.match(r"^([a-z_]+?)\d+$", name)
            prefix = found.group(1) if found else None
            if not (REPAIR_NAME.match(name) or DELAY_CELL.match(cell)) or name in self.tree.level:
                continue
            key = (prefix or "other", "delay cell" if DELAY_CELL.match(cell) else "buffer or inverter")
            group = groups[key]
            group[0] += 1
            group[1] += total
            if name in slack:
                group[2] = min(group[2], slack[name])
        rows = []
        for (prefix, kind), (count, power, worst) in sorted(groups.items(), key=lambda item: -item[1][1]):
            rows.append([prefix + "*", kind, count, mw(power), "" if worst == math.inf else f"{worst:.3f}"])
        rows.append(["total", "", sum(group[0] for group in groups.values()), mw(sum(group[1] for group in groups.values())),
                     ""])
        header = ["Name", "Cells", "Count", "Power (mW)"]
        header.append("Worst setup slack, slow (ns)" if slack else "Setup slack")
        if not slack:
            for row in rows:
                row[4] = "not timed"
        table("Data buffers and delay cells added by repair", header, rows)


def read_slack(path):
    slack = {}
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 2:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
            slack[unescape(fields[0])] = float(fields[1]) if fields[1] != "INF" else math.inf
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder of the block")
    parser.add_argument("def_file", metavar="def", help="routed DEF")
    parser.add_argument("liberty", help="standard-cell Liberty, typical corner")
    parser.add_argument("sram_liberty", nargs="+", help="SRAM Liberty files, typical corner")
    parser.add_argument("--spef", help="typical SPEF (default: the sign-off's)")
    parser.add_argument("--slack", help="instance and worst setup slack per line, from sta")
    parser.add_argument("--summary", action="store_true", help="one compact set of tables for comparing runs")
    parser.add_argument("--groups", type=int, default=25)
    parser.add_argument("--gates", type=int, default=15)
    arguments = parser.parse_args()

    try:
        analysis = Analysis(arguments)
        analysis.report_kinds()
        analysis.report_units()
        analysis.report_counting()
        if arguments.summary:
            analysis.report_clock_tree(summary=True)
            analysis.report_registers(10, summary=True)
            analysis.report_data_inputs(8)
            return 0
        analysis.report_srams()
        analysis.report_registers(arguments.groups)
        analysis.report_data_inputs(arguments.groups)
        analysis.report_clock_tree()
        analysis.report_gates(arguments.gates)
        analysis.report_repair(read_slack(arguments.slack) if arguments.slack else {})
        analysis.report_savings()
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
