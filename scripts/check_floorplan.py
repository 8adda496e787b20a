#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

DIE_WIDTH = 2640.0
DIE_HEIGHT = 1760.0
DIE_TOLERANCE = 0.02
UTILIZATION_RANGE = (0.512, 0.542)
MACRO_HALO = 5.0
GLOBAL_PLACEMENT_OVERLAP = 0.02
ADVANCE_DENSITY_LIMIT = 0.60
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS = ("Metal1", "Metal5", "TopMetal1")
FANOUT_LIMIT = 8

LIST0_COLUMN = (380.0, 1165.0)
LIST1_COLUMN = (1415.0, 2200.0)
LUMA_CHANNEL = 120.0
SPINE = 250.0
CORNER_REACH = 330.0

# Spare islands: cells by type, the number of each kind, and the grant
# islands' reach from their controller's grant registers
GRID_ISLAND = {"inv_1": 1, "nand2_1": 1, "nor2_1": 1, "a21oi_1": 1, "a22oi_1": 1, "xnor2_1": 1,
               "mux2_1": 1, "buf_2": 1, "sdfrbpq_1": 1, "tielo": 3, "tiehi": 1}
GRANT_ISLAND = {"inv_1": 2, "nand2_1": 2, "nor2_1": 3, "a21oi_1": 1, "a22oi_1": 1, "xnor2_1": 3,
                "mux2_1": 2, "buf_2": 1, "sdfrbpq_1": 1, "tielo": 5, "tiehi": 1}
ECO_GATES = {"xnor2_1": 7, "mux2_1": 6, "nand2_1": 5, "nor2_1": 7, "inv_1": 4, "a22oi_1": 1, "sdfrbpq_1": 3}
GRANT_ISLANDS = 6
ENGINE_ISLANDS = 4
MIN_GRID_ISLANDS = 80
FABRIC_ISLANDS = 4
SPARE_CLOCK_GROUPS = 15
GRANT_REACH = 150.0
GRANT_REGISTERS = ("bank_pair", "bank_beats", "oldest_pair", "overwrite_pair")

# Designed pin order by edge: layer, pitch in um, the stretch of the edge in
# um, and the buses in their order along it, west to east on the north and
# south edges and south to north on the east and west edges. A bus runs from
# its first bit to its last.
PIN_ORDER = {
    "south": ("Metal4", 9.60, (35.0, 245.0), [
        ("core_clk",), ("fabric_clk",), ("core_rst_n",), ("fabric_rst_n",), ("scan_en",), ("test_mode",),
        ("scan_in", 0, 7), ("scan_out", 0, 7)]),
    "west": ("Metal3", 3.78, (1095.0, 1350.0), [
        ("cmd_data", 0, 63), ("cmd_valid",), ("cmd_ready",)]),
    "east": ("Metal3", 3.78, (510.0, 1565.0), [
        ("pix_data", 128, 255), ("pix_tag", 0, 19), ("pix_valid",), ("pix_ready",), ("pix_data", 0, 127)]),
    "north": ("Metal4", 8.64, (755.0, 1885.0), [
        ("m_axi_rdata", 0, 31),
        ("m_axi_rid", 0, 3), ("m_axi_rresp", 0, 1), ("m_axi_rlast",), ("m_axi_rvalid",), ("m_axi_rready",),
        ("m_axi_arvalid",), ("m_axi_arready",), ("m_axi_arid", 0, 3), ("m_axi_araddr", 0, 31),
        ("m_axi_arlen", 0, 7), ("m_axi_arsize", 0, 2), ("m_axi_arburst", 0, 1), ("m_axi_arcache", 0, 3),
        ("m_axi_arprot", 0, 2),
        ("m_axi_rdata", 32, 63)]),
}
PITCH_TOLERANCE = 0.005

CHAINS = {"core_clk": [0, 1, 2, 3, 4, 5], "fabric_clk": [6, 7]}
CORNER_PORTS = ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "test_mode",
                "scan_in", "scan_out")

