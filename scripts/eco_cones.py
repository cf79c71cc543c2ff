#!/usr/bin/env python3
# ============================================================
# eco_cones.py  Functional patch between a layout and new logic
# ============================================================
"""Usage: eco_cones.py LAYOUT.v NEW.v LIBERTY... --out PATCH.json

LAYOUT.v is the netlist of the routed database, NEW.v the synthesized
netlist of the changed RTL. Both are simulated with the same random
values on every register output, port and macro output, so that each net
gets a signature of its function. An endpoint (register or clock gate
input, macro input, output port) whose signature differs, or that the
layout lacks, is changed. The new netlist's gates behind a changed
endpoint are copied, down to nets whose function the layout already has."""

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 32768
MASK = (1 << WIDTH) - 1

# Bias of the random values, one a pattern block, so that carry chains
# and wide decodes near all zeros or all ones are exercised as well as
# balanced inputs
BIASES = (0.5,) * 8 + (0.1, 0.9, 0.02, 0.98, 0.25, 0.75, 0.05, 0.95)

# A layout net stands in for a new one only if both values occur this
# often; a rarer net, such as a decode of one address, is copied instead,
# because two such nets can agree on every pattern and still differ.
EXERCISED = 64

# Ports that scan insertion drives, compared only in the layout
SKIP_PORTS = re.compile(r'scan_out\[\d+\]$')

# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------

def groups(text, keyword):
    """(name, body) of each top-level group of a kind in text"""
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1], match.start()


def strip_groups(body):
    """body without its nested groups"""
    out = []
    depth = 0
    for char in body:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        text = text.replace('\\\n', ' ')
        for name, body, _ in groups(text, 'cell'):
            pins = {}
            functions = {}
            for pin, pin_body, _ in groups(body, 'pin'):
                flat = strip_groups(pin_body)
                direction = re.search(r'direction\s*:\s*"?(\w+)', flat)
                pins[pin] = direction.group(1) if direction else 'internal'
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', flat)
                if function:
                    functions[pin] = function.group(1)
            for bus, bus_body, _ in groups(body, 'bus'):
                direction = re.search(r'direction\s*:\s*"?(\w+)', strip_groups(bus_body))
                pins[bus] = direction.group(1) if direction else 'input'
            flat = strip_groups(body)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in flat
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential}
    return cells

# ------------------------------------------------------------
# Liberty functions as Python expressions
# ------------------------------------------------------------

def compile_function(text, mask=None):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('|', '+'):
            take()
            left = f'({left} | {parse_xor()})'
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = f'({left} ^ {parse_and()})'
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            left = f'({left} & {parse_unary()})'
        return left

    def parse_unary():
        if peek() == '!':
            take()
            value = f'(MASK ^ {parse_unary()})'
        elif peek() == '(':
            take()
            value = parse_or()
            if take() != ')':
                raise ValueError(text)
        else:
            token = take()
            value = {'0': '0', '1': 'MASK'}.get(token, f'v["{token}"]')
        while peek() == "'":
            take()
            value = f'(MASK ^ {value})'
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f'unparsed function {text}')
    return eval('lambda v: ' + expression, {'MASK': MASK if mask is None else mask})

# ------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------

