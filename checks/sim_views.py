#!/usr/bin/env python3
# ==============================================================================
# sim_views.py : testbench includes drawn from the netlist
# ==============================================================================

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_CHAINS = 18
SEED_PREFIX = "\\u_seed."
CORE_RESET_PORT = "rst_core_n"
BUS_RESET_PORT = "hresetn"
CLAMP_NAME = re.compile(r"^\\?u_iso_(lo|hi)\.")
SEARCH_DEPTH = 8


def fail(text):
    sys.exit("sim_views: %s" % text)


def literal(text):
    return '"%s"' % text.replace("\\", "\\\\").replace('"', '\\"')


def reference(net):
    return "dut." + netlist.reference(net)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------ netlist walks

def through_buffers(design, net, parity):
    """Loads behind net and any buffers or inverters, with their polarity."""
    ends = []
    todo = deque([(net, parity)])
    seen = set()
    while todo:
        net, parity = todo.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance in ("port", "assign"):
                if instance == "assign":
                    todo.append((pin, parity))
                else:
                    ends.append(("port", pin, parity))
                continue
            cell = design.cells[design.instances[instance].cell]
            polarity = cell.buffer_polarity()
            if polarity is None:
                ends.append((instance, pin, parity))
            else:
                output = design.net(instance, cell.outputs()[0])
                if output is not None:
                    todo.append((output, parity ^ polarity))
    return ends


def gate_function(cell):
    """True for the two-input AND and OR cells that clamps and scan gates use."""
    if len(cell.inputs()) != 2 or len(cell.outputs()) != 1 or cell.sequential:
        return False
    function = cell.functions.get(cell.outputs()[0], "").replace(" ", "").strip("()")
    return function in ("A*B", "A+B", "B*A", "B+A")


def path_to_port(design, net, parity, port):
    """Cells from the last flop of a chain to its scan_out, through buffers,
    clamps and the scan_mode gate."""
    todo = deque([(net, parity, [])])
    seen = set()
    while todo:
        net, parity, path = todo.popleft()
        if (net, parity) in seen or len(path) > SEARCH_DEPTH:
            continue
        seen.add((net, parity))
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                if pin == port:
                    return path, parity
                continue
            if instance == "assign":
                todo.append((pin, parity, path))
                continue
            cell = design.cells[design.instances[instance].cell]
            polarity = cell.buffer_polarity()
            if polarity is None and not gate_function(cell):
                continue
            output = design.net(instance, cell.outputs()[0])
            if output is not None:
                todo.append((output, parity ^ (polarity or 0), path + [instance]))
    return None, None


def trace_chains(design, spares):
    chains = []
    owner = {}
    for chain in range(SCAN_CHAINS):
        net = "scan_in[%d]" % chain
        if net not in design.driver:
            fail("no port %s" % net)
        parity = 0
        flops = []
        while True:
            ends = through_buffers(design, net, parity)
            scan_loads = [end for end in ends if end[0] != "port" and end[1] == "SCD"
                          and design.cells[design.instances[end[0]].cell].sequential]
            if len(scan_loads) > 1:
                fail("chain %d forks after %d flops into %s" % (
                    chain, len(flops), ", ".join(plain_name(end[0]) for end in scan_loads[:4])))
            if not scan_loads:
                break
            instance, _, parity = scan_loads[0]
            if instance in owner:
                fail("flop %s is on chains %d and %d" % (plain_name(instance), owner[instance], chain))
            owner[instance] = chain
            flops.append((instance, parity))
            net = design.net(instance, "Q")
            if net is None:
                fail("flop %s on chain %d has no Q net" % (plain_name(instance), chain))
        if not flops:
            fail("chain %d holds no flop" % chain)
        path, out_parity = path_to_port(design, net, parity, "scan_out[%d]" % chain)
        if path is None:
            fail("chain %d ends at %s, which reaches no scan_out[%d]" % (chain, plain_name(flops[-1][0]), chain))
        chains.append({"flops": flops, "path": path, "out_parity": out_parity})

    scan_flops = [instance.name for instance in design.module.instances
                  if design.cells[instance.cell].sequential and "SCD" in instance.pins]
    left_out = [name for name in scan_flops if name not in owner and name in spares]
    unchained = [name for name in scan_flops if name not in owner and name not in spares]
    if unchained:
        fail("%d scan flops are on no chain, first %s, %d spare flops left out" % (
            len(unchained), plain_name(unchained[0]), len(left_out)))
    return chains, len(left_out)


