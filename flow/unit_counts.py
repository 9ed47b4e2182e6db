#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : synthesized cells by unit from the hierarchical count
# ============================================================================
"""Cells of each unit in the hierarchical synthesis's cell usage report.

A unit's count holds its submodules', clock gates and macro wrappers
included. The lanes, the layer-3 crossbar and the merger are given alone
and everything else as shared units.
"""

import argparse
import re
import sys
from collections import defaultdict

UNITS = (("lanes", "trs_lane"), ("crossbar", "trs_l3_xbar"), ("merger", "trs_merger"))


def fail(message):
    print(f"unit_counts: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    own = {}
    children = defaultdict(list)
    module = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            module = header.group(1)
            in_submodules = False
            if module == "design hierarchy":
                break
            continue
        if module is None:
            continue
        cells = re.match(r"^\s+(\d+)\s+[\d.]+ cells$", line)
        if cells:
            own[module] = int(cells.group(1))
            continue
        if re.match(r"^\s+\d+\s+- submodules$", line):
            in_submodules = True
            continue
        child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if in_submodules and child:
            children[module].append((child.group(2), int(child.group(1))))
        elif in_submodules and line.strip() and not child:
            in_submodules = False
    if not own:
        fail(f"{path} holds no module counts")
    return own, children


def total(module, own, children, instances, seen=()):
    if module in seen:
        fail(f"module {module} instantiates itself")
    if module not in own:
        fail(f"no count for module {module}")
    count = own[module]
    for child, copies in children.get(module, []):
        count += copies * total(child, own, children, instances, seen + (module,))
    return count


def instances_of(top, own, children):
    found = defaultdict(int)

    def walk(module, copies):
        found[module] += copies
        for child, number in children.get(module, []):
            walk(child, copies * number)

    walk(top, 1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", default="woodbridge_trs")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    own, children = read_report(args.report)
    overall = total(args.top, own, children, None)
    copies = instances_of(args.top, own, children)
    rows = []
    counted = 0
    for label, module in UNITS:
        if copies.get(module, 0) == 0:
            fail(f"{args.report} has no instance of {module}")
        each = total(module, own, children, None)
        rows.append((label, copies[module], each, copies[module] * each))
        counted += copies[module] * each
    rows.append(("shared units", 1, overall - counted, overall - counted))
    print(f"Synthesized cells by unit{(' of ' + args.label) if args.label else ''} ({args.report})")
    print(f"{'unit':<14} {'copies':>6} {'each':>8} {'cells':>8}")
    for label, number, each, cells in rows:
        print(f"{label:<14} {number:>6} {each:>8,} {cells:>8,}")
    print(f"{'total':<14} {'':>6} {'':>8} {overall:>8,}")


if __name__ == "__main__":
    main()
