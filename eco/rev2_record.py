#!/usr/bin/env python3
# ============================================================================
# rev2_record.py : record of the revision 2 edit on the routed design
# ============================================================================

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_record import read_def  # noqa: E402


def fail(text):
    sys.exit("rev2_record: " + text)


def read_tsv(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_timing(folder, side, mode):
    path = os.path.join(folder, f"{side}_{mode}.tsv")
    if not os.path.exists(path):
        fail(f"no {path}")
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5:
            fail(f"{path}: cannot read '{line.strip()}'")
        key = (fields[1], fields[2], fields[3])
        rows[key] = fields[4:]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco", required=True, help="the stage's folder")
    parser.add_argument("--timing", required=True, help="folder of the timing tables")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    spares = read_tsv(os.path.join(arguments.eco, "edit_spares.tsv"))
    loads = read_tsv(os.path.join(arguments.eco, "edit_nets.tsv"))
    touched = [line.strip() for line in open(os.path.join(arguments.eco, "routed_nets.txt")) if line.strip()]

    base_nets, base_cells = read_def(arguments.base_def)
    nets, cells = read_def(os.path.join(arguments.eco, "woodbridge_trs.def"))
    escaped = {name.replace("[", "\\[").replace("]", "\\]") for name in touched} | set(touched)
    rewired = sorted(name for name in nets if name not in base_nets or nets[name][0] != base_nets[name][0])
    moved = sorted(name for name in nets if name in base_nets and nets[name][0] == base_nets[name][0]
                   and nets[name][1] != base_nets[name][1] and name not in escaped)
    lost = sorted(name for name in base_nets if name not in nets)
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    placed = {value for value in base_cells.values()}
    changed_place = sorted(name for name in added if cells[name] not in placed)
    resized = sorted(name for name in cells if name in base_cells and cells[name] != base_cells[name])

    lines = ["# record of the revision 2 edit, written by eco/rev2_record.py", ""]
    lines.append("1 Spares used")
    lines.append("")
    lines.append(f"{'spare':<24} {'cluster':<8} {'instance':<40} {'cell':<18} {'distance':>9}  farthest")
    for row in spares:
        lines.append(f"{row['spare']:<24} {row['cluster']:<8} {row['instance']:<40} {row['cell']:<18} "
                     f"{float(row['distance_um']):>7.1f} um  {row['farthest'] or 'used spares only'}")
    lines.append("")
    lines.append("2 Loads of each net that the edit changed (the kit's limit is 8)")
    lines.append("")
    for row in loads:
        lines.append(f"{row['net']:<44} {row['loads_before']:>3} -> {row['loads_after']}")
    lines.append("")
    lines.append("3 Cells and nets against release 1.2's routed DEF")
    lines.append("")
    lines.append(f"cells added by name {len(added)}, removed by name {len(removed)}, "
                 f"resized {len(resized)}, with a cell and place that the base lacks {len(changed_place)}")
    lines.append(f"nets routed again by the stage {len(touched)}, of them made by the edit "
                 f"{len([n for n in touched if n not in base_nets and n.replace('[', chr(92) + '[').replace(']', chr(92) + ']') not in base_nets])}")
    lines.append(f"nets whose connections changed {len(rewired)}, nets removed {len(lost)}")
    lines.append(f"nets with the same connections and new wiring (moved by the router) {len(moved)}")
    for name in moved:
        lines.append(f"    {name}")
    lines.append("")
    lines.append("4 Slack before (release 1.2) and after (revision 2), from the stage's extraction, ns")
    lines.append("")
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'point':<58} {'before':>8} {'after':>8}")
    for mode in ("func", "off", "shift"):
        before = read_timing(arguments.timing, "base", mode)
        after = read_timing(arguments.timing, "rev2", mode)
        for key in sorted(set(before) | set(after), key=lambda k: (k[1] != "block", k[1], k[0])):
            corner, point, kind = key
            old = before.get(key, ["-"])[0]
            new = after.get(key, ["-"])[0]
            lines.append(f"{mode:<6} {corner:<6} {kind:<6} {point:<58} {old:>8} {new:>8}")
            if len(after.get(key, [])) > 1:
                lines.append(f"{'':<20} {after[key][1]}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"rev2_record: {len(spares)} spares, {len(touched)} nets routed, {len(moved)} neighbours moved, "
          f"cells added {len(added)} removed {len(removed)} resized {len(resized)}")
    if resized or changed_place or len(added) != len(spares) or len(removed) != len(spares):
        fail("cells other than the used spares changed")


if __name__ == "__main__":
    main()