class Cones:
    """Ports, flops and constants behind a net, through combinational cells."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        marked = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            inputs = self.inputs(current)
            pending = [item for item in inputs if item not in self.memo and item not in marked]
            if pending and current not in marked:
                marked.add(current)
                stack.extend(pending)
                continue
            stack.pop()
            ports, flops, constants = set(), set(), set()
            kind, value = self.leaf(current)
            if kind == "port":
                ports.add(value)
            elif kind == "flop":
                flops.add(value)
            elif kind == "constant":
                constants.add(value)
            for item in inputs:
                if item in self.memo:
                    more = self.memo[item]
                    ports |= more[0]
                    flops |= more[1]
                    constants |= more[2]
            self.memo[current] = (frozenset(ports), frozenset(flops), frozenset(constants))
        return self.memo[net]

    def leaf(self, net):
        if net.startswith("1'b"):
            return "constant", net[3:]
        driver = self.design.driver.get(net)
        if driver is None:
            return "undriven", net
        if driver[0] == "port":
            return "port", driver[1].split("[")[0]
        if driver[0] == "assign":
            return None, None
        cell = self.design.cells[self.design.instances[driver[0]].cell]
        if cell.sequential or not cell.functions:
            return "flop", driver[0]
        value = cell.constant()
        if value is not None:
            return "constant", value
        return None, None

    def inputs(self, net):
        if net.startswith("1'b"):
            return []
        driver = self.design.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        if driver[0] == "assign":
            return [driver[1]]
        instance = self.design.instances[driver[0]]
        cell = self.design.cells[instance.cell]
        if cell.sequential or not cell.functions:
            return []
        nets = []
        for pin in cell.inputs():
            nets.extend(instance.pins.get(pin, []))
        return nets


# ------------------------------------------------------------------ reset value

def parse_function(text):
    """A Liberty function as nested tuples: ('pin', name), ('not', x),
    ('and', x, y), ('or', x, y), ('xor', x, y), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            kind = "xor" if take() == "^" else "or"
            node = (kind, node, term())
        return node

    return expression()


def evaluate(node, pins):
    """Three-valued: 0, 1 or None for unknown."""
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return pins.get(node[1])
    if kind == "not":
        value = evaluate(node[1], pins)
        return None if value is None else 1 - value
    left, right = evaluate(node[1], pins), evaluate(node[2], pins)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if None in (left, right) else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if None in (left, right) else 0
    return None if None in (left, right) else left ^ right


