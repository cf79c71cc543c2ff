#!/usr/bin/env python3
# ============================================================
# eco_rewire.py  Smallest functional patch by rewiring
# ============================================================
"""Usage: eco_rewire.py LAYOUT.v NEW.v LIBERTY... --out PATCH.json

Finds the changed endpoints as eco_cones.py does. Before copying cones,
it looks for layout nets that the new logic only qualifies: a net of the
new netlist whose function is new, but which equals a layout net's while
the new registers hold their reset value. Moving that layout net's loads
(all of them, or those whose endpoints change) to the new net is tried on
the signatures, and kept only where every endpoint behind those loads
then matches the new netlist and no other changes. Cones are copied for
the rest, and for the new nets themselves."""

import argparse
import json
import re
import sys
from collections import defaultdict

import eco_cones as cones

MASK = cones.MASK
PREFIX = 'eco2'
EXACT = False


# ------------------------------------------------------------
# Levelized layout netlist
# ------------------------------------------------------------

class Evaluator:
    """Combinational gates of a netlist in order, for resimulation"""

    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = dict(values)
        self.kept = {}
        self.compiled = {}
        self.order = {}
        self.fanout = defaultdict(list)
        for inst, (cell, pins) in netlist.insts.items():
            if netlist.is_sequential(inst):
                continue
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == 'input':
                    self.fanout[netlist.resolve(net)].append((inst, pin))
        sys.setrecursionlimit(100000)
        for inst in netlist.insts:
            self.level(inst)

    def level(self, inst):
        if inst in self.order:
            return self.order[inst]
        self.order[inst] = 0
        cell, pins = self.netlist.insts[inst]
        deepest = 0
        if not self.netlist.is_sequential(inst):
            for pin, net in pins.items():
                if self.netlist.direction(cell, pin) != 'input':
                    continue
                driver = self.netlist.driver.get(self.netlist.resolve(net))
                if driver and driver[0] == 'inst' and not self.netlist.is_sequential(driver[1]):
                    deepest = max(deepest, self.level(driver[1]) + 1)
        self.order[inst] = deepest
        return deepest

    def evaluate(self, inst, values, overrides):
        cell, pins = self.netlist.insts[inst]
        library = self.netlist.cells[cell]
        inputs = {}
        for pin, net in pins.items():
            if self.netlist.direction(cell, pin) != 'input':
                continue
            if (inst, pin) in overrides:
                inputs[pin] = overrides[(inst, pin)]
            else:
                inputs[pin] = values.get(self.netlist.resolve(net), 0)
        result = {}
        for pin, net in pins.items():
            if self.netlist.direction(cell, pin) != 'output' or pin not in library['functions']:
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = cones.compile_function(library['functions'][pin])
            result[self.netlist.resolve(net)] = self.compiled[key](inputs)
        return result

    def resimulate(self, overrides):
        """Values after overriding input pins {(inst, pin): value}, and the
        sequential or port endpoints that the change reaches"""
        overrides = {**self.kept, **overrides}
        values = dict(self.values)
        pending = {}
        reached = set()
        for inst, pin in overrides:
            if self.netlist.is_sequential(inst):
                reached.add((inst, pin))
            else:
                pending[inst] = self.order[inst]
        done = set()
        while pending:
            inst = min(pending, key=pending.get)
            del pending[inst]
            done.add(inst)
            for net, value in self.evaluate(inst, values, overrides).items():
                if values.get(net) == value:
                    continue
                values[net] = value
                for load_inst, load_pin in self.fanout.get(net, []):
                    if load_inst not in done:
                        pending[load_inst] = self.order[load_inst]
                for load in self.netlist.loads.get(net, []):
                    if load[0] == 'port':
                        reached.add(('port', load[1]))
                    elif self.netlist.is_sequential(load[1]):
                        reached.add((load[1], load[2]))
        return values, reached

    def cone_endpoints(self, start_pins):
        """Endpoints structurally behind some input pins"""
        reached = set()
        seen = set()
        queue = list(start_pins)
        while queue:
            inst, pin = queue.pop()
            if inst == 'port':
                reached.add((inst, pin))
                continue
            if self.netlist.is_sequential(inst):
                reached.add((inst, pin))
                continue
            if inst in seen:
                continue
            seen.add(inst)
            cell, pins = self.netlist.insts[inst]
            for out_pin, net in pins.items():
                if self.netlist.direction(cell, out_pin) != 'output':
                    continue
                net = self.netlist.resolve(net)
                for load in self.netlist.loads.get(net, []):
                    queue.append(('port', load[1]) if load[0] == 'port' else (load[1], load[2]))
        return reached


