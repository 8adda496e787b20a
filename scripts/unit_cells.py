#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : synthesized cells by unit and by module
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def totals(modules, name, areas, memo):
    if name in memo:
        return memo[name]
    count = defaultdict(float)
    for cell in modules[name].get("cells", {}).values():
        kind = cell["type"]
        if kind in modules and modules[kind].get("cells"):
            for key, value in totals(modules, kind, areas, memo).items():
                count[key] += value
        elif kind in modules and modules[kind].get("attributes", {}).get("blackbox") is None and kind.startswith("RM_"):
            count["macros"] += 1
        else:
            count["cells"] += 1
            count["area"] += areas.get(kind, 0.0)
            if REGISTER.match(kind):
                count["registers"] += 1
            if BUFFER.match(kind):
                count["buffers"] += 1
    memo[name] = count
    return count


def base_module(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="hierarchical netlist as JSON")
    parser.add_argument("top")
    parser.add_argument("--liberty", nargs="*", default=[])
    arguments = parser.parse_args()

    modules = json.load(open(arguments.netlist))["modules"]
    if arguments.top not in modules:
        sys.exit(f"unit_cells: no module {arguments.top} in {arguments.netlist}")
    areas = liberty_areas(arguments.liberty)
    memo = {}

    rows = []
    own = defaultdict(float)
    for instance, cell in modules[arguments.top]["cells"].items():
        kind = cell["type"]
        if kind in modules and modules[kind].get("cells"):
            rows.append((instance, base_module(kind), totals(modules, kind, areas, memo)))
        else:
            own["cells"] += 1
            own["area"] += areas.get(kind, 0.0)
            own["registers"] += 1 if REGISTER.match(kind) else 0
            own["buffers"] += 1 if BUFFER.match(kind) else 0
    rows.append(("(top level)", arguments.top, own))

    # Small wrappers are summed into one line each by module.
    grouped = defaultdict(lambda: defaultdict(float))
    named = []
    for instance, module, count in rows:
        if module in ("sram_1p_256x64", "sram_1p_512x64", "sram_2p_256x32", "clock_gate", "sync_bit", "reset_sync"):
            for key, value in count.items():
                grouped[module][key] += value
            grouped[module]["instances"] += 1
        else:
            named.append((instance, module, count))
    for module, count in sorted(grouped.items()):
        named.append((f"{int(count['instances'])} x", module, count))

    header = f"{'Instance':<28} {'Module':<24} {'Cells':>8} {'Registers':>10} {'Buffers':>8} {'Area um2':>11}"
    print("Synthesized cells by unit")
    print()
    print(header)
    print("-" * len(header))
    whole = defaultdict(float)
    for instance, module, count in sorted(named, key=lambda row: -row[2]["cells"]):
        print(f"{instance:<28} {module:<24} {int(count['cells']):>8} {int(count['registers']):>10} "
              f"{int(count['buffers']):>8} {count['area']:>11.0f}")
        for key, value in count.items():
            whole[key] += value
    print("-" * len(header))
    print(f"{'total':<28} {'':<24} {int(whole['cells']):>8} {int(whole['registers']):>10} "
          f"{int(whole['buffers']):>8} {whole['area']:>11.0f}")


if __name__ == "__main__":
    main()