class Values:
    """Value of a net for given port values, through combinational cells.
    Flops and undriven nets are unknown."""

    def __init__(self, design, ports):
        self.design = design
        self.ports = ports
        self.memo = {}
        self.parsed = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[current] = int(current[3:])
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.memo[current] = None
                stack.pop()
                continue
            if driver[0] == "port":
                self.memo[current] = self.ports.get(driver[1].split("[")[0])
                stack.pop()
                continue
            if driver[0] == "assign":
                if driver[1] in self.memo:
                    self.memo[current] = self.memo[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            instance = self.design.instances[driver[0]]
            cell = self.design.cells[instance.cell]
            if cell.sequential or not cell.functions:
                self.memo[current] = None
                stack.pop()
                continue
            pins = {}
            missing = []
            for pin in cell.inputs():
                bits = instance.pins.get(pin, [])
                if len(bits) != 1:
                    pins[pin] = None
                elif bits[0] in self.memo:
                    pins[pin] = self.memo[bits[0]]
                else:
                    missing.append(bits[0])
            if missing:
                stack.extend(missing)
                continue
            names = [pin for pin in cell.outputs() if current in instance.pins.get(pin, [])]
            function = cell.functions.get(names[0] if names else cell.outputs()[0], "")
            if function not in self.parsed:
                self.parsed[function] = parse_function(function) if function else ("const", None)
            tree = self.parsed[function]
            self.memo[current] = None if tree == ("const", None) else evaluate(tree, pins)
            stack.pop()
        return self.memo[net]


def control_flops(design, cones):
    """Flops behind any reset pin, clamp enable or strip clock gate enable."""
    found = set()
    for instance in design.module.instances:
        cell = design.cells[instance.cell]
        pins = []
        if cell.sequential and "RESET_B" in instance.pins:
            pins.append("RESET_B")
        if CLAMP_NAME.match(instance.name) and "B" in instance.pins:
            pins.append("B")
        if cell.clock_gate and not instance.name.startswith(SEED_PREFIX):
            pins.extend(pin for pin in cell.inputs() if pin not in ("CLK",))
        for pin in pins:
            for net in instance.pins.get(pin, []):
                found |= cones.of(net)[1]
    return sorted(found)


# ------------------------------------------------------------------ spare cells

SPARE_COLUMNS = ["cluster", "domain", "rail", "x_um", "y_um", "cell", "instance"]


def read_spares(path):
    """Instance and cell of each row of the spare table."""
    header = None
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != SPARE_COLUMNS:
                    fail("%s: line %d is not the header %s" % (path, number, " ".join(SPARE_COLUMNS)))
                header = fields
                continue
            if len(fields) != len(header):
                fail("%s: cannot read line %d, %d columns, not %d" % (path, number, len(fields), len(header)))
            spares[fields[-1]] = fields[header.index("cell")]
    if header is None:
        fail("%s: no header" % path)
    return spares


def tie_driven(design, net):
    while not net.startswith("1'b"):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        if driver[0] != "assign":
            return design.cells[design.instances[driver[0]].cell].constant() is not None
        net = driver[1]
    return net in ("1'b0", "1'b1")


def check_spares(design, table):
    """The netlist's names of the spares. Each must be there as its cell
    with every input on a tie cell or a constant and every output unread."""
    names = set()
    for name, cell_name in table.items():
        instance = design.instances.get(name) or design.instances.get("\\" + name.replace("\\", ""))
        if instance is None:
            fail("spare %s is not in the netlist" % name)
        if instance.cell != cell_name:
            fail("spare %s is %s in the netlist, not %s" % (name, instance.cell, cell_name))
        cell = design.cells[instance.cell]
        for pin in cell.inputs():
            bits = instance.pins.get(pin, [])
            if not bits or not all(tie_driven(design, bit) for bit in bits):
                fail("spare %s: input %s is not driven by a tie cell or a constant" % (name, pin))
        if cell.constant() is None:
            for pin in cell.outputs():
                for bit in instance.pins.get(pin, []):
                    if design.loads.get(bit):
                        fail("spare %s: output %s reaches %s" % (
                            name, pin, plain_name(design.loads[bit][0][0])))
        names.add(instance.name)
    return names


# ------------------------------------------------------------------ views

def write_chains(design, out, spares):
    chains, left_out = trace_chains(design, spares)
    cones = Cones(design)
    longest = max(len(chain["flops"]) for chain in chains)
    classes = {"core": 0, "bus": 0, "both": 0, "together": 0, "none": 0, "internal": 0}
    core_masks, bus_masks, together_masks, invert_masks = [], [], [], []

    # Each flop's reset pin in shift, with one reset pin low or both.
    shift = {"scan_mode": 1, "scan_en": 1}
    alone_core = Values(design, dict(shift, **{CORE_RESET_PORT: 0, BUS_RESET_PORT: 1}))
    alone_bus = Values(design, dict(shift, **{CORE_RESET_PORT: 1, BUS_RESET_PORT: 0}))
    both_low = Values(design, dict(shift, **{CORE_RESET_PORT: 0, BUS_RESET_PORT: 0}))
    internal = []
    for chain in chains:
        core = bus = together = invert = 0
        for position, (instance, parity) in enumerate(chain["flops"]):
            net = design.net(instance, "RESET_B")
            ports, flops, _ = cones.of(net) if net else (frozenset(), frozenset(), frozenset())
            on_core = CORE_RESET_PORT in ports
            on_bus = BUS_RESET_PORT in ports
            on_together = on_core or on_bus

            # A reset that both pins must assert together, as the
            # configuration word's, is told apart by its value.
            if net and on_core and on_bus:
                values = (alone_core.of(net), alone_bus.of(net), both_low.of(net))
                if values == (1, 1, 0):
                    on_core = on_bus = False
                    classes["together"] += 1
            core |= on_core << position
            bus |= on_bus << position
            together |= on_together << position
            if not on_core and not on_bus and on_together:
                pass
            elif on_core and on_bus:
                classes["both"] += 1
            elif on_core:
                classes["core"] += 1
            elif on_bus:
                classes["bus"] += 1
            elif flops:
                classes["internal"] += 1
                internal.append(instance)
            else:
                classes["none"] += 1
            previous = chain["flops"][position - 1][1] if position else 0
            invert |= (parity ^ previous) << position
        core_masks.append(core)
        bus_masks.append(bus)
        together_masks.append(together)
        invert_masks.append(invert)

    controls = control_flops(design, cones)
    control_nets = [design.net(name, "Q") for name in controls]

    digits = (longest + 3) // 4
    with open(os.path.join(out, "chains.svh"), "w") as handle:
        handle.write("// chains of %s, written by sim_views.py\n" % design.module.name)
        handle.write("localparam int CHAINS = %d;\n" % SCAN_CHAINS)
        handle.write("localparam int LONGEST = %d;\n" % longest)
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(
            str(len(chain["flops"])) for chain in chains))
        handle.write("localparam bit CHAIN_OUT_INVERT [CHAINS] = '{%s};\n" % ", ".join(
            str(chain["out_parity"]) for chain in chains))
        for name, masks in (("CORE_RESET", core_masks), ("BUS_RESET", bus_masks), ("BOTH_RESET", together_masks),
                            ("SHIFT_INVERT", invert_masks)):
            handle.write("localparam bit [LONGEST-1:0] %s [CHAINS] = '{\n" % name)
            handle.write(",\n".join("  %d'h%0*x" % (longest, digits, mask) for mask in masks))
            handle.write("};\n")
        handle.write("localparam int CONTROLS = %d;\n" % len(controls))
        handle.write("localparam string CONTROL_NAME [CONTROLS] = '{%s};\n" % ", ".join(
            literal(plain_name(name)) for name in controls))
        handle.write("wire [CONTROLS-1:0] control_q = {%s};\n" % ", ".join(
            reference(net) for net in reversed(control_nets)))

    with open(os.path.join(out, "chains.rpt"), "w") as handle:
        handle.write("%-5s %6s %-44s %-44s %s\n" % ("chain", "flops", "first", "last", "to scan_out"))
        for index, chain in enumerate(chains):
            handle.write("%-5d %6d %-44s %-44s %s\n" % (
                index, len(chain["flops"]), plain_name(chain["flops"][0][0]), plain_name(chain["flops"][-1][0]),
                " ".join(plain_name(name) for name in chain["path"])))
        handle.write("\nreset of the chained flops: %s\n" % ", ".join(
            "%s %d" % (key, value) for key, value in classes.items()))
        handle.write("control flops: %s\n" % " ".join(plain_name(name) for name in controls))
        for instance in internal[:20]:
            handle.write("reset from a flop only: %s\n" % plain_name(instance))
        handle.write("spare flops left out: %d of %d spare cells\n" % (left_out, len(spares)))
    total = sum(len(chain["flops"]) for chain in chains)
    print("sim_views: %d chains, %d flops, %d to %d a chain, %d control flops, %d spare flops left out" % (
        len(chains), total, min(len(chain["flops"]) for chain in chains), longest, len(controls), left_out))