# ------------------------------------------------------------
# Reset values of new registers
# ------------------------------------------------------------

def reset_value(inst):
    """The value that a register's name gives for its reset, if any"""
    match = re.search(r'\$_(?:DFF|DFFE|SDFF|SDFFE)_[PN][PN]([01])', inst)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout')
    parser.add_argument('new')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--out', required=True)
    parser.add_argument('--prefix', default='eco2', help='start of the new gate and net names')
    parser.add_argument('--exact', action='store_true',
                        help='take a layout net or a resubstitution only where it is proved equal')
    args = parser.parse_args()

    global PREFIX, EXACT
    PREFIX = args.prefix
    EXACT = args.exact
    cells = cones.read_liberty(args.liberty)
    layout = cones.Netlist(args.layout, cells)
    new = cones.Netlist(args.new, cells)
    layout_values = cones.simulate(layout)
    new_values = cones.simulate(new)

    new_registers = sorted(inst for inst in new.insts
                           if new.is_sequential(inst) and inst not in layout.insts)
    if not new_registers:
        sys.exit('eco_rewire: the new netlist has no new register, so nothing can collapse to the layout')

    # The new netlist again, with the new registers at their reset value
    forced = {}
    for inst in new_registers:
        value = reset_value(inst)
        if value is None:
            sys.exit(f'eco_rewire: no reset value for new register {inst}')
        cell, pins = new.insts[inst]
        for pin, net in pins.items():
            if new.direction(cell, pin) == 'output':
                forced[new.resolve(net)] = MASK if value else 0
    reset_values = resimulate_forced(new, new_values, forced)

    layout_ends = cones.endpoints(layout)
    new_ends = cones.endpoints(new)
    layout_eval = Evaluator(layout, layout_values)

    def changed_set(values):
        changed = set()
        for key, net in new_ends.items():
            if key[0] != 'port' and key[0] not in layout.insts:
                continue
            if key[1] == 'CLK':
                continue
            if key not in layout_ends:
                changed.add(key)
            elif new_values.get(net, 0) != values.get(layout_ends[key], 0):
                changed.add(key)
        return changed

    changed = changed_set(layout_values)
    changed_before = set(changed)
    print(f'eco_rewire: {len(changed)} changed endpoints before rewiring')

    # Candidates: new nets behind the new registers that collapse to a
    # layout net at reset
    by_value = defaultdict(list)
    for net, value in layout_values.items():
        driver = layout.driver.get(net)
        if driver is None or driver[0] != 'inst':
            continue
        if cells[layout.insts[driver[1]][0]]['functions'].get(driver[2]) in ('0', '1'):
            continue
        by_value[value].append(net)

    behind_new = set()
    queue = [new.resolve(net) for inst in new_registers
             for pin, net in new.insts[inst][1].items() if new.direction(new.insts[inst][0], pin) == 'output']
    while queue:
        net = queue.pop()
        if net in behind_new:
            continue
        behind_new.add(net)
        for load in new.loads.get(net, []):
            if load[0] != 'inst' or new.is_sequential(load[1]):
                continue
            cell, pins = new.insts[load[1]]
            for pin, out in pins.items():
                if new.direction(cell, pin) == 'output':
                    queue.append(new.resolve(out))

    candidates = []
    layout_known = set(layout_values.values())
    for net in sorted(behind_new):
        value = new_values.get(net)
        if value is None or value in layout_known:
            continue
        collapsed = reset_values.get(net)
        ones = collapsed.bit_count() if collapsed is not None else 0
        if collapsed is None or not cones.EXERCISED <= ones <= cones.WIDTH - cones.EXERCISED:
            continue
        # A layout net may also equal the complement, with an inverter added
        for inverted, value in ((False, collapsed), (True, MASK ^ collapsed)):
            for layout_net in by_value.get(value, []):
                loads = [(load[1], load[2]) for load in layout.loads.get(layout_net, []) if load[0] == 'inst']
                if not loads:
                    continue
                reach = layout_eval.cone_endpoints(loads) & changed
                if reach:
                    candidates.append((len(reach), inverted, net, layout_net))
    candidates.sort(key=lambda item: (-item[0], item[1], item[2], item[3]))
    print(f'eco_rewire: {len(candidates)} candidate pairs')

    # Try each pair: all loads, then only the loads whose endpoints change
    rewires = []
    moved = set()
    for _, inverted, new_net, layout_net in candidates:
        new_value = MASK ^ new_values[new_net] if inverted else new_values[new_net]
        if not changed or layout_net in moved:
            continue
        loads = [(load[1], load[2]) for load in layout.loads.get(layout_net, []) if load[0] == 'inst']
        if any((inst, pin) in moved for inst, pin in loads):
            continue
        options = [loads]
        partial = [load for load in loads if layout_eval.cone_endpoints([load]) & changed]
        if partial and partial != loads:
            options.append(partial)
        for chosen in options:
            overrides = {load: new_value for load in chosen}
            values, reached = layout_eval.resimulate(overrides)
            reach = layout_eval.cone_endpoints(chosen)
            good = True
            fixed = set()
            for key in reach:
                if key not in new_ends or key[1] == 'CLK':
                    continue
                same = new_values.get(new_ends[key], 0) == values.get(layout_ends.get(key), 0) \
                    if key in layout_ends else False
                if key in changed and same:
                    fixed.add(key)
                elif key not in changed and not same:
                    good = False
                    break
            if not good or not fixed:
                continue
            # Keep it: the layout's values now include the rewiring
            layout_eval.values = values
            for load in chosen:
                moved.add(load)
                layout_eval.kept[load] = new_value
            changed -= fixed
            rewires.append({'layout_net': layout_net, 'new_net': new_net, 'inverted': inverted,
                            'loads': [list(load) for load in chosen], 'fixed': sorted(map(list, fixed))})
            print(f'eco_rewire: {len(chosen)} of {len(loads)} loads of {layout_net} move to the new net '
                  f'{"the complement of " if inverted else ""}{new_net}, {len(fixed)} endpoints fixed')
            moved.add(layout_net)
            break

    # Copy of the cones, for the new nets of the rewiring and the rest. A
    # net behind a moved load has another function now, so it serves as
    # neither.
    final_values = layout_eval.values
    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if final_values.get(net) != value:
            continue
        driver = layout.driver.get(net)
        if driver is None:
            continue
        if driver[0] == 'inst' and cells[layout.insts[driver[1]][0]]['functions'].get(driver[2]) in ('0', '1'):
            continue
        by_value[value].append(net)

    # Layout nets that resubstitution may use: the fan-in of the changed
    # endpoints and of the registers beside the new ones
    units = {inst.split('.')[0] for inst in new_registers}
    roots = [layout_ends[key] for key in layout_ends
             if key[0] != 'port' and (key[0].split('.')[0] in units or key in changed_before)]
    pool = {}
    for root in roots:
        for net in [root] + fanin_nets(layout, root, 10):
            value = final_values.get(net)
            if ('layout', net) in pool or value is None or value != layout_values.get(net):
                continue
            if not cones.EXERCISED <= value.bit_count() <= cones.WIDTH - cones.EXERCISED:
                continue
            driver = layout.driver.get(net)
            if driver is None or driver[0] != 'inst':
                continue
            pool[('layout', net)] = value
    # and the new netlist's gates on the new registers alone
    register_outputs = set()
    for inst in new_registers:
        cell, pins = new.insts[inst]
        for pin, net in pins.items():
            if new.direction(cell, pin) == 'output':
                register_outputs.add(new.resolve(net))
                pool[('new', new.resolve(net))] = new_values[new.resolve(net)]
    for inst, (cell, pins) in new.insts.items():
        if new.is_sequential(inst):
            continue
        inputs = [new.resolve(net) for pin, net in pins.items() if new.direction(cell, pin) == 'input']
        if inputs and all(net in register_outputs for net in inputs):
            for pin, net in pins.items():
                if new.direction(cell, pin) == 'output':
                    pool[('new', new.resolve(net))] = new_values[new.resolve(net)]
    print(f'eco_rewire: {len(pool)} nets for resubstitution')

    gates = {}
    nets = {}

    # A layout net, or a gate over pool nets, stands for a new net only if
    # it equals it on every assignment of their sources, where those are
    # few enough to try.
    def exact_gate(master, pins, net):
        sides = {'layout': layout, 'new': new}
        keys = cones.support(new, net)
        for side, name in pins.values():
            keys |= cones.support(sides[side], name)
        if len(keys) > cones.EXACT_LIMIT:
            return False
        values, mask = cones.exhaustive(keys)
        inputs = {pin: cones.cone_value(sides[side], name, values, mask) for pin, (side, name) in pins.items()}
        if master is None:
            result = inputs['A']
        else:
            output = 'X' if master in ('sg13g2_and2_1', 'sg13g2_or2_1') else 'Y'
            result = cones.compile_function(cells[master]['functions'][output], mask)(inputs) & mask
        return result == cones.cone_value(new, net, values, mask)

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
        if value in by_value and cones.EXERCISED <= ones <= cones.WIDTH - cones.EXERCISED:
            candidates = sorted(by_value[value], key=lambda name: (name in layout.ports, name))
            inner = [name for name in candidates if name not in layout.ports]
            chosen = (inner or candidates)[:64]
            if EXACT:
                chosen = [name for name in chosen if exact_gate(None, {'A': ('layout', name)}, net)]
            if chosen:
                return {'layout': chosen}
        if net in nets:
            return {'new': nets[net]}
        if driver is None or driver[0] != 'inst':
            sys.exit(f'eco_rewire: net {net} has no function in the layout and no gate in the new netlist')
        inst = driver[1]
        if new.is_sequential(inst):
            sys.exit(f'eco_rewire: net {net} comes from register {inst}, which the layout has with another function')
        # Two layout nets nearby may give it with one gate
        if net not in nets and value is not None:
            found = resubstitute(value, {key: item for key, item in pool.items() if key != ('new', net)})
            if found and EXACT and not exact_gate(found[0], found[1], net):
                print(f'eco_rewire: resubstitution of {net} by {found[0]} holds on the patterns only, so its cone is copied')
                found = None
            if found:
                master, pins = found
                nets[net] = f'{PREFIX}_net_{len(nets)}'
                output = 'X' if master in ('sg13g2_and2_1', 'sg13g2_or2_1') else 'Y'
                connections = {pin: ({'layout': [name[1]]} if name[0] == 'layout' else reference(name[1]))
                               for pin, name in pins.items()}
                connections[output] = {'new': nets[net]}
                gates[('resub', net)] = {'name': f'{PREFIX}_gate_{len([g for g in gates.values() if g])}',
                                         'master': master, 'pins': connections, 'source': f'{inst} by resubstitution'}
                return {'new': nets[net]}
        if inst not in gates:
            cell, pins = new.insts[inst]
            gates[inst] = None
            connections = {}
            for pin, pin_net in pins.items():
                if new.direction(cell, pin) == 'input':
                    connections[pin] = reference(pin_net)
                else:
                    nets.setdefault(new.resolve(pin_net), f'{PREFIX}_net_{len(nets)}')
                    connections[pin] = {'new': nets[new.resolve(pin_net)]}
            gates[inst] = {'name': f'{PREFIX}_gate_{len([g for g in gates.values() if g])}', 'master': cell,
                           'pins': connections, 'source': inst}
        return {'new': nets[net]}

    reconnect_fixes = []

    def inverter(ref):
        name = f'{PREFIX}_net_{len(nets)}'
        nets[('inverted', len(nets))] = name
        gates[('inverter', name)] = {'name': f'{PREFIX}_gate_{len([g for g in gates.values() if g])}',
                                     'master': 'sg13g2_inv_1', 'pins': {'A': ref, 'Y': {'new': name}},
                                     'source': 'inverter'}
        return {'new': name}

    # Endpoints left: the old value corrected by one or two nets nearby
    # (va & ~x, va | x or va ^ x), where such nets exist
    fixes = []
    for key in sorted(changed):
        if key not in layout_ends or key[0] == 'port':
            continue
        old_net = layout_ends[key]
        old_value = final_values.get(old_net, 0)
        new_value = new_values.get(new_ends[key], 0)
        if final_values.get(old_net) != layout_values.get(old_net):
            continue
        found = correction(layout, new, old_net, new_ends[key], old_value, new_value,
                           layout_values, final_values, new_values)
        if found:
            fixes.append((key, old_net, found))
            changed.discard(key)
            names = ' and '.join(('not ' if term['invert'] else '') + term['net'] for term in found['terms'])
            print(f'eco_rewire: {key[0]}/{key[1]} keeps its net with {found["form"]} of {names}')

    rewire = []
    for item in rewires:
        target = reference(item['new_net'])
        if item['inverted']:
            target = inverter(target)
        rewire.append({'net': item['layout_net'], 'loads': item['loads'], 'to': target})
    forms = {'and_not': 'sg13g2_nor2b_1', 'or': 'sg13g2_or2_1', 'xor': 'sg13g2_xor2_1'}
    for key, old_net, found in fixes:
        terms = []
        for term in found['terms']:
            ref = reference(term['net']) if term['side'] == 'new' else {'layout': [term['net']]}
            terms.append(inverter(ref) if term['invert'] else ref)
        if len(terms) == 2:
            name = f'{PREFIX}_net_{len(nets)}'
            nets[('term', name)] = name
            gates[('and', name)] = {'name': f'{PREFIX}_gate_{len([g for g in gates.values() if g])}',
                                    'master': 'sg13g2_and2_1', 'pins': {'A': terms[0], 'B': terms[1],
                                                                       'X': {'new': name}}, 'source': 'and'}
            term_ref = {'new': name}
        else:
            term_ref = terms[0]
        name = f'{PREFIX}_net_{len(nets)}'
        nets[('fix', name)] = name
        master = forms[found['form']]
        if found['form'] == 'and_not':
            pins = {'A': term_ref, 'B_N': {'layout': [old_net]}, 'Y': {'new': name}}
        else:
            pins = {'A': {'layout': [old_net]}, 'B': term_ref, 'X': {'new': name}}
        gates[('fix', name)] = {'name': f'{PREFIX}_gate_{len([g for g in gates.values() if g])}',
                                'master': master, 'pins': pins, 'source': 'correction'}
        reconnect_fixes.append({'inst': key[0], 'pin': key[1], 'net': {'new': name}})

    reconnect = list(reconnect_fixes)
    for key in sorted(changed):
        reconnect.append({'inst': key[0], 'pin': key[1], 'net': reference(new_ends[key])})
    registers = []
    for inst in new_registers:
        cell, pins = new.insts[inst]
        connections = {}
        for pin, pin_net in pins.items():
            if new.direction(cell, pin) in ('input', 'bus'):
                connections[pin] = reference(pin_net)
        clock_net = new.resolve(pins.get('CLK', ''))
        peers = sorted(load[1] for load in new.loads.get(clock_net, [])
                       if load[0] == 'inst' and load[1] in layout.insts and load[2] == 'CLK')
        registers.append({'name': inst, 'master': cell, 'reset': reset_value(inst), 'pins': connections,
                          'clock_peers': peers[:16]})

    patch = {
        'layout': args.layout,
        'new': args.new,
        'patterns': cones.WIDTH,
        'rewire': rewire,
        'reconnect': reconnect,
        'registers': registers,
        'gates': [gate for gate in gates.values() if gate],
    }
    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1)
    with open(args.out.rsplit('.', 1)[0] + '.tcl', 'w') as handle:
        handle.write('# Written by scripts/eco_rewire.py\n')
        for key in ('rewire', 'reconnect', 'registers', 'gates'):
            handle.write(f'set eco_{key} {cones.tcl_value(patch[key])}\n')
    print(f'eco_rewire: {len(rewire)} rewired nets, {len(reconnect)} endpoints reconnected, '
          f'{len(registers)} new registers, {len(patch["gates"])} gates to copy')
    for item in reconnect:
        print(f'eco_rewire: reconnected {item["inst"]}/{item["pin"]}')
    for gate in patch['gates']:
        print(f'eco_rewire: gate {gate["name"]} {gate["master"]} from {gate["source"]}')


