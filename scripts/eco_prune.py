#!/usr/bin/env python3
# ============================================================
# eco_prune.py  Old wiring kept, cut back from lost pins
# ============================================================
"""Usage: eco_prune.py START.def PATCH.def TOUCHED_PINS --out PRUNED.def --report REPORT.txt

For each net that the patch touched and that was there before, the
wiring of START.def is kept, less the branches that led only to the
pins that the net lost. A branch is a chain of wire pieces that ends
without reaching a kept pin. PRUNED.def is PATCH.def with that wiring
on those nets. A net whose cut cannot be made cleanly (a kept piece
still touches a lost pin, or the kept pins fall apart) keeps no wiring
and is routed whole; the report names it."""

import argparse
import re
import sys
from collections import defaultdict

import eco_splice

# Half widths of the routing layers (database units) and via landing
# half sizes; only used to find which pieces touch.
HALF = {'Metal1': 80, 'Metal2': 100, 'Metal3': 100, 'Metal4': 100, 'Metal5': 100}
VIA_LAYERS = {'Via1': ('Metal1', 'Metal2'), 'Via2': ('Metal2', 'Metal3'),
              'Via3': ('Metal3', 'Metal4'), 'Via4': ('Metal4', 'Metal5')}
VIA_HALF = 100


def pieces_of(entry):
    """(head, [(text, [(layer, box)])]) of a DEF net entry"""
    match = re.search(r'\n\s+\+ ROUTED ', entry)
    if not match:
        return entry, []
    head = entry[:match.start()]
    body = entry[match.start():]
    lines = [line.strip() for line in body.strip().rstrip(';').split('\n') if line.strip()]
    pieces = []
    for line in lines:
        text = re.sub(r'^(\+ ROUTED|NEW)\s+', '', line).strip()
        tokens = text.replace('(', ' ( ').replace(')', ' ) ').split()
        layer = tokens[0]
        points = []
        rest = []
        index = 1
        while index < len(tokens):
            if tokens[index] == '(':
                close = tokens.index(')', index)
                points.append(tokens[index + 1:close])
                index = close + 1
            else:
                rest.append(tokens[index])
                index += 1
        x, y = int(points[0][0]), int(points[0][1])
        shapes = []
        if 'RECT' in rest:
            dx1, dy1, dx2, dy2 = map(int, points[1])
            shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
        elif len(points) >= 2:
            x2 = x if points[1][0] == '*' else int(points[1][0])
            y2 = y if points[1][1] == '*' else int(points[1][1])
            half = HALF.get(layer, 100)
            shapes.append((layer, (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)))
        via = next((token for token in rest if re.match(r'Via\d', token)), None)
        if via:
            lower, upper = VIA_LAYERS[via[:4]]
            box = (x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)
            shapes += [(lower, box), (upper, box)]
            if lower == 'Metal1':
                shapes.append(('cut1', (x, y, x, y)))
        elif not shapes:
            half = HALF.get(layer, 100)
            shapes.append((layer, (x - half, y - half, x + half, y + half)))
        pieces.append((text, shapes))
    return head, pieces