# DEF orientation names of R0 and MX
ALLOWED_ORIENTATIONS = {"N": "R0", "FS": "MX"}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                     "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        print(f"FAIL: {message}")
        self.failures += 1

    def note(self, message):
        print(f"      {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def def_statements(path, section):
    """Statements of one DEF section, each as its list of words."""
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        statement.extend(words)
        if statement and statement[-1] == ";":
            yield statement
            statement = []


class Design:
    def __init__(self, path, sizes, directions):
        self.sizes = sizes
        self.directions = directions
        self.scale = 1000.0
        self.die = None
        self.rows = []
        for line in open(path):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / self.scale for word in words if re.match(r"^-?\d+$", word)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["ROW"]:
                self.rows.append((float(words[3]) / self.scale, float(words[4]) / self.scale,
                                  int(words[7]) * float(words[11]) / self.scale))
            elif words[:1] == ["COMPONENTS"]:
                break

        self.components = {}
        for words in def_statements(path, "COMPONENTS"):
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (word, float(words[index + 2]) / self.scale, float(words[index + 3]) / self.scale,
                             words[index + 5])
            self.components[name] = (master, place)

        self.pins = {}
        self.input_pins = set()
        for words in def_statements(path, "PINS"):
            if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "INPUT":
                self.input_pins.add(words[1])
            layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    location = (float(words[index + 2]) / self.scale, float(words[index + 3]) / self.scale)
            net = words[words.index("NET") + 1] if "NET" in words else None
            self.pins[words[1]] = (net, layers, location, "SPECIAL" in words)

        self.regions = {}
        for words in def_statements(path, "REGIONS"):
            numbers = [float(word) / self.scale for word in words if re.match(r"^-?\d+$", word)]
            boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
            self.regions[words[1]] = boxes

        self.groups = {}
        for words in def_statements(path, "GROUPS"):
            members = []
            region = None
            for index, word in enumerate(words[2:], start=2):
                if word == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    break
                if word != ";":
                    members.append(word)
            self.groups[words[1]] = (region, members)

        self.nets = {}
        for words in def_statements(path, "NETS"):
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            self.nets[words[1]] = connections

        self.blockages = []
        for words in def_statements(path, "BLOCKAGES"):
            if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
                numbers = [float(word) / self.scale for word in words if re.match(r"^-?\d+$", word)]
                self.blockages.append(tuple(numbers[:4]))

        self.supply_layers = set()
        for words in def_statements(path, "SPECIALNETS"):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    self.supply_layers.add(words[index + 1])

        # Pin to net, by component
        self.net_of = {}
        for net, connections in self.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net

    def box(self, name):
        master, place = self.components[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        status, x, y, orientation = place
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[2] for row in self.rows), max(row[1] for row in self.rows) + 3.78)

    def is_macro(self, name):
        return self.components[name][0].startswith("RM_IHPSG13_")

    def driver(self, net):
        """The component and pin that drive a net, or ('PIN', name) for an input port."""
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                if pin in self.input_pins:
                    return component, pin
                continue
            master = self.components.get(component, (None,))[0]
            if self.directions.get(master, {}).get(pin) == "OUTPUT":
                return component, pin
        return None

    def sinks(self, net):
        found = []
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                found.append((component, pin))
                continue
            master = self.components.get(component, (None,))[0]
            if self.directions.get(master, {}).get(pin) == "INPUT":
                found.append((component, pin))
        return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_die(design, report):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    print(f"die {width:.1f} x {height:.1f} um")
    if abs(width - DIE_WIDTH) > DIE_TOLERANCE * DIE_WIDTH or abs(height - DIE_HEIGHT) > DIE_TOLERANCE * DIE_HEIGHT:
        report.fail(f"die is {width:.0f} x {height:.0f} um, not about {DIE_WIDTH:.0f} x {DIE_HEIGHT:.0f}")
    if abs(width / height - 1.5) > 0.01:
        report.fail(f"die's aspect ratio is {width / height:.3f}, not 3:2")


