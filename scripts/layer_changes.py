#!/usr/bin/env python3
# ============================================================
# layer_changes.py  Wiring changed by layer between two DEFs
# ============================================================
"""Usage: layer_changes.py START.def FINAL.def [--added]

Counts, for each routing and via layer, the nets whose wiring on it
differs between two DEFs of one block, and the components added,
removed or moved. A via counts on its cut layer and both metals. With
--added it prints only the added cells, fill aside, as glob patterns."""

import re
import sys
from collections import defaultdict

VIA_METALS = {'Via1': ('Metal1', 'Metal2'), 'Via2': ('Metal2', 'Metal3'), 'Via3': ('Metal3', 'Metal4'),
              'Via4': ('Metal4', 'Metal5'), 'TopVia1': ('Metal5', 'TopMetal1'),
              'TopVia2': ('TopMetal1', 'TopMetal2')}


def read(path):
    text = open(path).read()
    comp = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    components = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)',
                             comp, re.M):
        components[match.group(1)] = (match.group(2), match.group(3), match.group(4), match.group(5))
    nets_text = text[text.index('\nNETS '):text.index('\nEND NETS')]
    shapes = defaultdict(lambda: defaultdict(set))
    for match in re.finditer(r'^    - (\S+)(.*?);\n', nets_text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if '+ ROUTED' not in body:
            continue
        for line in body[body.index('+ ROUTED'):].split('\n'):
            line = re.sub(r'^\s*(\+ ROUTED|NEW)\s+', '', line).strip()
            if not line:
                continue
            layer = line.split()[0]
            via = re.search(r'\b(TopVia\d|Via\d)\w*', line)
            if via:
                cut = via.group(1)
                for item in (cut,) + VIA_METALS[cut]:
                    shapes[item][name].add(line)
            else:
                shapes[layer][name].add(line)
    return components, shapes


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit('usage: layer_changes.py START.def FINAL.def [--added]')
    start_components, start_shapes = read(sys.argv[1])
    final_components, final_shapes = read(sys.argv[2])
    fill = re.compile(r'^(FILLER|fill|sg13g2_fill|sg13g2_decap)', re.I)
    added = [name for name in final_components if name not in start_components]
    removed = [name for name in start_components if name not in final_components]
    moved = [name for name in final_components
             if name in start_components and final_components[name][1:] != start_components[name][1:]]
    added_fill = sum(1 for name in added if fill.match(final_components[name][0]) or fill.match(name))
    if sys.argv[3:] == ['--added']:
        # As glob patterns: an escaped bracket becomes a wildcard
        print(' '.join(re.sub(r'\\?[\[\]]', '*', name) for name in added
                       if not (fill.match(final_components[name][0]) or fill.match(name))))
        return
    removed_fill = sum(1 for name in removed if fill.match(start_components[name][0]) or fill.match(name))
    print(f'components: {len(added) - added_fill} added, {len(removed) - removed_fill} removed, '
          f'{len(moved)} moved; fill cells {added_fill} added, {removed_fill} removed')
    layers = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5',
              'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2']
    changed_layers = 0
    for layer in layers:
        nets = set(start_shapes[layer]) | set(final_shapes[layer])
        changed = sum(1 for net in nets if start_shapes[layer].get(net, set()) != final_shapes[layer].get(net, set()))
        changed_layers += changed > 0
        print(f'{layer:<10} {changed:6d} nets with changed wiring')
    print(f'{changed_layers} of {len(layers)} routing and via layers changed')


if __name__ == '__main__':
    main()