def shrink(box, by=20):
    return (box[0] + by, box[1] + by, box[2] - by, box[3] - by)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('patch')
    parser.add_argument('pins')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--tech-lef', help='for the Metal3 pads of Via2')
    parser.add_argument('--taps', help='a point on each island of kept wiring, for the router')
    parser.add_argument('--held-only', action='store_true',
                        help='keep only the pieces on held layers; the router joins the rest anew')
    parser.add_argument('--branches', help='with --held-only: nets that only gain pins keep all their wiring, '
                                           'and their new pins are written here, one a line')
    args = parser.parse_args()

    via_pads = {}
    if args.tech_lef:
        text = open(args.tech_lef).read()
        for match in re.finditer(r'^Via\s+(Via2\w*)\s.*?^\s*END \1', text, re.M | re.S):
            rect = re.search(r'LAYER Metal3 ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', match.group(0))
            via_pads[match.group(1)] = tuple(round(float(value) * 1000) for value in rect.groups())
    kept = defaultdict(list)
    lost = defaultdict(list)
    gained = defaultdict(list)
    ports = set()
    existing = set()
    for line in open(args.pins):
        fields = line.split()
        if not fields:
            continue
        kind, net = fields[0], fields[1].strip('{}')
        if kind == 'new':
            continue
        existing.add(net)
        if kind in ('kept', 'lost'):
            box = tuple(int(value) for value in fields[-4:])
            (kept if kind == 'kept' else lost)[net].append(box)
        if kind == 'gained':
            gained[net].append((fields[2].strip('{}'), fields[3], tuple(int(value) for value in fields[-4:])))
        if fields[2] == 'PIN':
            ports.add(net)

    start = open(args.start).read()
    patch = open(args.patch).read()
    start_entries = eco_splice.net_entries(start)
    patch_entries = eco_splice.net_entries(patch)

    replacements = []
    report = []
    taps = []
    branches = []
    for net in sorted(existing):
        key = net if net in start_entries else re.sub(r'([\[\]])', r'\\\1', net)
        if key not in start_entries or key not in patch_entries:
            sys.exit(f'eco_prune: net {net} is missing from a DEF')
        head, pieces = pieces_of(start[slice(*start_entries[key])])
        if not pieces:
            report.append(f'{net} had no wiring')
            continue

        # Pieces that touch each other, and pieces on kept pins
        count = len(pieces)
        links = defaultdict(set)
        for first in range(count):
            for second in range(first + 1, count):
                if any(layer_a == layer_b and touches(box_a, box_b)
                       for layer_a, box_a in pieces[first][1] for layer_b, box_b in pieces[second][1]):
                    links[first].add(second)
                    links[second].add(first)
        terminal = set()
        for index, (_, shapes) in enumerate(pieces):
            for layer, box in shapes:
                if layer in ('cut1', 'Metal2') and any(touches(box, pin) for pin in kept[net]):
                    terminal.add(index)
                elif layer == 'Metal1' and any(touches(box, shrink(pin)) for pin in kept[net]):
                    terminal.add(index)

        # Pieces on a lost pin go first, where the kept pins stay joined
        # without them; then leaves that reach no kept pin, until none is
        # left.
        def joined(alive):
            if not terminal:
                return True
            first = next(iter(terminal))
            seen = set()
            stack = [first]
            while stack:
                item = stack.pop()
                if item in seen:
                    continue
                seen.add(item)
                stack += list(links[item] & alive)
            return terminal <= seen

        def on_lost(index):
            for layer, box in pieces[index][1]:
                if layer == 'cut1' and any(touches(box, pin) for pin in lost[net]):
                    return True
                if layer == 'Metal1' and 'Via' not in pieces[index][0] and \
                        any(touches(box, shrink(pin)) for pin in lost[net]):
                    return True
            return False

        # Pieces on a held layer stay, even where nothing is left below
        # them, so that those masks do not change.
        held = {index for index, (text, _) in enumerate(pieces)
                if re.match(r'(Metal[4-9]|TopMetal)', text) or re.search(r'\bVia[3-9]', text)}
        alive = set(range(count))
        clean = joined(alive)
        for index in range(count):
            if on_lost(index):
                if index in terminal:
                    clean = False
                alive.discard(index)
        if not joined(alive):
            clean = False
        changed = True
        while changed:
            changed = False
            for index in sorted(alive):
                if index in terminal or index in held:
                    continue
                if len(links[index] & alive) <= 1:
                    alive.discard(index)
                    changed = True
        groups = 1 if joined(alive) else 2

        patch_head = patch[slice(*patch_entries[key])].rstrip().rstrip(';').rstrip()
        if args.held_only and args.branches and gained[net] and not lost[net] and net not in ports:
            # A net that only gains pins keeps its whole wiring, and the
            # router draws a branch from each new pin to a tap on the
            # nearest Metal2 or Metal3 point of it.
            points = []
            for text, shapes in pieces:
                tokens = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)', text)
                layer = text.split()[0]
                via = re.search(r'\b(Via\d)', text)
                x, y = int(tokens[0][0]), int(tokens[0][1])
                if via:
                    lower, upper = VIA_LAYERS[via.group(1)]
                    for name in (lower, upper):
                        if name in ('Metal2', 'Metal3'):
                            points.append((name, x, y, x, y))
                elif layer in ('Metal2', 'Metal3') and 'RECT' not in text and len(tokens) >= 2:
                    x2 = x if tokens[1][0] == '*' else int(tokens[1][0])
                    y2 = y if tokens[1][1] == '*' else int(tokens[1][1])
                    points.append((layer, min(x, x2), min(y, y2), max(x, x2), max(y, y2)))
            if not points:
                report.append(f'{net} has no Metal2 or Metal3 wiring for a branch, so it is routed again below Via3')
            else:
                for inst, pin, box in gained[net]:
                    cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
                    best = None
                    for layer, x1, y1, x2, y2 in points:
                        px, py = min(max(cx, x1), x2), min(max(cy, y1), y2)
                        gap = abs(px - cx) + abs(py - cy)
                        if best is None or gap < best[0]:
                            best = (gap, layer, px, py)
                    taps.append(f'{net} {best[1]} {best[2]} {best[3]}')
                    branches.append(f'{net} {inst} {pin}')
                body = '\n      + ROUTED ' + '\n      NEW '.join(text for text, _ in pieces)
                replacements.append((patch_entries[key], patch_head + body + ' ;\n'))
                report.append(f'{net} keeps all {count} wire pieces and gains {len(gained[net])} branches')
                continue
        if args.held_only:
            # A held Via3 keeps the Metal3 wiring that it lands on, which
            # would otherwise leave its pad below the minimum area.
            alive = set(held)
            stack = [index for index in held if re.search(r'\bVia3', pieces[index][0])]
            while stack:
                index = stack.pop()
                for other in links[index]:
                    if other not in alive and pieces[other][0].startswith('Metal3'):
                        alive.add(other)
                        stack.append(other)
            # A Via2 that such a piece ended on leaves its Metal3 pad, as
            # it was, so that the piece keeps its area.
            pads = []
            for index in sorted(alive - held):
                for other in sorted(links[index]):
                    via = re.search(r'\b(Via2\w*)', pieces[other][0])
                    if via and other not in alive:
                        x, y = map(int, re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', pieces[other][0])[0])
                        x1, y1, x2, y2 = via_pads[via.group(1)]
                        pads.append(f'Metal3 ( {x} {y} ) RECT ( {x1} {y1} {x2} {y2} )')
            clean = True
        if not alive:
            report.append(f'{net} has no wiring on held layers' if args.held_only else f'{net} keeps no wiring')
            continue
        if not clean:
            report.append(f'{net} routed whole: {"a kept pin is on a lost pin piece" if groups <= 1 else "the kept wiring falls apart"}')
            continue
        kept_text = [pieces[index][0] for index in sorted(alive)]
        if args.held_only:
            kept_text += sorted(set(pads))
            # One tap on each island of kept wiring, at a Via3, for the
            # router to join
            seen = set()
            for index in sorted(alive):
                if index in seen or not re.search(r'\bVia3', pieces[index][0]):
                    continue
                stack = [index]
                while stack:
                    item = stack.pop()
                    if item in seen:
                        continue
                    seen.add(item)
                    stack += list(links[item] & alive)
                x, y = map(int, re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', pieces[index][0])[0])
                taps.append(f'{net} Metal3 {x} {y}')
        body = '\n      + ROUTED ' + '\n      NEW '.join(kept_text)
        replacements.append((patch_entries[key], patch_head + body + ' ;\n'))
        report.append(f'{net} keeps {len(alive)} of {count} wire pieces')

    out = []
    position = 0
    for (begin, end), text in sorted(replacements):
        out.append(patch[position:begin])
        out.append(text)
        position = end
    out.append(patch[position:])
    with open(args.out, 'w') as handle:
        handle.write(''.join(out))
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    if args.taps:
        with open(args.taps, 'w') as handle:
            handle.write('\n'.join(taps) + ('\n' if taps else ''))
    if args.branches:
        with open(args.branches, 'w') as handle:
            handle.write('\n'.join(branches) + ('\n' if branches else ''))
    whole = sum('routed whole' in line for line in report)
    print(f'eco_prune: {len(replacements)} nets keep their old wiring, cut back; {whole} are routed whole')


if __name__ == '__main__':
    main()