def write_watch(design, out):
    watched = []
    names = []
    seen = set()
    flops = 0
    for instance in design.module.instances:
        cell = design.cells[instance.cell]
        if not cell.sequential or instance.name.startswith(SEED_PREFIX):
            continue
        flops += 1
        for pin in cell.inputs():
            for net in instance.pins.get(pin, []):
                if net.startswith("1'b") or net in seen:
                    continue
                seen.add(net)
                watched.append(net)
                names.append("%s/%s" % (plain_name(instance.name), pin))
    if not watched:
        fail("no always-on register in %s" % design.module.name)
    with open(os.path.join(out, "watch.svh"), "w") as handle:
        handle.write("// inputs of the always-on registers, written by sim_views.py\n")
        handle.write("localparam int WATCHED = %d;\n" % len(watched))
        handle.write("localparam string WATCHED_NAME [WATCHED] = '{\n%s};\n" % ",\n".join(
            "  " + literal(name) for name in names))
        handle.write("wire [WATCHED-1:0] watched = {\n%s};\n" % ",\n".join(
            "  " + reference(net) for net in reversed(watched)))
    print("sim_views: %d nets at the inputs of %d always-on registers" % (len(watched), flops))


MACRO_INDEX = [
    (re.compile(r"u_l1_bank\[(\d+)\]"), 0, 4),
    (re.compile(r"u_l2_bank\[(\d+)\]"), 4, 4),
    (re.compile(r"u_l3_xbar\..*u_bank\[(\d+)\]"), 8, 8),
]


def macro_table(design, master):
    table = {}
    for instance in design.module.instances:
        if instance.cell != master:
            continue
        index = None
        for pattern, first, count in MACRO_INDEX:
            match = pattern.search(instance.name)
            if match and int(match.group(1)) < count:
                index = first + int(match.group(1))
        if index is None:
            fail("macro %s has no layer and bank in its name" % plain_name(instance.name))
        if index in table:
            fail("macros %s and %s share fail bit %d" % (plain_name(table[index]), plain_name(instance.name), index))
        table[index] = instance.name
    if sorted(table) != list(range(16)):
        fail("%d macros of %s, not 16" % (len(table), master))
    return [table[index] for index in range(16)]