def fanin_nets(netlist, net, depth):
    """Nets within some gates of a net's fan-in, nearest first"""
    seen = [netlist.resolve(net)]
    frontier = [netlist.resolve(net)]
    for _ in range(depth):
        following = []
        for item in frontier:
            driver = netlist.driver.get(item)
            if driver is None or driver[0] != 'inst' or netlist.is_sequential(driver[1]):
                continue
            cell, pins = netlist.insts[driver[1]]
            for pin, pin_net in pins.items():
                pin_net = netlist.resolve(pin_net)
                if netlist.direction(cell, pin) == 'input' and pin_net not in seen:
                    seen.append(pin_net)
                    following.append(pin_net)
        frontier = following
    return seen[1:]


def correction(layout, new, old_net, new_net, old_value, new_value, layout_values, final_values, new_values):
    """One or two nets whose AND corrects an endpoint's old value"""
    difference = old_value ^ new_value
    terms = []
    for net in fanin_nets(layout, old_net, 8):
        value = final_values.get(net)
        if value is None or value != layout_values.get(net):
            continue
        terms.append(('layout', net, value))
    terms = [item for item in terms if cones.EXERCISED <= item[2].bit_count() <= cones.WIDTH - cones.EXERCISED]

    def form_of(value):
        if value == difference:
            return 'xor'
        if difference & ~old_value & MASK == 0 and value & old_value == difference:
            return 'and_not'
        if difference & old_value == 0 and value & ~old_value & MASK == difference:
            return 'or'
        return None

    best = None
    for side, net, value in terms:
        for invert in (False, True):
            form = form_of(MASK ^ value if invert else value)
            if form:
                cost = (side == 'new', invert, form == 'xor')
                if best is None or cost < best[0]:
                    best = (cost, {'form': form, 'terms': [{'side': side, 'net': net, 'invert': invert}]})
    if best:
        return best[1]
    pool = terms[:200]
    for index, (side_a, net_a, value_a) in enumerate(pool):
        for side_b, net_b, value_b in pool[index + 1:]:
            for invert_a in (False, True):
                for invert_b in (False, True):
                    value = (MASK ^ value_a if invert_a else value_a) & (MASK ^ value_b if invert_b else value_b)
                    form = form_of(value)
                    if not form:
                        continue
                    cost = ((side_a == 'new') + (side_b == 'new'), invert_a + invert_b, form == 'xor')
                    if best is None or cost < best[0]:
                        best = (cost, {'form': form, 'terms': [
                            {'side': side_a, 'net': net_a, 'invert': invert_a},
                            {'side': side_b, 'net': net_b, 'invert': invert_b}]})
    return best[1] if best else None


