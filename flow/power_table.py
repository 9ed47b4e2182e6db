#!/usr/bin/env python3
# ============================================================================
# power_table.py : power by cell group, unit and rail
# ============================================================================

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off output folder with power/ and activity/")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
parser.add_argument("--liberty", action="append", default=[],
                    help="Liberty of the standard cells and macros (default: $LIB_TYP and $SRAM_LIB_TYP)")
parser.add_argument("--spares", default=None, help="spare table of the same layout, whose cells are grouped apart")
parser.add_argument("--clock-mhz", type=float, default=125.0)
parser.add_argument("--title", default=None)
parser.add_argument("--out", default=None, help="file for the tables (default: standard output)")
args = parser.parse_args()

frequency = args.clock_mhz * 1e6


def fail(message):
    sys.exit(f"power_table: {message}")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(str(error))


# ---------------------------------------------------------------- instance power

table_path = os.path.join(args.run, "power", "instances.tsv")
columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
power = {}
with open_input(table_path) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    missing = [name for name in columns if name not in header]
    if missing:
        fail(f"{table_path}: no column {', '.join(missing)}")
    index = [header.index(name) for name in columns]
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header) or not line.endswith("\n"):
            fail(f"{table_path} line {number}: {len(fields)} fields, want {len(header)}")
        try:
            values = [float(fields[position]) for position in index[2:]]
        except ValueError:
            fail(f"{table_path} line {number}: a power field is not a number")
        power[fields[index[0]]] = (fields[index[1]], values[3])
if not power:
    fail(f"{table_path}: no instances")

# ---------------------------------------------------------------- activity

# One line for each port and instance pin (INSTANCE.PIN), then the loop
# that applies them, which is not read.
activity_path = os.path.join(args.run, "activity", "activity.tcl")
activity_line = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
activity = {}
with open_input(activity_path) as handle:
    for number, line in enumerate(handle, start=1):
        if line.startswith("foreach {objects setter} "):
            break
        match = activity_line.match(line.rstrip("\n"))
        if not match or not line.endswith("\n"):
            fail(f"{activity_path} line {number}: not an activity line")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{activity_path} line {number}: rate or duty is not a number")
if not activity:
    fail(f"{activity_path}: no nets")


def net_activity(net):
    source = driver.get(net)
    for instance, pin in ([source] if source else []) + loads[net]:
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"]
    if net in ports and ports[net] in activity:
        return activity[ports[net]]
    fail(f"net {net} has no pin with activity in {activity_path}")


# ---------------------------------------------------------------- liberty

# Pins of a test_cell group repeat the cell's own and are skipped.
liberty_token = re.compile(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
cells = {}
liberty_files = args.liberty or [os.environ.get("LIB_TYP", ""), os.environ.get("SRAM_LIB_TYP", "")]
for path in liberty_files:
    if not path:
        fail("no Liberty file given and $LIB_TYP or $SRAM_LIB_TYP unset")
    with open_input(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    for match in liberty_token.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "kind": "logic"})
            elif group in ("pin", "bus") and "test_cell" not in [entry[0] for entry in stack]:
                parent = stack[-2][1] if stack[-2][0] == "bus" else None
                cell["pins"].setdefault(name, {"direction": None, "clock": False, "bus": parent})
            elif group == "ff" and len(stack) == 3:
                cell["kind"] = "register"
        elif match.group(3):
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif stack and stack[-1][0] in ("pin", "bus") and "test_cell" not in [entry[0] for entry in stack]:
            key, value = match.group(4), match.group(5).strip('"')
            pin = cell["pins"][stack[-1][1]]
            if key == "direction":
                pin["direction"] = value
            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                pin["clock"] = True
        elif len(stack) == 2 and match.group(4) == "clock_gating_integrated_cell":
            cell["kind"] = "clock gate"
        elif len(stack) == 2 and match.group(4) == "is_macro_cell" and match.group(5).strip('"') == "true":
            cell["kind"] = "macro"


def lib_pin(cell, pin):
    pins = cells[cell]["pins"]
    if pin in pins:
        if pins[pin]["direction"] is None and pins[pin]["bus"]:
            return pins[pins[pin]["bus"]]
        return pins[pin]
    bus = pin.split("[")[0]
    if bus in pins:
        return pins[bus]
    fail(f"cell {cell} has no pin {pin} in the Liberty files")