def write_macros(design, out, master, fault):
    macros = macro_table(design, master)
    expected = 0
    description = "none"
    force = ""
    if fault:
        with open(fault) as handle:
            words = [line.split("#")[0].split() for line in handle]
        words = [line for line in words if line]
        if len(words) != 1 or len(words[0]) != 4:
            fail("%s: want one line 'LAYER BANK BIT VALUE', e.g. 'l3 5 7 0'" % fault)
        layer, bank, bit, value = words[0]
        offsets = {"l1": (0, 4), "l2": (4, 4), "l3": (8, 8)}
        if layer not in offsets or not bank.isdigit() or int(bank) >= offsets[layer][1] \
                or not bit.isdigit() or int(bit) > 31 or value not in ("0", "1"):
            fail("%s: cannot read '%s'" % (fault, " ".join(words[0])))
        index = offsets[layer][0] + int(bank)
        expected = 1 << index
        description = "%s bank %s (%s) A_DOUT[%s] stuck at %s" % (
            layer, bank, plain_name(macros[index]), bit, value)
        force = "initial force %s.A_DOUT[%s] = 1'b%s;\n" % (reference(macros[index]), bit, value)
    with open(os.path.join(out, "macros.svh"), "w") as handle:
        handle.write("// macros in fail-bit order, written by sim_views.py\n")
        handle.write("localparam string MACRO_NAME [16] = '{\n%s};\n" % ",\n".join(
            "  " + literal(plain_name(name)) for name in macros))
        handle.write("localparam logic [15:0] FAULT_MASK = 16'h%04x;\n" % expected)
        handle.write("localparam string FAULT = %s;\n" % literal(description))
        handle.write(force)
    print("sim_views: 16 macros, fault: %s" % description)


def verilog_net(design, name):
    """The netlist's name of a net named in the layout database, where a
    bracket that belongs to the name is escaped."""
    plain = name.replace("\\", "")
    candidates = ["\\" + plain] if "\\[" in name else [plain, "\\" + plain]
    for candidate in candidates:
        if candidate in design.driver:
            return candidate
    return None


def write_force(design, out, listing):
    nets = []
    with open(listing) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[-1].startswith("# end "):
        fail("%s is cut short" % listing)
    for line in lines:
        if not line or line.startswith("#"):
            continue
        name = line.split("\t")[0]
        net = verilog_net(design, name)
        if net is None:
            fail("seed output %s of %s is not in the netlist" % (name, listing))
        nets.append(net)
    declared = int(lines[-1].split()[2])
    if declared != len(nets) or not nets:
        fail("%s lists %d nets, its last line says %d" % (listing, len(nets), declared))
    with open(os.path.join(out, "seed_force.svh"), "w") as handle:
        handle.write("// seeder outputs, written by sim_views.py\n")
        handle.write("localparam int SEED_OUTPUTS = %d;\n" % len(nets))
        handle.write("task automatic force_seed_outputs();\n")
        for net in nets:
            handle.write("  force %s = 1'bx;\n" % reference(net))
        handle.write("endtask\n")
        handle.write("wire [SEED_OUTPUTS-1:0] seed_outputs = {\n%s};\n" % ",\n".join(
            "  " + reference(net) for net in nets))
    print("sim_views: %d seeder outputs to force" % len(nets))


def main():
    parser = argparse.ArgumentParser(description="testbench includes drawn from the netlist")
    parser.add_argument("view", choices=["chains", "watch", "macros", "force"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--fault")
    parser.add_argument("--seed-outputs")
    parser.add_argument("--spares")
    args = parser.parse_args()

    optional = (args.fault, args.seed_outputs, args.spares)
    for path in [args.netlist] + args.lib + [path for path in optional if path is not None]:
        if not os.path.isfile(path):
            fail("no file %s" % path)
    try:
        design = netlist.Design(netlist.read(args.netlist, args.top), netlist.liberty_cells(args.lib))
    except netlist.NetlistError as error:
        fail("%s: %s" % (args.netlist, error))
    os.makedirs(args.out, exist_ok=True)

    if args.view == "chains":
        spares = check_spares(design, read_spares(args.spares)) if args.spares is not None else set()
        write_chains(design, args.out, spares)
    elif args.view == "watch":
        write_watch(design, args.out)
    elif args.view == "macros":
        write_macros(design, args.out, args.macro, args.fault)
    else:
        if not args.seed_outputs:
            fail("force needs --seed-outputs")
        write_force(design, args.out, args.seed_outputs)


if __name__ == "__main__":
    main()
