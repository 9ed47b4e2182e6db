#!/usr/bin/env python3
# ============================================================================
# cones.py : fan-in cones of changed points, matched to a base netlist
# ============================================================================

import argparse
import hashlib
import re
import sys

BLOCK = 256
LEANING = 32
WIDTH = (5 + LEANING) * BLOCK
MASK = (1 << WIDTH) - 1

# ---------------------------------------------------------------- Liberty


def read_liberty(paths):
    """Cell name -> (inputs, {output: function}, sequential)."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or 'state_function' in body
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                cut = pin_body.find('\n    pin')
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    inputs.append(pin.group(1))
                elif direction.group(1) == 'output':
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body[:cut if cut > 0 else None])
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (inputs, outputs, sequential)
    return cells


def compile_function(function):
    expression = function.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    return compile(expression.strip(), function, 'eval')

# ---------------------------------------------------------------- netlist


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for kind, names in re.findall(r'^\s*(input|output)\s+(?:\[(?:\d+):(?:\d+)\]\s+)?([^;]+);', text, re.M):
        pass
    for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);', text, re.M):
        kind = match.group(1)
        for name in match.group(5).split(','):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = kind
            else:
                ports[name] = kind
    instances = []
    body = text[text.find(');') + 2:]
    for match in re.finditer(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ('input', 'output', 'wire', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)', pins):
            if net:
                connections[pin] = clean(net)
        instances.append((cell, clean(name), connections))
    return ports, instances


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def register_name(instance):
    return re.sub(r'\$_[A-Za-z0-9_]+_$', '', instance)

# ---------------------------------------------------------------- simulation


def source_value(name):
    """Blocks of patterns: in the first five every source is 1 with a
    probability of 1/2, 31/32, 1/32, 7/8 and 1/8, so that wide AND and OR
    terms switch too; in the rest each source leans to 0 or to 1 by a draw
    of its own, so that every minterm of a few sources comes up."""
    digest = hashlib.shake_256(name.encode()).digest(BLOCK // 8 * (17 + 5 * LEANING) + LEANING)
    words = [int.from_bytes(digest[i * BLOCK // 8:(i + 1) * BLOCK // 8], 'little') for i in range(17 + 5 * LEANING)]
    blocks = [words[0],
              words[1] | words[2] | words[3] | words[4] | words[5],
              words[6] & words[7] & words[8] & words[9] & words[10],
              words[11] | words[12] | words[13],
              words[14] & words[15] & words[16]]
    draws = digest[-LEANING:]
    for index in range(LEANING):
        part = words[17 + 5 * index:22 + 5 * index]
        if draws[index] & 1:
            blocks.append(part[0] | part[1] | part[2] | part[3] | part[4])
        else:
            blocks.append(part[0] & part[1] & part[2] & part[3] & part[4])
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (index * BLOCK)
    return value


class Design:

    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.value = {}
        self.source = {}
        for port, kind in self.ports.items():
            if kind == 'input':
                self.source[port] = port
        gates = []
        for cell, name, connections in self.instances:
            if cell not in cells:
                for pin, net in connections.items():
                    self.source.setdefault(net, f'{name}/{pin}') if pin.startswith(('A_DOUT', 'B_DOUT', 'Q')) else None
                continue
            inputs, outputs, sequential = cells[cell]
            for pin in outputs:
                net = connections.get(pin)
                if net is None:
                    continue
                self.driver[net] = (cell, name, pin)
                if sequential:
                    register = register_name(name)
                    self.source[net] = register if pin == 'Q' else register + '/' + pin
                else:
                    gates.append((cell, name, pin, net, connections))
        self.gates = {net: gate for *gate, net in [(g[0], g[1], g[2], g[4], g[3]) for g in gates]}
        for net, source in self.source.items():
            if source.endswith('/Q_N'):
                self.value[net] = ~source_value(source[:-4]) & MASK
            else:
                self.value[net] = source_value(source)
        self.programs = {}
        self.source_values = dict(self.value)

    def evaluate_forced(self, net, forced):
        """Value of net with some source nets forced to 0 or to every 1."""
        saved = self.value
        self.value = dict(self.source_values)
        self.value.update(forced)
        try:
            return self.evaluate(net)
        finally:
            self.value = saved

    def evaluate(self, net, trail=()):
        if net in self.value:
            return self.value[net]
        if net in ("1'b0",):
            return 0
        if net in ("1'b1",):
            return MASK
        if net not in self.gates:
            self.value[net] = source_value('undriven:' + net)
            return self.value[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            cell, name, pin, connections = self.gates[top]
            inputs, outputs, _ = self.cells[cell]
            pending = [connections[i] for i in inputs if i in connections and connections[i] not in self.value
                       and connections[i] in self.gates]
            if pending:
                stack.extend(pending)
                continue
            values = {}
            for i in inputs:
                source = connections.get(i)
                if source is None or source not in self.value and source not in self.gates:
                    values[i] = self.evaluate_leaf(source)
                else:
                    values[i] = self.value[source]
            key = (cell, pin)
            if key not in self.programs:
                self.programs[key] = compile_function(outputs[pin])
            values['MASK'] = MASK
            self.value[top] = eval(self.programs[key], {}, values) & MASK
            stack.pop()
        return self.value[net]

    def evaluate_leaf(self, net):
        if net is None:
            return 0
        if net in self.value:
            return self.value[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        self.value[net] = source_value('undriven:' + net)
        return self.value[net]

    def cone(self, net):
        """Gates of the fan-in cone of net, back to registers and ports."""
        seen = []
        marked = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in marked or top not in self.gates:
                continue
            marked.add(top)
            seen.append(top)
            cell, name, pin, connections = self.gates[top]
            inputs, _, _ = self.cells[cell]
            stack.extend(connections[i] for i in inputs if i in connections)
        return seen

    def evaluate_exact(self, net, assignment, mask):
        """Value of net with source nets set by assignment, every other
        source 0, over patterns of the width of mask."""
        values = dict(assignment)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in self.gates:
                values[top] = mask if top == "1'b1" else 0
                stack.pop()
                continue
            cell, name, pin, connections = self.gates[top]
            inputs, outputs, _ = self.cells[cell]
            pending = [connections[i] for i in inputs if i in connections and connections[i] not in values]
            if pending:
                stack.extend(pending)
                continue
            local = {i: values.get(connections.get(i), 0) for i in inputs}
            key = (cell, pin)
            if key not in self.programs:
                self.programs[key] = compile_function(outputs[pin])
            local['MASK'] = mask
            values[top] = eval(self.programs[key], {}, local) & mask
            stack.pop()
        return values[net]

    def source_names(self, net):
        """Sources of the cone of net, by register or port name."""
        names = {}
        for leaf in self.cone_sources(net) | ({net} if net not in self.gates else set()):
            if leaf in self.source:
                source = self.source[leaf]
                names[leaf] = source[:-4] if source.endswith('/Q_N') else source
        return names

    def cone_sources(self, net):
        sources = set()
        for gate in self.cone(net):
            cell, name, pin, connections = self.gates[gate]
            for i in self.cells[cell][0]:
                leaf = connections.get(i)
                if leaf is not None and leaf not in self.gates and leaf in self.source:
                    sources.add(leaf)
        return sources

    def support(self, net):
        leaves = set()
        for gate in self.cone(net) or []:
            cell, name, pin, connections = self.gates[gate]
            for i in self.cells[cell][0]:
                source = connections.get(i)
                if source is not None and source not in self.gates:
                    leaves.add(self.source.get(source, source))
        if net not in self.gates:
            leaves.add(self.source.get(net, net))
        return leaves

# ---------------------------------------------------------------- report


def point_net(design, point):
    """A point is a port, or REGISTER/PIN of a flop."""
    if point in design.ports:
        return point
    register, pin = point.rsplit('/', 1)
    for cell, name, connections in design.instances:
        if register_name(name) == register and pin in connections:
            return connections[pin]
    sys.exit(f'cones: no point {point}')


def main():
    parser = argparse.ArgumentParser(description='fan-in cones of changed points, matched to a base netlist')
    parser.add_argument('--base', required=True, help='netlist of the base layout')
    parser.add_argument('--changed', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--point', action='append', required=True, help='port, or REGISTER/PIN')
    parser.add_argument('--find', action='append', default=[],
                        help='NAME=EXPRESSION over registers and ports, written v("name"), to look up in the base')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    base = Design(arguments.base, cells)
    changed = Design(arguments.changed, cells)

    # Every base net by its value, and by its complement
    base_nets = {}
    for net in list(base.gates) + list(base.source):
        value = base.evaluate(net)
        base_nets.setdefault(value, []).append((net, ''))
        base_nets.setdefault(~value & MASK, []).append((net, '~'))

    lines = [f'# cones of the changed points in {arguments.changed}, matched to {arguments.base}',
             f'# written by eco/cones.py; {WIDTH} random patterns on the registers and ports of both netlists, in blocks of different bias',
             '# point lines: base nets with the same value on every pattern (~NET: the complement); these rest on patterns alone',
             '# function lines: base nets with the same value on every pattern, each then compared on every assignment of its support',
             '# ([equal], [complement], [differs], or [support N] where N sources are too many to enumerate)',
             '']
    for point in arguments.point:
        net = point_net(changed, point)
        value = changed.evaluate(net)
        lines.append(f'point {point} (net {net})')
        lines.append(f'  support: {" ".join(sorted(changed.support(net)))}')
        base_net = point_net(base, point) if (point in base.ports or _has(base, point)) else None
        if base_net:
            equal = base.evaluate(base_net) == value
            lines.append(f'  base point: net {base_net}, {"equal" if equal else "differs"}')
        # What the point adds to the base point, and its two cofactors on
        # each new register
        base_value = base.evaluate(base_net) if base_net else None
        if base_value is not None:
            lines.append(f'  change (point XOR base point): {_shown(base_nets, value ^ base_value, 12)}')
        new_sources = sorted(n for n in changed.cone_sources(net) if not base_nets.get(changed.evaluate(n)))
        for source in new_sources:
            low = changed.evaluate_forced(net, {source: 0})
            high = changed.evaluate_forced(net, {source: MASK})
            lines.append(f'  cofactor {source}=0: {_shown(base_nets, low)}')
            lines.append(f'  cofactor {source}=1: {_shown(base_nets, high)}')
            lines.append(f'  cofactor difference (1 XOR 0): {_shown(base_nets, low ^ high, 12)}')

        # Walk back from the point and stop at every net that a base net
        # carries: the gates passed are the logic to add, the nets where the
        # walk stops are the taps.
        marked = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in marked:
                continue
            marked.add(top)
            matches = _prefer(base_nets.get(changed.evaluate(top), []))
            if matches and top != net:
                shown = ', '.join(f'{sign}{match}' for match, sign in matches[:3])
                lines.append(f'  tap  {top}  ->  base: {shown}')
                continue
            if top not in changed.gates:
                lines.append(f'  new  {top}  (source {changed.source.get(top, top)}, no base net)')
                continue
            cell, name, pin, connections = changed.gates[top]
            ins = ' '.join(f'{i}={connections.get(i)}' for i in cells[cell][0])
            lines.append(f'  gate {top} = {cell}.{pin} {ins}')
            stack.extend(connections[i] for i in cells[cell][0] if i in connections)
        lines.append('')
    # Functions that the edit needs, looked up among the base nets
    for item in arguments.find:
        label, expression = item.split('=', 1)
        value = eval(expression, {'v': lambda name: source_value(name), 'MASK': MASK}) & MASK
        lines.append(f'function {label} = {expression}')
        lines.append(f'  base: {_exact(base, base_nets.get(value, []), expression, 8)}')
    open(arguments.out, 'w').write('\n'.join(lines) + '\n')


EXACT_LIMIT = 22


def columns(count):
    """Truth-table columns of count variables over 2**count patterns."""
    size = 1 << count
    result = []
    for index in range(count):
        period = 1 << (index + 1)
        unit = ((1 << (1 << index)) - 1) << (1 << index)
        result.append(unit * (((1 << size) - 1) // ((1 << period) - 1)))
    return result, (1 << size) - 1


def exact_compare(base, base_net, target):
    """Compares a base net with a target, given as (design, net) or as an
    expression over source names, on every assignment of their joint
    support. Returns 'equal', 'complement', 'differs' or 'support N'."""
    base_names = base.source_names(base_net)
    if isinstance(target, tuple):
        design, net = target
        target_names = design.source_names(net)
        names = sorted(set(base_names.values()) | set(target_names.values()))
    else:
        names = sorted(set(base_names.values()) | set(re.findall(r"v\('([^']+)'\)", target)))
    if len(names) > EXACT_LIMIT:
        return f'support {len(names)}'
    cols, mask = columns(len(names))
    by_name = dict(zip(names, cols))

    def assign(design, mapping):
        values = {}
        for leaf, name in mapping.items():
            value = by_name[name]
            values[leaf] = (~value & mask) if design.source.get(leaf, '').endswith('/Q_N') else value
        return values

    left = base.evaluate_exact(base_net, assign(base, base_names), mask)
    if isinstance(target, tuple):
        right = design.evaluate_exact(net, assign(design, target_names), mask)
    else:
        right = eval(target, {'v': lambda name: by_name[name], 'MASK': mask}) & mask
    if left == right:
        return 'equal'
    if left == ~right & mask:
        return 'complement'
    return 'differs'


def _exact(base, matches, target, count=4):
    """Candidates, each with the verdict of its exact comparison."""
    shown = []
    for match, sign in _prefer(matches)[:count * 3]:
        verdict = exact_compare(base, match, target)
        shown.append(f'{sign}{match} [{verdict}]')
        if len([s for s in shown if '[equal]' in s or '[complement]' in s]) >= count:
            break
    return ', '.join(shown) or 'no base net'


def _shown(base_nets, value, count=4):
    matches = _prefer(base_nets.get(value, []))
    if value == 0:
        return 'constant 0'
    if value == MASK:
        return 'constant 1'
    return ', '.join(f'{sign}{match}' for match, sign in matches[:count]) or 'no base net'


def _has(design, point):
    if '/' not in point:
        return False
    register = point.rsplit('/', 1)[0]
    return any(register_name(name) == register for _, name, _ in design.instances)


def _prefer(matches):
    """Plain nets before complements, named nets before numbered ones."""
    return sorted(matches, key=lambda m: (m[1] != '', re.search(r'\._?\d+_$|^_\d+_$', m[0]) is not None, m[0]))


if __name__ == '__main__':
    main()