def group_of(cell):
    if cell not in cells:
        if re.search(r"_(fill|decap|antenna|tap)", cell):
            return "physical"
        fail(f"cell {cell} is in no Liberty file")
    kind = cells[cell]["kind"]
    if kind != "logic":
        return kind
    if cell.startswith("RM_"):
        return "macro"
    if re.search(r"_(fill|decap|antenna|tap)", cell):
        return "physical"
    if re.search(r"_dlygate", cell):
        return "hold delay cell"
    if re.search(r"_(buf|inv)_\d+$", cell):
        return "buffer"
    return "logic"


# ---------------------------------------------------------------- routed netlist

components = {}
nets = {}
strip = set()
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open_input(args.def_file) as handle:
    section = None
    connections = None
    region = None
    for line in handle:
        if section is None:
            word = line.split(" ", 1)[0]
            if word in ("COMPONENTS", "NETS", "GROUPS"):
                section = word
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            fields = line.split()
            if fields and fields[0] == "-":
                components[fields[1].replace("\\", "")] = fields[2]
        elif section == "NETS":
            text = line.lstrip()
            if text.startswith("- "):
                name = text.split()[1]
                connections = []
                nets[name.replace("\\", "")] = connections
                text = text[2 + len(name):]
            if connections is not None:
                for instance, pin in pair.findall(text.split("+")[0]):
                    connections.append((instance.replace("\\", ""), pin))
                if "+" in text or ";" in text:
                    connections = None
        elif section == "GROUPS":
            fields = line.split()
            if fields and fields[0] == "-":
                region = fields[1]
                fields = fields[2:]
            if region == "strip":
                strip.update(field.replace("\\", "") for field in fields if field not in ("+", "REGION", ";", "strip"))
if not components or not nets:
    fail(f"{args.def_file}: no COMPONENTS or NETS section")

missing = [name for name in power if name not in components]
if missing or len(power) != len(components):
    fail(f"{table_path} has {len(power)} instances and {args.def_file} {len(components)}, "
         f"{len(missing)} of the table not in the DEF (first: {missing[:1]})")
for name, (cell, _) in power.items():
    if components[name] != cell:
        fail(f"{name} is {cell} in {table_path} and {components[name]} in the DEF")

pins_of = collections.defaultdict(dict)
driver = {}
loads = collections.defaultdict(list)
ports = {}
for net, connections in nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            ports[net] = pin
            continue
        pins_of[instance][pin] = net
        if lib_pin(components[instance], pin)["direction"] == "output":
            driver[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))

group = {name: group_of(cell) for name, cell in components.items()}

# Spare cells carry no signal, so they count as a group of their own and
# stay out of the register loads and the clock pins
spare_names = set()
if args.spares is not None:
    with open_input(args.spares) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0][-1] != "instance":
        fail(f"{args.spares}: no header ending in instance")
    for row in rows[1:]:
        if len(row) != len(rows[0]) or row[-1] not in components:
            fail(f"{args.spares}: cannot place the line '{' '.join(row)}' in the DEF")
        spare_names.add(row[-1])
        group[row[-1]] = "spare"


def single_input(instance):
    return next(net for pin, net in pins_of[instance].items()
                if lib_pin(components[instance], pin)["direction"] == "input")


def output_net(instance):
    return next((net for pin, net in pins_of[instance].items()
                 if lib_pin(components[instance], pin)["direction"] == "output"), None)


# ---------------------------------------------------------------- clock nets

# A clock net reaches a clock pin of a register, clock gate or macro, either
# directly or through buffers and inverters.
clock_pins = []
for name, kind in group.items():
    if kind in ("register", "clock gate", "macro"):
        for pin, net in pins_of[name].items():
            if lib_pin(components[name], pin)["clock"]:
                clock_pins.append((name, pin, net))