def net_name(expr):
    expr = expr.strip()
    match = re.fullmatch(r"\d*'[bh]([01])", expr)
    if match:
        return 'const:' + match.group(1)
    if expr.startswith('\\'):
        match = re.fullmatch(r'\\(\S+)\s*(\[\d+\])?', expr)
        return match.group(1) + (match.group(2) or '')
    return re.sub(r'\s+', '', expr)


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.ports = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        assigns = []
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'inout'):
                match = re.fullmatch(r'(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)', statement, re.S)
                for name in match.group(5).split(','):
                    name = net_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{name}[{bit}]'] = head
                    else:
                        self.ports[name] = head
                continue
            if head == 'wire':
                continue
            if head == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                assigns.append((net_name(left), net_name(right)))
                continue
            match = re.fullmatch(r'(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)', statement, re.S)
            if not match:
                sys.exit(f'unparsed statement in {path}: {statement[:160]}')
            cell, inst, connections = match.groups()
            inst = inst[1:] if inst.startswith('\\') else inst
            if cell not in cells:
                sys.exit(f'{path}: cell {cell} of {inst} is in no Liberty file')
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)', connections):
                if pin.group(2):
                    pins[pin.group(1)] = net_name(pin.group(2))
            self.insts[inst] = (cell, pins)

        # An assign joins two names of one net; the port keeps its name.
        for left, right in assigns:
            self.alias[left if left not in self.ports or right in self.ports else right] = \
                right if left not in self.ports or right in self.ports else left
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[self.resolve(name)] = ('port', name, None)
            else:
                self.loads[self.resolve(name)].append(('port', name, None))
        for inst, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == 'output':
                    self.driver[self.resolve(net)] = ('inst', inst, pin)
                elif direction in ('input', 'bus'):
                    self.loads[self.resolve(net)].append(('inst', inst, pin))
        for left, right in assigns:
            if right.startswith('const:') and left in self.ports:
                self.driver.setdefault(left, ('const', right, None))

    def direction(self, cell, pin):
        pins = self.cells[cell]['pins']
        if pin in pins:
            return pins[pin]
        base = re.sub(r'\[\d+\]$', '', pin)
        if base in pins:
            return pins[base]
        sys.exit(f'pin {cell}/{pin} has no direction')

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def is_sequential(self, inst):
        return self.cells[self.insts[inst][0]]['sequential']

# ------------------------------------------------------------
# Signatures by simulation
# ------------------------------------------------------------

def source_value(key):
    """The same random value for a source of the same name in both netlists"""
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    block = WIDTH // len(BIASES)
    value = 0
    for index, bias in enumerate(BIASES):
        bits = 0
        for bit in range(block):
            if generator.random() < bias:
                bits |= 1 << bit
        value |= bits << (index * block)
    return value


def simulate(netlist):
    values = {}
    compiled = {}
    sys.setrecursionlimit(100000)

    def visit(net):
        net = netlist.resolve(net)
        if net in values:
            return values[net]
        if net.startswith('const:'):
            return MASK if net.endswith('1') else 0
        driver = netlist.driver.get(net)
        if driver is None:
            values[net] = 0
            return 0
        kind, inst, pin = driver
        if kind == 'const':
            values[net] = MASK if inst.endswith('1') else 0
            return values[net]
        if kind == 'port':
            values[net] = source_value('port:' + inst)
            return values[net]
        cell, pins = netlist.insts[inst]
        library = netlist.cells[cell]
        if library['sequential'] or pin not in library['functions']:
            values[net] = source_value(f'seq:{inst}/{pin}')
            return values[net]
        key = (cell, pin)
        if key not in compiled:
            compiled[key] = compile_function(library['functions'][pin])
        inputs = {p: visit(n) for p, n in pins.items() if netlist.direction(cell, p) == 'input'}
        values[net] = compiled[key](inputs)
        return values[net]

    for net in list(netlist.driver):
        visit(net)
    return values


# ------------------------------------------------------------
# Exact comparison over a small support
# ------------------------------------------------------------

# Sources of a cone that an exhaustive comparison still takes
EXACT_LIMIT = 22


def support(netlist, net):
    """Source keys (registers, ports) of a net's combinational cone"""
    keys = set()
    seen = set()
    stack = [netlist.resolve(net)]
    while stack:
        item = stack.pop()
        if item in seen or item.startswith('const:'):
            continue
        seen.add(item)
        driver = netlist.driver.get(item)
        if driver is None:
            continue
        kind, inst, pin = driver
        if kind == 'const':
            continue
        if kind == 'port':
            keys.add('port:' + inst)
            continue
        cell, pins = netlist.insts[inst]
        if netlist.cells[cell]['sequential'] or pin not in netlist.cells[cell]['functions']:
            keys.add(f'seq:{inst}/{pin}')
            continue
        stack += [netlist.resolve(other) for name, other in pins.items() if netlist.direction(cell, name) == 'input']
    return keys