def check_utilization(design, report):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    for name, (master, place) in design.components.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = design.sizes.get(master, (0.0, 0.0))
        if design.is_macro(name):
            macro_area += width * height
        else:
            cell_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2), {100 * (cell_area - spare_area + macro_area) / core_area:.1f}% "
          f"without the spares' {spare_area:.0f} um2")
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        report.fail(f"utilization {100 * utilization:.1f}% lies outside {100 * low:.1f} to {100 * high:.1f}%")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def check_spares(design, report):
    islands = defaultdict(lambda: defaultdict(int))
    boxes = {}
    for name, (master, place) in design.components.items():
        match = re.match(r"^spare_([a-z]\d*(?:_\d+)?|m_[a-z0-9_]+?)_t?\d+_[a-z0-9]+$", name)
        if not match:
            continue
        island = match.group(1)
        islands[island][master.replace("sg13g2_", "")] += 1
        box = design.box(name)
        old = boxes.get(island, box)
        boxes[island] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))

    kinds = defaultdict(list)
    for island, cells in sorted(islands.items()):
        kind = "grant" if re.match(r"^a\d_", island) else "grid"
        plan = GRANT_ISLAND if kind == "grant" else GRID_ISLAND
        if dict(cells) != plan:
            wrong = ", ".join(f"{cell} {cells.get(cell, 0)} for {plan.get(cell, 0)}"
                              for cell in sorted(set(cells) | set(plan)) if cells.get(cell, 0) != plan.get(cell, 0))
            report.fail(f"spare island {island} holds {wrong}")
        kinds[island[0] if island[0] in "aefg" else "m"].append(island)

    total = sum(sum(cells.values()) for cells in islands.values())
    print(f"spares: {len(islands)} islands, {total} cells: {len(kinds['a'])} grant, {len(kinds['e'])} at the "
          f"read engines, {len(kinds['m'])} at macro pin edges, {len(kinds['g'])} on the grid, "
          f"{len(kinds['f'])} on the fabric side")
    if len(kinds["f"]) != FABRIC_ISLANDS:
        report.fail(f"{len(kinds['f'])} fabric islands, not {FABRIC_ISLANDS}")
    gates = [name for name in design.components if re.match(r"^spare_clock_[a-z0-9]+_gate$", name)]
    parts = [name for name in design.components if re.match(r"^spare_clock_[a-z0-9]+_(enable|tielo|tiehi)$", name)]
    print(f"spare clock gates: {len(gates)}, with {len(parts)} enable flip-flops and tie cells")
    if len(gates) != SPARE_CLOCK_GROUPS or len(parts) != 3 * SPARE_CLOCK_GROUPS:
        report.fail(f"{len(gates)} spare clock gates and {len(parts)} of their enable flip-flops and tie cells, "
                    f"not {SPARE_CLOCK_GROUPS} and {3 * SPARE_CLOCK_GROUPS}")
    if len(kinds["g"]) < MIN_GRID_ISLANDS:
        report.fail(f"{len(kinds['g'])} grid islands, fewer than {MIN_GRID_ISLANDS}")
    macros = [name for name in design.components if design.is_macro(name)]
    if len(kinds["m"]) != len(macros):
        report.fail(f"{len(kinds['m'])} islands at macro pin edges for {len(macros)} macros")

    for index in (0, 1):
        engine = [island for island in kinds["e"] if island.startswith(f"e{index}_")]
        if len(engine) != ENGINE_ISLANDS:
            report.fail(f"read engine {index} has {len(engine)} islands, not {ENGINE_ISLANDS}")

        grant = [island for island in kinds["a"] if island.startswith(f"a{index}_")]
        region = design.regions.get(f"advance_l{index}", [])
        registers = [design.box(name) for name in design.components
                     if re.match(rf"^u_advance_l{index}\.({'|'.join(GRANT_REGISTERS)})", name)]
        if not registers or not region:
            report.fail(f"advance_l{index} has no region or no grant registers for its spares")
            continue
        centre_x = sum((box[0] + box[2]) / 2 for box in registers) / len(registers)
        centre_y = sum((box[1] + box[3]) / 2 for box in registers) / len(registers)
        held = defaultdict(int)
        for island in grant:
            x1, y1, x2, y2 = boxes[island]
            if not any(r[0] <= x1 and r[1] <= y1 and x2 <= r[2] and y2 <= r[3] for r in region):
                report.fail(f"grant island {island} lies outside advance_l{index}")
            reach = abs((x1 + x2) / 2 - centre_x) + abs((y1 + y2) / 2 - centre_y)
            if reach > GRANT_REACH:
                report.fail(f"grant island {island} is {reach:.0f} um from its grant registers, over {GRANT_REACH:.0f}")
            for cell, count in islands[island].items():
                held[cell] += count
        if len(grant) != GRANT_ISLANDS:
            report.fail(f"advance_l{index} has {len(grant)} grant islands, not {GRANT_ISLANDS}")
        for cell, count in ECO_GATES.items():
            if held[cell] < 2 * count:
                report.fail(f"advance_l{index} holds {held[cell]} spare {cell}, fewer than twice the ECO's {count}")
        print(f"advance_l{index}: {len(grant)} grant islands, " +
              ", ".join(f"{held[cell]} {cell}" for cell in ECO_GATES))