clock_nets = set()
pending = [net for _, _, net in clock_pins]
while pending:
    net = pending.pop()
    if net in clock_nets:
        continue
    clock_nets.add(net)
    source = driver.get(net)
    if source and group[source[0]] == "buffer":
        pending.append(single_input(source[0]))
    elif source and group[source[0]] == "clock gate":
        pending.extend(net for pin, net in pins_of[source[0]].items()
                       if lib_pin(components[source[0]], pin)["clock"])

for name in group:
    if group[name] == "buffer" and output_net(name) in clock_nets:
        group[name] = "clock buffer"

mixed = [net for net in clock_nets
         if any(not lib_pin(components[instance], pin)["clock"] and group[instance] not in ("clock buffer", "clock gate")
                for instance, pin in loads[net])]


def clock_root(net):
    while net not in ports:
        source = driver.get(net)
        if source is None:
            return "undriven"
        instance = source[0]
        net = single_input(instance) if group[instance] == "clock buffer" else pins_of[instance]["CLK"]
    return ports[net]


def clocked_share(net):
    return net_activity(net)[0] / (2 * frequency)


# ---------------------------------------------------------------- units

def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_seed":
        return f"u_seed.{parts[1]}" if parts[1].startswith("u_") and len(parts) > 2 else None
    return parts[0]


rail = {name: "VDD_AON" if name in strip else "VDD_SEED" for name in components}
unit = {name: unit_of_name(name) for name in components}
unit_rail = {}
for name, label in unit.items():
    if label:
        unit_rail.setdefault(label, "VDD_SEED" if label.startswith("u_seed.") else "VDD_AON")
misplaced = [name for name, label in unit.items() if label and group[name] != "physical" and unit_rail[label] != rail[name]]

# Clock buffers go to the units of the clock pins below them, in proportion
sinks_memo = {}


def sinks_below(net):
    if net in sinks_memo:
        return sinks_memo[net]
    sinks = collections.Counter()
    sinks_memo[net] = sinks
    for instance, pin in loads[net]:
        if group[instance] == "clock buffer":
            sinks.update(sinks_below(output_net(instance)))
        elif group[instance] == "clock gate" and lib_pin(components[instance], pin)["clock"]:
            sinks.update(sinks_below(output_net(instance)))
        elif lib_pin(components[instance], pin)["clock"]:
            sinks[unit[instance] or "unattributed"] += 1
    return sinks


sys.setrecursionlimit(10000)
clock_split = {}
for name in components:
    if group[name] == "clock buffer":
        sinks = sinks_below(output_net(name))
        total = sum(sinks.values())
        clock_split[name] = {label: count / total for label, count in sinks.items()} if total else {"unattributed": 1.0}
        unit[name] = max(sorted(sinks), key=sinks.get) if total else None

# Unnamed logic takes the most common unit among its labelled neighbours on
# the same rail, over nets of small fanout, one ring of cells at a time.
neighbours = collections.defaultdict(set)
for net, connections in nets.items():
    if net in clock_nets or len(connections) > 16:
        continue
    members = [instance for instance, _ in connections if instance != "PIN"]
    for instance in members:
        neighbours[instance].update(members)
open_cells = [name for name in components
              if unit[name] is None and group[name] not in ("physical", "clock buffer")]
by_name = len(components) - len(open_cells)
while True:
    found = {}
    for name in open_cells:
        if unit[name] is not None:
            continue
        votes = collections.Counter(unit[other] for other in neighbours[name]
                                    if unit[other] and unit_rail[unit[other]] == rail[name])
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    if not found:
        break
    unit.update(found)
by_connection = sum(1 for name in open_cells if unit[name] is not None)


def unit_label(name):
    if unit[name]:
        return unit[name]
    return "unattributed (strip)" if rail[name] == "VDD_AON" else "unattributed (seeder)"


# ---------------------------------------------------------------- register loads

def trace_back(net):
    parity = 0
    for _ in range(64):
        source = driver.get(net)
        if source is None or group[source[0]] not in ("buffer", "hold delay cell", "clock buffer"):
            return net, parity, source[0] if source else None
        if re.search(r"_inv_", components[source[0]]):
            parity ^= 1
        net = single_input(source[0])
    fail(f"buffer chain without end at net {net}")