def exhaustive(keys):
    """Every assignment of the keys, one a bit, and the mask of all bits"""
    keys = sorted(keys)
    width = 1 << len(keys)
    mask = (1 << width) - 1
    values = {}
    for index, key in enumerate(keys):
        half = 1 << index
        pattern = ((1 << half) - 1) << half
        span = half * 2
        while span < width:
            pattern |= pattern << span
            span *= 2
        values[key] = pattern & mask
    return values, mask


def cone_value(netlist, net, values, mask):
    """A net's value with its sources set as given"""
    memo = {}
    compiled = {}

    def visit(item):
        item = netlist.resolve(item)
        if item in memo:
            return memo[item]
        if item.startswith('const:'):
            return mask if item.endswith('1') else 0
        driver = netlist.driver.get(item)
        if driver is None:
            result = 0
        elif driver[0] == 'const':
            result = mask if driver[1].endswith('1') else 0
        elif driver[0] == 'port':
            result = values['port:' + driver[1]]
        else:
            inst, pin = driver[1], driver[2]
            cell, pins = netlist.insts[inst]
            library = netlist.cells[cell]
            if library['sequential'] or pin not in library['functions']:
                result = values[f'seq:{inst}/{pin}']
            else:
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(library['functions'][pin], mask)
                inputs = {name: visit(other) for name, other in pins.items() if netlist.direction(cell, name) == 'input'}
                result = compiled[key](inputs) & mask
        memo[item] = result
        return result

    sys.setrecursionlimit(100000)
    return visit(net)


def endpoints(netlist):
    """(instance or 'port', pin or name) -> net"""
    result = {}
    for inst, (cell, pins) in netlist.insts.items():
        if not netlist.is_sequential(inst):
            continue
        for pin, net in pins.items():
            if netlist.direction(cell, pin) in ('input', 'bus'):
                result[(inst, pin)] = netlist.resolve(net)
    for name, direction in netlist.ports.items():
        if direction == 'output' and not SKIP_PORTS.match(name):
            result[('port', name)] = netlist.resolve(name)
    return result

# ------------------------------------------------------------
# Patch
# ------------------------------------------------------------