def macro_named(design, wrapper):
    names = [name for name in design.components if design.is_macro(name) and f"{wrapper}." in name]
    return names[0] if len(names) == 1 else None


def check_macros(design, report):
    macros = {wrapper: macro_named(design, wrapper) for wrapper in (
        "u_queue", "u_return_low", "u_return_high",
        "u_bank_l0_even", "u_bank_l0_odd", "u_bank_l0_chroma",
        "u_bank_l1_even", "u_bank_l1_odd", "u_bank_l1_chroma")}
    for wrapper, name in macros.items():
        if name is None:
            report.fail(f"no single macro inside {wrapper}")
    if None in macros.values():
        return

    for wrapper, name in macros.items():
        status, x, y, orientation = design.components[name][1]
        if orientation not in ALLOWED_ORIENTATIONS:
            report.fail(f"{wrapper} is turned {ORIENTATION_NAMES.get(orientation, orientation)}, "
                        f"not R0 or MX")
        if status != "FIXED":
            report.fail(f"{wrapper} is {status}, not fixed")

    box = {wrapper: design.box(name) for wrapper, name in macros.items()}
    facing = {wrapper: ("north" if design.components[name][1][3] == "FS" else "south")
              for wrapper, name in macros.items()}
    core = design.core()
    middle = (core[0] + core[2]) / 2

    def expect(condition, message):
        if not condition:
            report.fail(message)

    # Return SRAMs at the north corners, pins facing south
    expect(box["u_return_low"][0] < middle and box["u_return_low"][0] - core[0] < 50,
           "u_return_low is not in the northwest corner")
    expect(box["u_return_high"][2] > middle and core[2] - box["u_return_high"][2] < 50,
           "u_return_high is not in the northeast corner")
    for wrapper in ("u_return_low", "u_return_high"):
        expect(core[3] - box[wrapper][3] < 50, f"{wrapper} is not at the north edge")
        expect(facing[wrapper] == "south", f"{wrapper}'s pins face {facing[wrapper]}, not south")

    # Queue in the west, under the return band, pins facing north
    expect(box["u_queue"][2] < middle, "u_queue is not in the west")
    expect(box["u_queue"][3] < box["u_return_low"][1], "u_queue is not under the return SRAM band")
    expect(facing["u_queue"] == "north", f"u_queue's pins face {facing['u_queue']}, not north")

    # Bank columns
    for list_name, (left, right) in (("l0", LIST0_COLUMN), ("l1", LIST1_COLUMN)):
        even, odd, chroma = (f"u_bank_{list_name}_even", f"u_bank_{list_name}_odd", f"u_bank_{list_name}_chroma")
        for wrapper in (even, odd, chroma):
            expect(box[wrapper][0] >= left - 1 and box[wrapper][2] <= right + 1,
                   f"{wrapper} spans x {box[wrapper][0]:.0f} to {box[wrapper][2]:.0f}, outside {left:.0f} to {right:.0f}")
        expect(facing[even] == "north", f"{even}'s pins face {facing[even]}, not north")
        expect(facing[odd] == "south", f"{odd}'s pins face {facing[odd]}, not south")
        expect(facing[chroma] == "north", f"{chroma}'s pins face {facing[chroma]}, not north")
        channel = box[odd][1] - box[even][3]
        expect(channel >= LUMA_CHANNEL - 1, f"luma channel of list {list_name} is {channel:.0f} um, under {LUMA_CHANNEL:.0f}")
        expect(box[chroma][1] >= box[odd][3], f"{chroma} is not above {odd}")
        expect(box[chroma][3] < box["u_queue"][1], f"{chroma} reaches into the queue's band")
    spine = box["u_bank_l1_even"][0] - box["u_bank_l0_even"][2]
    expect(spine >= SPINE - 1, f"spine between the bank columns is {spine:.0f} um, under {SPINE:.0f}")

    names = list(macros.values())
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(design.box(first), design.box(second)):
                report.fail(f"{first} overlaps {second}")