# An enabled register holds through a mux2 whose leg is its own Q, or
# through an AND term of Q and a hold select that reaches D over unate gates
# (the mux as synthesis splits it, an a22oi or a nand2 into an o21ai). The
# select's duty then gives the share of cycles in which it holds.
inverting_cell = re.compile(r"_(inv|nand\d|nor\d|a\d+oi|o\d+ai)")
unate_cell = re.compile(r"_(inv|nand\d|nor\d|a\d+oi|o\d+ai|and\d|or\d|a\d+o|o\d+a|buf|dlygate)")


def and_partner(cell, pin):
    pairs = {"a22": (("A1", "A2"), ("B1", "B2")), "a21": (("A1", "A2"),), "a221": (("A1", "A2"), ("B1", "B2")),
             "nand2": (("A", "B"), ("A", "B_N"), ("A_N", "B")), "and2": (("A", "B"),)}
    family = re.search(r"_(a22|a221|a21|nand2|and2)(oi|o|b)?_", cell)
    if not family:
        return None
    for first, second in pairs[family.group(1)]:
        if pin == first:
            return second
        if pin == second:
            return first
    return None


def hold_terms(d_net, q_net):
    terms = []
    pending = [(d_net, 0, 0)]
    seen = set()
    while pending:
        net, parity, depth = pending.pop()
        source = driver.get(net)
        if source is None or group[source[0]] in ("register", "macro", "clock gate") or depth > 6 or net in seen:
            continue
        seen.add(net)
        gate = source[0]
        cell = components[gate]
        if not unate_cell.search(cell):
            continue
        flip = 1 if inverting_cell.search(cell) else 0
        for pin, input_net in pins_of[gate].items():
            if lib_pin(cell, pin)["direction"] != "input":
                continue
            pin_parity = parity ^ flip ^ (1 if pin.endswith("_N") else 0)
            root, root_parity, _ = trace_back(input_net)
            if root == q_net:
                terms.append((gate, pin, pin_parity ^ root_parity))
            elif group[gate] in ("buffer", "hold delay cell", "clock buffer"):
                pending.append((input_net, pin_parity, depth))
            else:
                pending.append((input_net, pin_parity, depth + 1))
    return terms


def enable_duty(name):
    q_net = pins_of[name].get("Q")
    d_net = pins_of[name].get("D")
    if q_net is None or d_net is None:
        return None, None
    _, d_parity, mux = trace_back(d_net)
    if mux is not None and re.search(r"_mux2_", components[mux]):
        for leg, high in (("A0", False), ("A1", True)):
            root, q_parity, _ = trace_back(pins_of[mux][leg])
            if root == q_net and (q_parity + d_parity) % 2 == 0:
                duty = net_activity(pins_of[mux]["S"])[1]
                return ("mux", 1.0 - duty if high else duty)
    terms = hold_terms(d_net, q_net)
    if len(terms) != 1 or terms[0][2] != 0:
        return None, None
    gate, pin, _ = terms[0]
    partner = and_partner(components[gate], pin)
    if partner is None or partner not in pins_of[gate]:
        return None, None
    duty = net_activity(pins_of[gate][partner])[1]
    if partner.endswith("_N"):
        duty = 1.0 - duty
    return ("and", 1.0 - duty)


banks = [
    (r"^u_seed\.u_lane\[(\d+)\]\.u_lane\.(context_q|walk_q|seed_q)\[", "lane {0} {1}"),
    (r"^u_seed\.u_l3_xbar\.(count_q)\[", "l3_xbar {0}"),
    (r"^u_seed\.u_l3_xbar\.u_bank\[\d+\]\.(wb_data|wb_row)\[", "l3_xbar bank {0}"),
    (r"^u_seed\.u_binner\.g_wbuf\[\d+\]\.(entry)\[", "binner g_wbuf {0}"),
    (r"^u_seed\.u_binner\.g_count_layer\[\d+\]\.g_count_half\[\d+\]\.(bin_count)\[", "binner {0}"),
]
banks = [(re.compile(pattern), label) for pattern, label in banks]