def tcl_value(value):
    """A Tcl literal of nested dicts, lists and strings"""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl_value(str(key))} {tcl_value(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    text = str(value)
    if text and all(char not in text for char in ' {}"\\;[]$'):
        return text
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout')
    parser.add_argument('new')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    layout = Netlist(args.layout, cells)
    new = Netlist(args.new, cells)
    layout_values = simulate(layout)
    new_values = simulate(new)

    # Layout nets by function; a tie's net serves one pin only
    by_value = defaultdict(list)
    for net, value in layout_values.items():
        driver = layout.driver.get(net)
        if driver and driver[0] == 'inst' and cells[layout.insts[driver[1]][0]]['functions'].get(driver[2]) in ('0', '1'):
            continue
        by_value[value].append(net)

    # Changed endpoints
    layout_ends = endpoints(layout)
    new_ends = endpoints(new)
    changed = []
    for key, net in sorted(new_ends.items()):
        if key[0] != 'port' and key[0] not in layout.insts:
            continue
        # Clock pins are left to the equivalence check, because layout
        # clones clock gates under new names.
        if key[1] == 'CLK':
            continue
        if key not in layout_ends:
            changed.append(key)
            continue
        if new_values.get(net, 0) != layout_values.get(layout_ends[key], 0):
            changed.append(key)
    new_registers = sorted(inst for inst in new.insts
                           if new.is_sequential(inst) and inst not in layout.insts)

    # Copy of the cones, down to functions that the layout has
    gates = {}
    nets = {}

    def reference(net):
        net = new.resolve(net)
        if net.startswith('const:'):
            return {'const': int(net[-1])}
        driver = new.driver.get(net)
        if driver and driver[0] == 'const':
            return {'const': int(driver[1][-1])}
        value = new_values.get(net)
        if driver and driver[0] == 'inst' and driver[1] in new_registers:
            return {'register': driver[1], 'pin': driver[2]}
        if driver and driver[0] == 'inst':
            function = cells[new.insts[driver[1]][0]]['functions'].get(driver[2])
            if function in ('0', '1'):
                return {'const': int(function)}
        ones = value.bit_count() if value is not None else 0
        if value in by_value and EXERCISED <= ones <= WIDTH - EXERCISED:
            # A port's own net is taken only where nothing else has its value.
            candidates = sorted(by_value[value], key=lambda name: (name in layout.ports, name))
            inner = [name for name in candidates if name not in layout.ports]
            return {'layout': (inner or candidates)[:12]}
        if driver is None or driver[0] != 'inst':
            sys.exit(f'net {net} has no function in the layout and no gate in the new netlist')
        inst = driver[1]
        if new.is_sequential(inst):
            sys.exit(f'net {net} comes from register {inst}, which the layout has with another function')
        if inst not in gates:
            cell, pins = new.insts[inst]
            gates[inst] = None
            connections = {}
            for pin, pin_net in pins.items():
                if new.direction(cell, pin) == 'input':
                    connections[pin] = reference(pin_net)
                else:
                    nets.setdefault(new.resolve(pin_net), f'eco_net_{len(nets)}')
                    connections[pin] = {'new': nets[new.resolve(pin_net)]}
            gates[inst] = {'name': f'eco_cell_{len([g for g in gates.values() if g])}', 'master': cell,
                           'pins': connections, 'source': inst}
        return {'new': nets[net]}

    reconnect = []
    for key in changed:
        ref = reference(new_ends[key])
        reconnect.append({'inst': key[0], 'pin': key[1], 'net': ref})

    registers = []
    for inst in new_registers:
        cell, pins = new.insts[inst]
        connections = {}
        for pin, pin_net in pins.items():
            if new.direction(cell, pin) in ('input', 'bus'):
                connections[pin] = reference(pin_net)
        # Layout registers on the same clock
        clock_net = new.resolve(pins.get('CLK', ''))
        peers = sorted(load[1] for load in new.loads.get(clock_net, [])
                       if load[0] == 'inst' and load[1] in layout.insts and load[2] == 'CLK')
        registers.append({'name': inst, 'master': cell, 'pins': connections, 'clock_peers': peers[:16]})

    patch = {
        'layout': args.layout,
        'new': args.new,
        'patterns': WIDTH,
        'changed_endpoints': [list(key) for key in changed],
        'reconnect': reconnect,
        'registers': registers,
        'gates': [gate for gate in gates.values() if gate],
    }
    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1)
    with open(args.out.rsplit('.', 1)[0] + '.tcl', 'w') as handle:
        handle.write('# Written by scripts/eco_cones.py\n')
        for key in ('reconnect', 'registers', 'gates'):
            handle.write(f'set eco_{key} {tcl_value(patch[key])}\n')

    print(f'eco_cones: {len(layout_ends)} layout endpoints, {len(new_ends)} new; '
          f'{len(changed)} changed, {len(new_registers)} new registers, {len(patch["gates"])} gates to copy')
    for key in changed:
        print(f'eco_cones: changed {key[0]}/{key[1]}')
    for register in registers:
        print(f'eco_cones: new register {register["name"]} ({register["master"]}), '
              f'clock shared with {len(register["clock_peers"])} layout registers')


if __name__ == '__main__':
    main()