def check_keep_outs(design, report, legal):
    macros = [name for name in design.components if design.is_macro(name)]
    for name in macros:
        x1, y1, x2, y2 = design.box(name)
        halo = (x1 - MACRO_HALO + 0.01, y1 - MACRO_HALO + 0.01, x2 + MACRO_HALO - 0.01, y2 + MACRO_HALO - 0.01)
        if not any(box[0] <= halo[0] and box[1] <= halo[1] and box[2] >= halo[2] and box[3] >= halo[3]
                   for box in design.blockages):
            report.fail(f"{name} has no {MACRO_HALO:.0f} um placement keep-out")

    # Global placement leaves some overlap that legalization removes, so only
    # a legalized design must keep every cell out.
    halos = [tuple(value + offset for value, offset in zip(design.box(name), (-MACRO_HALO, -MACRO_HALO,
                                                                              MACRO_HALO, MACRO_HALO)))
             for name in macros]
    cells = 0
    inside = []
    for name, (master, place) in design.components.items():
        if design.is_macro(name) or place is None:
            continue
        cells += 1
        x1, y1, x2, y2 = design.box(name)
        center = ((x1 + x2) / 2, (y1 + y2) / 2)
        for halo in halos:
            if halo[0] < center[0] < halo[2] and halo[1] < center[1] < halo[3]:
                inside.append(name)
                break
    allowed = 0 if legal else int(GLOBAL_PLACEMENT_OVERLAP * cells)
    print(f"keep-outs: {len(inside)} of {cells} cells inside, {allowed} allowed")
    if len(inside) > allowed:
        report.fail(f"{len(inside)} cells lie within {MACRO_HALO:.0f} um of a macro, such as {inside[0]}")


def pin_edge(design, location):
    x, y = location
    x1, y1, x2, y2 = design.die
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get)