register_rows = collections.defaultdict(lambda: [0, 0.0, 0, 0, 0, 0, 0.0, 0.0])
methods = collections.Counter()
for name in sorted(components):
    if group[name] != "register":
        continue
    clocked = clocked_share(pins_of[name]["CLK"])
    q_rate = net_activity(pins_of[name]["Q"])[0] / frequency
    method, duty = enable_duty(name)
    if method is not None:
        load = min(clocked, duty)
    elif "$_DFFE" not in name:
        method, load = "no enable", clocked
    else:
        method, load = "unresolved", 0.0
    methods[method] += 1
    keys = [unit_label(name), "total"]
    for pattern, label in banks:
        match = pattern.match(name)
        if match:
            keys.append("bank: " + label.format(*match.groups()))
    for key in keys:
        row = register_rows[key]
        row[0] += 1
        row[1] += clocked
        row[2] += method == "mux"
        row[3] += method == "and"
        row[4] += method == "no enable"
        row[5] += method == "unresolved"
        row[6] += load
        row[7] += q_rate

# ---------------------------------------------------------------- tables

group_names = ["register", "clock buffer", "clock gate", "macro", "buffer", "hold delay cell", "logic", "spare",
               "physical"]
group_titles = {"register": "Registers", "clock buffer": "Clock buffers", "clock gate": "Clock gates",
                "macro": "SRAM macros", "buffer": "Data buffers and inverters", "hold delay cell": "Hold delay cells",
                "logic": "Other logic", "spare": "Spare cells", "physical": "Fill and antenna cells"}

group_totals = collections.defaultdict(lambda: [0, 0.0])
clock_sizes = collections.defaultdict(lambda: [0, 0.0])
unit_totals = collections.defaultdict(lambda: collections.defaultdict(float))
rail_totals = collections.defaultdict(lambda: collections.defaultdict(float))
for name, (cell, watts) in power.items():
    kind = group[name]
    group_totals[kind][0] += 1
    group_totals[kind][1] += watts
    if kind == "physical":
        continue
    column = {"register": "reg", "clock buffer": "clock", "clock gate": "clock", "macro": "sram"}.get(kind, "other")
    if kind == "clock buffer":
        size = re.search(r"_((buf|inv)_\d+)$", cell).group(1)
        clock_sizes[size][0] += 1
        clock_sizes[size][1] += watts
        for label, share in clock_split[name].items():
            unit_totals[label][column] += share * watts
            unit_totals[label]["total"] += share * watts
    else:
        unit_totals[unit_label(name)][column] += watts
        unit_totals[unit_label(name)]["total"] += watts
    unit_totals[unit_label(name)]["cells"] += 1
    rail_totals[rail[name]]["cells"] += 1
    rail_totals[rail[name]][column] += watts
    rail_totals[rail[name]]["total"] += watts
total_watts = sum(watts for _, watts in power.values())

clocked_weight = collections.defaultdict(float)
clocked_count = collections.Counter()
clock_power = collections.defaultdict(float)
for name, pin, net in clock_pins:
    root = clock_root(net)
    clocked_weight[root] += clocked_share(net)
    clocked_count[root] += 1
for name, kind in group.items():
    if kind in ("clock buffer", "clock gate"):
        clock_power[clock_root(output_net(name))] += power[name][1]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def emit_table(title, headers, rows, note=None):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(items):
        return "  ".join(str(item).ljust(width) if position == 0 else str(item).rjust(width)
                         for position, (item, width) in enumerate(zip(items, widths))).rstrip()
    out.write(f"{title}\n{'-' * len(title)}\n\n")
    if note:
        out.write(note + "\n\n")
    out.write("\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n\n")


out = open(args.out, "w") if args.out else sys.stdout
heading = args.title or f"Power of {os.path.abspath(args.run)}"
out.write(f"{heading}\n{'=' * len(heading)}\n\n")

rows = [[group_titles[kind], f"{group_totals[kind][0]:,}", mw(group_totals[kind][1]),
         f"{100 * group_totals[kind][1] / total_watts:.1f}"] for kind in group_names]
rows.append(["Total", f"{sum(count for count, _ in group_totals.values()):,}", mw(total_watts), "100.0"])
emit_table("Cell groups", ["Group", "Cells", "mW", "%"], rows,
           "Clock buffers drive a net that reaches a clock pin of a register, clock gate or macro. "
           f"{len(mixed)} clock nets also have a data load.")

