#!/usr/bin/env python3
# ============================================================================
# eco_record.py : record of the ECO rounds on the routed design
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys

HOLD_LINES = 10
FILL_PREFIX = "sg13g2_fill_"


def fail(text):
    sys.exit("eco_record: " + text)


def read_def(path):
    """Per net, a hash of its connections and a hash of its wiring; per
    component, its cell and place."""
    nets = {}
    components = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                if current is not None:
                    fail("%s: net %s has no end" % (path, current[0]))
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)(.*?);?\s*$", line)
                if match:
                    components[match.group(1)] = (match.group(2), match.group(3).strip())
            elif section == "nets":
                if current is None:
                    match = re.match(r"\s*- (\S+)(.*)$", line)
                    if not match:
                        fail("%s: cannot read the net line '%s'" % (path, line.strip()))
                    current = [match.group(1), [match.group(2)]]
                else:
                    current[1].append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(current[1])
                    head, _, wiring = text.partition("+ ROUTED")
                    pins = sorted(re.findall(r"\( (\S+ \S+) \)", head))
                    segments = sorted(part.strip() for part in wiring.rstrip().rstrip(";").split("NEW"))
                    nets[current[0]] = (hashlib.sha1(" ".join(pins).encode()).hexdigest(),
                                        hashlib.sha1("\n".join(segments).encode()).hexdigest())
                    current = None
    if not nets or not components:
        fail("%s: no NETS or COMPONENTS section" % path)
    return nets, components


def read_hold(path):
    """Endpoints and slack of a hold report in the end format."""
    rows = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line)
            if match:
                rows.append((float(match.group(5)), match.group(1)))
    if not rows:
        fail("%s: no endpoint lines" % path)
    return sorted(rows)[:HOLD_LINES]


def read_rounds(path):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not lines or lines[0][0] != "round":
        fail("%s: no header" % path)
    return [dict(zip(lines[0], line)) for line in lines[1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the ECO stage's output folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rounds = read_rounds(os.path.join(args.folder, "eco_rounds.tsv"))
    report = ["ECO rounds on the routed design, written by flow/eco_record.py", ""]
    report.append("%-6s %-10s %-10s %-7s %-7s %s" % ("round", "setup slow", "hold fast", "cells", "nets", "router violations"))
    for entry in rounds:
        report.append("%-6s %-10s %-10s %-7s %-7s %s" % (entry["round"], entry["setup_slow"], entry["hold_fast"],
                                                        entry["cells_added"], entry["nets_destroyed"],
                                                        entry["router_violations"]))
    if not rounds:
        report.append("no round ran: setup met and hold within its margin on the routed design")

    net_lists = []
    for entry in rounds:
        number = int(entry["round"])
        before_def = os.path.join(args.folder, "round_%d.def" % (number - 1))
        after_def = os.path.join(args.folder, "round_%d.def" % number)
        before_nets, before_cells = read_def(before_def)
        after_nets, after_cells = read_def(after_def)

        after_cells = {name: cell for name, cell in after_cells.items() if not cell[0].startswith(FILL_PREFIX)}
        before_cells = {name: cell for name, cell in before_cells.items() if not cell[0].startswith(FILL_PREFIX)}
        added = [name for name in after_cells if name not in before_cells]
        removed = [name for name in before_cells if name not in after_cells]
        moved = [name for name in after_cells if name in before_cells and after_cells[name] != before_cells[name]]
        kinds = collections.Counter(after_cells[name][0] for name in added)
        new_nets = sorted(name for name in after_nets if name not in before_nets)
        gone_nets = sorted(name for name in before_nets if name not in after_nets)
        reconnected = sorted(name for name in after_nets if name in before_nets
                             and after_nets[name][0] != before_nets[name][0])
        rerouted = sorted(name for name in after_nets if name in before_nets
                          and after_nets[name][0] == before_nets[name][0]
                          and after_nets[name][1] != before_nets[name][1])
        clock_nets = [name for name in rerouted if "clk" in name.lower()]

        report += ["", "round %d" % number, ""]
        report.append("cells added: %d (%s)" % (len(added), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
        report.append("cells removed: %d, cells resized or moved: %d (fill cells left out)" % (len(removed), len(moved)))
        report.append("nets whose wiring changed: %d" % (len(new_nets) + len(reconnected) + len(rerouted)))
        report.append("  new nets: %d" % len(new_nets))
        report.append("  nets with changed connections: %d" % len(reconnected))
        report.append("  nets rerouted with unchanged connections: %d, of them clock nets: %d" % (
            len(rerouted), len(clock_nets)))
        report.append("  nets removed: %d" % len(gone_nets))
        for when, name in (("before", "round_%d.hold.rpt" % (number - 1)), ("after", "round_%d.hold.rpt" % number)):
            report.append("worst hold endpoints at the fast corner %s:" % when)
            for slack, endpoint in read_hold(os.path.join(args.folder, name)):
                report.append("  %7.3f  %s" % (slack, endpoint))
        net_lists.append((number, new_nets, reconnected, rerouted, gone_nets))

    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    nets_out = os.path.splitext(args.out)[0] + "_nets.tsv"
    with open(nets_out, "w") as handle:
        handle.write("round\tchange\tnet\n")
        for number, new_nets, reconnected, rerouted, gone_nets in net_lists:
            for change, names in (("new", new_nets), ("connections", reconnected), ("rerouted", rerouted),
                                  ("removed", gone_nets)):
                for name in names:
                    handle.write("%d\t%s\t%s\n" % (number, change, name))
    print("\n".join(report[:2 + len(rounds) + 1]))
    print("eco_record: %s and %s" % (args.out, nets_out))


if __name__ == "__main__":
    main()
