#!/usr/bin/env python3
# ============================================================================
# trace_delta.py : pixel-port traces of the base and ECO revisions compared
# ============================================================================

import argparse
import re
import sys

from trace_compare import read_log, run_lines

FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def read_figures(path, run=None):
    figures = {}
    for line in run_lines(path, run):
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            if not match:
                sys.exit(f"trace_delta: unparsed figure line: {line.rstrip()}")
            figures[match.group(1)] = float(match.group(2))
    return figures


def delta(base, eco):
    """Order, tag and data must match; returns the moves, or the first difference as text."""
    for number, (before, after) in enumerate(zip(base, eco)):
        if before[1:] != after[1:]:
            return None, (f"transfer {number} differs: base tag {before[1]:05x} data crc {before[2]:08x}, "
                          f"ECO tag {after[1]:05x} data crc {after[2]:08x}")
    if len(base) != len(eco):
        return None, f"{len(base)} transfers in the base, {len(eco)} in the ECO revision"
    moves = [(number, before[0], after[0], before[1])
             for number, (before, after) in enumerate(zip(base, eco)) if before[0] != after[0]]
    return moves, None


def report(label, base, eco, moves):
    print(f"trace_delta: {label}: {len(base)} transfers equal in order, tag and data")
    print(f"trace_delta: {label}: {len(moves)} of {len(base)} transfers move")
    if not moves:
        return
    number, before, after, tag = moves[0]
    print(f"trace_delta: {label}: first transfer that moves is {number}, tag {tag:05x}, "
          f"cycle {before} in the base and {after} in the ECO revision")
    largest = max(moves, key=lambda move: (abs(move[2] - move[1]), -move[0]))
    print(f"trace_delta: {label}: largest shift {largest[2] - largest[1]:+d} cycles, at transfer {largest[0]}, "
          f"tag {largest[3]:05x}")
    earliest = min(after - before for _, before, after, _ in moves)
    latest = max(after - before for _, before, after, _ in moves)
    print(f"trace_delta: {label}: shifts from {earliest:+d} to {latest:+d} cycles, "
          f"last transfer at cycle {base[-1][0]} in the base and {eco[-1][0]} in the ECO revision")


def self_test(base):
    middle = len(base) // 2
    swapped = list(base)
    swapped[middle], swapped[middle + 1] = swapped[middle + 1], swapped[middle]
    retagged = list(base)
    retagged[middle] = (retagged[middle][0], retagged[middle][1] ^ 1, retagged[middle][2])
    changed = list(base)
    changed[-1] = (changed[-1][0], changed[-1][1], changed[-1][2] ^ 1)
    shortened = base[:-1]
    late = [(cycle + (3 if number >= middle else 0), tag, crc) for number, (cycle, tag, crc) in enumerate(base)]

    failed = False
    for name, trace in (("order", swapped), ("tag", retagged), ("data", changed), ("count", shortened)):
        moves, difference = delta(base, trace)
        print(f"trace_delta: self-test, {name} changed: {difference or 'not found'}")
        failed |= difference is None
    moves, difference = delta(base, late)
    print(f"trace_delta: self-test, paced 3 cycles later from transfer {middle}: "
          f"{len(moves) if moves is not None else difference} transfers move")
    failed |= moves is None or len(moves) != len(base) - middle or moves[0][0] != middle
    moves, difference = delta(base, base)
    failed |= moves != []
    print("TRACE DELTA SELF-TEST FAIL" if failed else "TRACE DELTA SELF-TEST PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label", help="name of the run, for the report")
    parser.add_argument("base", help="simulation log of the base revision with +trace")
    parser.add_argument("eco", nargs="?", help="simulation log of the ECO revision with +trace")
    parser.add_argument("--faster", metavar="FIGURE",
                        help="the ECO revision's FIGURE, in cycles, must be below the base's")
    parser.add_argument("--same-before", metavar="CYCLE", type=int,
                        help="no transfer of the base before this cycle may move")
    parser.add_argument("--run", metavar="NAME",
                        help="take only this run's transfers and figures from logs of several runs")
    parser.add_argument("--self-test", action="store_true",
                        help="show that traces with two transfers swapped, a tag changed, a byte changed "
                             "or a transfer missing fail, and count the moves of a trace paced later")
    arguments = parser.parse_args()

    base = read_log(arguments.base, arguments.run)
    if arguments.self_test:
        return self_test(base)
    if not arguments.eco:
        parser.error("the ECO revision's log is needed")
    eco = read_log(arguments.eco, arguments.run)

    moves, difference = delta(base, eco)
    if moves is None:
        print(f"trace_delta: {arguments.label}: {difference}")
        print("TRACE DELTA FAIL")
        return 1
    report(arguments.label, base, eco, moves)

    failed = False
    base_figures = read_figures(arguments.base, arguments.run)
    eco_figures = read_figures(arguments.eco, arguments.run)
    for name in sorted(set(base_figures) | set(eco_figures)):
        print(f"trace_delta: {arguments.label}: {name} {base_figures.get(name, 'none')} in the base, "
              f"{eco_figures.get(name, 'none')} in the ECO revision")
    if arguments.faster:
        if arguments.faster not in base_figures or arguments.faster not in eco_figures:
            print(f"trace_delta: {arguments.label}: figure {arguments.faster} missing from a log")
            failed = True
        elif eco_figures[arguments.faster] >= base_figures[arguments.faster]:
            print(f"trace_delta: {arguments.label}: {arguments.faster} is not lower in the ECO revision")
            failed = True
    if arguments.same_before is not None:
        early = [move for move in moves if move[1] < arguments.same_before]
        compared = sum(1 for cycle, _, _ in base if cycle < arguments.same_before)
        print(f"trace_delta: {arguments.label}: {compared} transfers before cycle {arguments.same_before}, "
              f"{len(early)} of them move")
        failed |= bool(early) or compared == 0

    print("TRACE DELTA FAIL" if failed else "TRACE DELTA PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