rows = [[size, f"{count:,}", mw(watts)] for size, (count, watts) in sorted(
    clock_sizes.items(), key=lambda item: (item[0][:3], int(item[0].split("_")[1])))]
emit_table("Clock buffers by size", ["Cell", "Cells", "mW"], rows)

rows = [[label, unit_rail.get(label, "VDD_AON" if "strip" in label else "VDD_SEED"), f"{int(values['cells']):,}",
         mw(values["reg"]), mw(values["clock"]), mw(values["sram"]), mw(values["other"]), mw(values["total"])]
        for label, values in sorted(unit_totals.items())]
emit_table("Units", ["Unit", "Rail", "Cells", "Registers", "Clock", "SRAM", "Other", "Total mW"], rows,
           f"{by_name:,} instances are placed by name and {by_connection:,} unnamed cells by their neighbours "
           "on the same rail. Clock buffer power is shared among the units of the clock pins below each "
           "buffer, and its cell goes to the largest of them.")

rows = [[label, f"{int(values['cells']):,}", mw(values["reg"]), mw(values["clock"]), mw(values["sram"]),
         mw(values["other"]), mw(values["total"])] for label, values in sorted(rail_totals.items())]
emit_table("Rails", ["Rail", "Cells", "Registers", "Clock", "SRAM", "Other", "Total mW"], rows,
           "A cell of the DEF's strip group is on VDD_AON, every other cell on VDD_SEED. "
           f"{len(misplaced)} named cells sit on the other rail than their unit.")


def register_row(label):
    count, clocked, mux, and_term, plain, unresolved, load, q_rate = register_rows[label]
    return [label, f"{count:,}", f"{clocked:,.1f}", f"{mux:,}", f"{and_term:,}", f"{plain:,}", f"{unresolved:,}",
            f"{load:,.1f}", f"{100 * load / max(count - unresolved, 1):.1f}", f"{q_rate:,.1f}", f"{q_rate / 2:,.1f}"]


headers = ["Registers", "Count", "Clocked", "Mux", "AND term", "No enable", "Unresolved", "Loads", "Load %",
           "Q toggles", "Q toggles/2"]
note = ("Figures are sums over the registers in an average cycle. Clocked is each clock pin's toggle rate "
        "/ (2 x clock). A register holds through a mux2 leg from its own Q (Mux), or through an AND term of "
        "its Q that reaches D over unate gates (AND term). It then loads in the share of cycles in which "
        "the select leaves the hold, taken at most its clocked share, because the enables are assumed to be "
        "high only while the clock gate is open. A register with neither and without an enable in its name "
        "loads whenever it is clocked (No enable). An unresolved register has an enable merged into other "
        "logic and is left out of Loads and Load %. Q toggles is the Q net's toggle rate / clock.")
labels = sorted(key for key in register_rows if key != "total" and not key.startswith("bank: "))
emit_table("Register loads by unit", headers, [register_row(label) for label in labels + ["total"]], note)
labels = sorted(key for key in register_rows if key.startswith("bank: "))
emit_table("Register loads by bank", headers, [register_row(label) for label in labels])

rows = []
for root in sorted(clocked_count):
    rows.append([root, f"{clocked_count[root]:,}", f"{clocked_weight[root]:,.0f}", mw(clock_power[root]),
                 f"{1e6 * clock_power[root] / clocked_count[root]:.2f}",
                 f"{1e6 * clock_power[root] / max(clocked_weight[root], 1e-9):.2f}"])
all_power = sum(clock_power.values())
all_weight = sum(clocked_weight.values())
all_count = sum(clocked_count.values())
rows.append(["Total", f"{all_count:,}", f"{all_weight:,.0f}", mw(all_power), f"{1e6 * all_power / all_count:.2f}",
             f"{1e6 * all_power / all_weight:.2f}"])
emit_table("Clock tree per clock pin",
           ["Clock", "Pins", "Clocked pins", "Tree mW", "uW per pin", "uW per clocked pin"], rows,
           "Pins are the clock pins of registers, clock gates and macros. A clocked pin counts by its share "
           "of cycles with an edge, its net's toggle rate / (2 x clock). The tree is the clock buffers and "
           "clock gates of each clock.")
if out is not sys.stdout:
    out.close()