def check_pins(design, report):
    signal_pins = {name: value for name, value in design.pins.items() if not value[3]}
    x1, y1, x2, y2 = design.die
    return_low = macro_named(design, "u_return_low")
    return_high = macro_named(design, "u_return_high")
    for name, (net, layers, location, special) in sorted(signal_pins.items()):
        if location is None:
            report.fail(f"pin {name} is not placed")
            continue
        for layer in layers:
            if layer not in SIGNAL_LAYERS:
                report.fail(f"pin {name} is on {layer}, outside Metal2 to Metal5")
        edge = pin_edge(design, location)
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith("cmd_"):
            if edge != "west" or location[1] < (y1 + y2) / 2:
                report.fail(f"pin {name} is on the {edge} edge at y {location[1]:.0f}, not the upper west edge")
        elif base.startswith("pix_"):
            if edge != "east":
                report.fail(f"pin {name} is on the {edge} edge, not the east edge")
        elif base.startswith("m_axi_"):
            between = (return_low is None or return_high is None or
                       design.box(return_low)[2] <= location[0] <= design.box(return_high)[0])
            if edge != "north" or not between:
                report.fail(f"pin {name} is on the {edge} edge at x {location[0]:.0f}, "
                            f"not the north edge between the return SRAMs")
        elif base in CORNER_PORTS:
            near = location[0] - x1 <= CORNER_REACH and location[1] - y1 <= CORNER_REACH
            if not near:
                report.fail(f"pin {name} at ({location[0]:.0f}, {location[1]:.0f}) is not at the southwest corner")
        else:
            report.fail(f"pin {name} belongs to no interface")
    print(f"pins {len(signal_pins)} signal, {len(design.pins) - len(signal_pins)} supply")


def designed_order(buses):
    names = []
    for bus in buses:
        if len(bus) == 1:
            names.append(bus[0])
            continue
        name, first, last = bus
        step = 1 if last >= first else -1
        names += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    return names


def check_pin_order(design, report):
    designed = set()
    for edge, (layer, pitch, stretch, buses) in PIN_ORDER.items():
        across = edge in ("north", "south")
        behind = "west of" if across else "south of"
        names = designed_order(buses)
        designed.update(names)

        places = []
        for name in names:
            pin = design.pins.get(name)
            if pin is None or pin[2] is None:
                report.fail(f"pin {name} of the {edge} edge's order is missing or not placed")
                continue
            net, layers, location, special = pin
            if pin_edge(design, location) != edge:
                report.fail(f"pin {name} is on the {pin_edge(design, location)} edge, not the {edge} edge as designed")
                continue
            position = location[0] if across else location[1]
            if set(layers) != {layer}:
                report.fail(f"pin {name} is on {'/'.join(sorted(set(layers)))}, not {layer} as designed")
            if not stretch[0] <= position <= stretch[1]:
                report.fail(f"pin {name} at {position:.2f} um lies outside the {edge} edge's stretch "
                            f"of {stretch[0]:.0f} to {stretch[1]:.0f} um")
            places.append((name, position))
        if len(places) < 2:
            report.fail(f"the {edge} edge holds {len(places)} of its {len(names)} designed pins")
            continue

        inversions = [(first, second) for first, second in zip(places, places[1:]) if second[1] <= first[1]]
        for (first, first_place), (second, second_place) in inversions:
            report.fail(f"{second} at {second_place:.2f} um lies {behind} {first} at {first_place:.2f} um, "
                        f"against the designed order")

        positions = sorted(place for name, place in places)
        gaps = [second - first for first, second in zip(positions, positions[1:])]
        if min(gaps) < pitch - PITCH_TOLERANCE or max(gaps) > pitch + PITCH_TOLERANCE:
            report.fail(f"pins on the {edge} edge stand {min(gaps):.2f} to {max(gaps):.2f} um apart, "
                        f"not evenly at {pitch:.2f} um")
        print(f"pin order {edge}: {len(places)} pins on {layer} from {positions[0]:.2f} to {positions[-1]:.2f} um, "
              f"{len(inversions)} out of order")

    for name, (net, layers, location, special) in sorted(design.pins.items()):
        if not special and name not in designed:
            report.fail(f"pin {name} has no place in the designed order")


