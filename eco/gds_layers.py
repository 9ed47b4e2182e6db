#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : layer-by-layer difference of two GDS files
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db

# Layers that a change in metal and via layers may alter: the routing
# metals, their vias, and each one's pin, text and fill datatypes.
METAL_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def read_names(path):
    """GDS layer and datatype to the kit's layer name, from its layer
    properties file."""
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)", source)
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def main():
    parser = argparse.ArgumentParser(description="layer-by-layer difference of two GDS files")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = read_names(arguments.layers)

    def is_metal(key):
        return names.get(key, "unnamed").split(".")[0] in METAL_LAYERS
    base = db.Layout()
    base.read(arguments.base)
    changed = db.Layout()
    changed.read(arguments.changed)

    # Every cell and layer: the shapes of one side that the other lacks,
    # counted as multisets, and the instances of each cell likewise
    counts = collections.defaultdict(lambda: [0, 0])
    cells = collections.Counter()
    missing = []
    # A cell that holds only metal and via shapes, such as a via of the
    # router, counts as metal where it is placed
    base_cells = {}
    for cell in (base.cell(index) for index in base.each_cell_bottom_up()):
        holds = any(not cell.shapes(index).is_empty() and not is_metal((base.get_info(index).layer, base.get_info(index).datatype))
                    for index in base.layer_indexes())
        base_cells[cell.name] = holds or any(base_cells.get(base.cell(child).name, True) for child in cell.each_child_cell())
    via_layers = {}
    for cell in base.each_cell():
        if not base_cells[cell.name]:
            via_layers[cell.name] = [(base.get_info(index).layer, base.get_info(index).datatype)
                                     for index in base.layer_indexes() if not cell.shapes(index).is_empty()]
    names_b = {cell.name: cell for cell in changed.each_cell()}
    names_a = {cell.name for cell in base.each_cell()}
    missing += [f"cell only in the change: {name}" for name in sorted(set(names_b) - names_a)]
    for cell_a in base.each_cell():
        cell_b = names_b.get(cell_a.name)
        if cell_b is None:
            missing.append(f"cell only in the base: {cell_a.name}")
            continue
        keys = set()
        for layout in (base, changed):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        for key in keys:
            index_a = base.find_layer(*key)
            index_b = changed.find_layer(*key)
            shapes_a = collections.Counter(str(shape) for shape in cell_a.shapes(index_a).each()) \
                if index_a is not None else collections.Counter()
            shapes_b = collections.Counter(str(shape) for shape in cell_b.shapes(index_b).each()) \
                if index_b is not None else collections.Counter()
            a_only = sum((shapes_a - shapes_b).values())
            b_only = sum((shapes_b - shapes_a).values())
            counts[key][0] += a_only
            counts[key][1] += b_only
            if a_only or b_only:
                cells[cell_a.name] += 1
        for kind, wanted in (("cell instances", True), ("via instances", False)):
            insts_a = collections.Counter(f"{inst.cell.name} {inst.trans} {inst.size()}" for inst in cell_a.each_inst()
                                          if base_cells.get(inst.cell.name, True) == wanted)
            insts_b = collections.Counter(f"{inst.cell.name} {inst.trans} {inst.size()}" for inst in cell_b.each_inst()
                                          if base_cells.get(inst.cell.name, True) == wanted)
            counts[(kind, "")][0] += sum((insts_a - insts_b).values())
            counts[(kind, "")][1] += sum((insts_b - insts_a).values())
            if not wanted:
                for side, extra in ((0, insts_a - insts_b), (1, insts_b - insts_a)):
                    for text, number in extra.items():
                        for key in via_layers.get(text.split()[0], ()):
                            counts[key][side] += number
            if insts_a != insts_b:
                cells[cell_a.name] += 1

    layers = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    lines = [f"# layers of {arguments.changed} against {arguments.base}, written by eco/gds_layers.py",
             "# shapes only in the base and only in the change, in every cell, with the shapes of each placed via; base layers are all but the routing metals and vias",
             "layer\tname\tkind\tbase_only\tchange_only"]
    base_faults = []
    for key in sorted(layers):
        name = names.get(key, "unnamed")
        kind = "metal" if name.split(".")[0] in METAL_LAYERS else "base"
        a_only, b_only = counts.get(key, [0, 0])
        lines.append(f"{key[0]}/{key[1]}\t{name}\t{kind}\t{a_only}\t{b_only}")
        if kind == "base" and (a_only or b_only):
            base_faults.append(f"{name} ({key[0]}/{key[1]})")
    for kind, group in (("cell instances", "base"), ("via instances", "metal")):
        a_only, b_only = counts.get((kind, ""), [0, 0])
        lines.append(f"{kind}\t-\t{group}\t{a_only}\t{b_only}")
        if group == "base" and (a_only or b_only):
            base_faults.append(kind)
    lines.extend("# " + text for text in missing)
    changed_layers = [line.split("\t")[1] for line in lines[3:] if line.split("\t")[2] == "metal"
                      and line.split("\t")[1] != "-" and (line.split("\t")[3] != "0" or line.split("\t")[4] != "0")]
    lines.append(f"# cells with differences: {', '.join(sorted(cells)) or 'none'}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")

    print(f"gds_layers: layers that differ: {', '.join(sorted(set(changed_layers))) or 'none'}")
    if base_faults or missing:
        for fault in base_faults + missing:
            print(f"gds_layers: base layer differs: {fault}")
        sys.exit(1)
    print("gds_layers: passed, no base layer differs")


if __name__ == "__main__":
    main()