def resubstitute(target, pool):
    """A two-input gate over pool nets that gives target, if any"""
    inverse = MASK ^ target
    items = sorted(pool.items())
    # Output high only where both terms are: every term covers the target.
    for goal, complemented in ((target, False), (inverse, True)):
        covering = []
        for name, value in items:
            for invert in (False, True):
                term = MASK ^ value if invert else value
                if term & goal == goal:
                    covering.append((name, invert, term))
        for index, (name_a, invert_a, term_a) in enumerate(covering):
            for name_b, invert_b, term_b in covering[index + 1:]:
                if name_a == name_b or term_a & term_b != goal:
                    continue
                return gate_for(name_a, invert_a, name_b, invert_b, complemented)
    return None


def gate_for(name_a, invert_a, name_b, invert_b, complemented):
    """The cell for (a^ia & b^ib), complemented if asked"""
    if invert_a and not invert_b:
        name_a, invert_a, name_b, invert_b = name_b, invert_b, name_a, invert_a
    if not invert_a and not invert_b:
        return ('sg13g2_nand2_1' if complemented else 'sg13g2_and2_1'), {'A': name_a, 'B': name_b}
    if invert_a and invert_b:
        return ('sg13g2_or2_1' if complemented else 'sg13g2_nor2_1'), {'A': name_a, 'B': name_b}
    # a & ~b
    if complemented:
        return 'sg13g2_nand2b_1', {'A_N': name_b, 'B': name_a}
    return 'sg13g2_nor2b_1', {'A': name_b, 'B_N': name_a}


def resimulate_forced(netlist, values, forced):
    """Values of a netlist with some nets held, by a new pass"""
    result = {}
    compiled = {}

    def visit(net):
        net = netlist.resolve(net)
        if net in result:
            return result[net]
        if net in forced:
            result[net] = forced[net]
            return result[net]
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != 'inst':
            result[net] = values.get(net, 0)
            return result[net]
        inst, pin = driver[1], driver[2]
        cell, pins = netlist.insts[inst]
        library = netlist.cells[cell]
        if library['sequential'] or pin not in library['functions']:
            result[net] = values.get(net, 0)
            return result[net]
        key = (cell, pin)
        if key not in compiled:
            compiled[key] = cones.compile_function(library['functions'][pin])
        inputs = {p: visit(n) for p, n in pins.items() if netlist.direction(cell, p) == 'input'}
        result[net] = compiled[key](inputs)
        return result[net]

    for net in list(netlist.driver):
        visit(net)
    return result


if __name__ == '__main__':
    main()