def check_layers(design, settings, report):
    if settings.get("MIN_ROUTING_LAYER") != "Metal2":
        report.fail(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not Metal2")
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        report.fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
    for setting in ("IO_PLACER_H", "IO_PLACER_V"):
        for layer in settings.get(setting, "").split():
            if layer not in SIGNAL_LAYERS:
                report.fail(f"{setting} names {layer}, outside Metal2 to Metal5")
    if "TopMetal2" in design.supply_layers:
        report.fail("the supply grid uses TopMetal2, which is the chip's")
    straps = {layer for layer in design.supply_layers if layer in ("Metal5", "TopMetal1")}
    if straps != {"Metal5", "TopMetal1"}:
        report.fail(f"the supply grid has straps on {sorted(straps)}, not on Metal5 and TopMetal1")
    for name, (net, layers, location, special) in design.pins.items():
        if special and any(layer != "TopMetal1" for layer in layers):
            report.fail(f"supply pin {name} is on {sorted(set(layers))}, not TopMetal1 alone")


def check_regions(design, report):
    for name in ("advance_l0", "advance_l1"):
        if name not in design.regions or name not in design.groups:
            report.fail(f"no region {name}")
            continue
        boxes = design.regions[name]
        region_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        listed = design.groups[name][1]
        members = {member for member in listed if "*" not in member}
        patterns = [re.compile("^" + re.escape(member).replace(r"\*", ".*") + "$")
                    for member in listed if "*" in member]
        if patterns:
            members.update(component for component in design.components
                           if any(pattern.match(component) for pattern in patterns))
        area = 0.0
        outside = 0
        for component in design.components:
            master, place = design.components[component]
            if place is None or design.is_macro(component):
                continue
            x1, y1, x2, y2 = design.box(component)
            center = ((x1 + x2) / 2, (y1 + y2) / 2)
            inside = any(box[0] <= center[0] <= box[2] and box[1] <= center[1] <= box[3] for box in boxes)
            if inside:
                area += (x2 - x1) * (y2 - y1)
            elif component in members:
                outside += 1
        density = area / region_area if region_area else 1.0
        print(f"region {name}: {len(members)} members, density {100 * density:.1f}%")
        if density >= ADVANCE_DENSITY_LIMIT:
            report.fail(f"region {name} is {100 * density:.1f}% full, not below {100 * ADVANCE_DENSITY_LIMIT:.0f}%")
        if outside:
            report.fail(f"{outside} cells of {name} lie outside their region")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def is_flop(design, component):
    return design.components.get(component, ("",))[0].startswith("sg13g2_sdf")


def is_buffer(design, component):
    master = design.components.get(component, ("",))[0]
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def through_buffers(design, net):
    """Sinks of a net, looking through buffers and delay cells."""
    found = []
    for component, pin in design.sinks(net):
        if component != "PIN" and is_buffer(design, component):
            found.extend(through_buffers(design, design.net_of.get((component, "X"))))
        else:
            found.append((component, pin))
    return found


def clock_of(design, component):
    net = design.net_of.get((component, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for other, pin in design.nets.get(net, []):
            if other == "PIN" and pin in CHAINS:
                return pin
        driver = design.driver(net)
        if driver is None:
            return None
        master = design.components[driver[0]][0]
        if "lgcp" in master:
            net = design.net_of.get((driver[0], "CLK"))
        elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = design.net_of.get((driver[0], "A"))
        else:
            return None
    return None


def sources(design, net, depth):
    found = []
    if net is None:
        return found
    if any(component == "PIN" for component, pin in design.nets.get(net, [])):
        found.append("port")
    driver = design.driver(net)
    if driver is None or driver[0] == "PIN":
        return found
    component = driver[0]
    master = design.components[component][0]
    if is_flop(design, component):
        found.append(component)
    elif master.startswith("sg13g2_tie"):
        found.append("tie")
    elif depth > 0 and not design.is_macro(component):
        for pin, direction in design.directions.get(master, {}).items():
            if direction == "INPUT":
                found.extend(sources(design, design.net_of.get((component, pin)), depth - 1))
    return found


def is_first_stage(design, component, clocks):
    data = sources(design, design.net_of.get((component, "D")), 3)
    for source in data:
        if source == "port":
            return True
        if source != "tie" and clocks.get(source) != clocks[component]:
            return True
    reset = sources(design, design.net_of.get((component, "RESET_B")), 0)
    return "tie" in data and "port" in reset


def check_scan(design, report):
    flops = [name for name in design.components if is_flop(design, name)]
    clocks = {name: clock_of(design, name) for name in flops}
    unclocked = [name for name, clock in clocks.items() if clock is None]
    if unclocked:
        report.fail(f"{len(unclocked)} scan flip-flops have no clock port, such as {unclocked[0]}")

    lengths = defaultdict(list)
    stitched = set()
    for clock, ports in CHAINS.items():
        for port in ports:
            start = design.pins.get(f"scan_in[{port}]")
            if start is None or start[0] is None:
                report.fail(f"scan_in[{port}] is missing or unconnected")
                continue
            net = start[0]
            chain = []
            ended = False
            for _ in range(len(flops) + 1):
                sinks = [(component, pin) for component, pin in through_buffers(design, net)
                         if pin == "SCD" or component == "PIN"]
                outputs = [pin for component, pin in sinks if component == "PIN"]
                if f"scan_out[{port}]" in outputs:
                    ended = True
                    break
                scan_inputs = [component for component, pin in sinks if pin == "SCD"]
                if len(scan_inputs) != 1:
                    report.fail(f"scan chain {port} forks or breaks after {len(chain)} flip-flops")
                    break
                chain.append(scan_inputs[0])
                net = design.net_of.get((scan_inputs[0], "Q"))
            if not ended:
                report.fail(f"scan chain {port} does not reach scan_out[{port}]")
                continue
            stitched.update(chain)
            lengths[clock].append(len(chain))
            foreign = [name for name in chain if clocks.get(name) != clock]
            if foreign:
                report.fail(f"scan chain {port} holds {len(foreign)} flip-flops not on {clock}, such as {foreign[0]}")
            if chain and is_first_stage(design, chain[-1], clocks):
                report.fail(f"scan chain {port} ends on the synchronizer first stage {chain[-1]}")
            print(f"scan chain {port}: {len(chain)} flip-flops on {clock}")

    chain_count = sum(len(value) for value in lengths.values())
    if chain_count != 8:
        report.fail(f"{chain_count} scan chains are stitched, not 8")
    for clock, values in lengths.items():
        if values and max(values) - min(values) > max(2, 0.02 * max(values)):
            report.fail(f"chains on {clock} are unbalanced: {values}")
    loose = len(flops) - len(stitched)
    if loose:
        report.fail(f"{loose} scan flip-flops are on no chain")

    # scan_en and its buffer tree keep to the fanout limit
    enable = design.pins.get("scan_en", (None,))[0]
    pending = [enable] if enable else []
    nets = 0
    while pending:
        net = pending.pop()
        nets += 1
        sinks = [sink for sink in design.sinks(net) if sink[0] != "PIN"]
        if len(sinks) > FANOUT_LIMIT:
            report.fail(f"scan_en net {net} drives {len(sinks)} pins, over {FANOUT_LIMIT}")
        for component, pin in sinks:
            if is_buffer(design, component):
                pending.append(design.net_of.get((component, "X")))
    print(f"scan_en reaches its loads over {nets} nets")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--legal", action="store_true", help="the cells are legalized")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.config] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL: input {path} is missing")
            sys.exit(1)

    sizes, directions = read_lef(arguments.lef)
    design = Design(arguments.def_file, sizes, directions)
    settings = read_settings(arguments.config)
    report = Report()

    if design.die is None or not design.rows:
        report.fail(f"{arguments.def_file} has no die area or rows")
    else:
        check_die(design, report)
        check_utilization(design, report)
        check_macros(design, report)
        check_keep_outs(design, report, arguments.legal)
        check_pins(design, report)
        check_pin_order(design, report)
        check_layers(design, settings, report)
        check_regions(design, report)
        check_spares(design, report)
        check_scan(design, report)

    if report.failures:
        print(f"check_floorplan: {report.failures} failures in {arguments.def_file}")
        sys.exit(1)
    print(f"check_floorplan: {arguments.def_file} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
