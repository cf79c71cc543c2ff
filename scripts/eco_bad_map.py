#!/usr/bin/env python3
# ============================================================
# eco_bad_map.py  Spare map with one gate on a wrong spare
# ============================================================
"""Usage: eco_bad_map.py MAP.json LAYOUT.def --out BAD_MAP.tcl

Writes the map of eco_spare_map.py with its first NAND2 gate placed on
a free NOR2 spare instead, which has the same pins, so that the patch
check can be seen to fail."""

import argparse
import json
import re
import sys

import eco_cones as cones

parser = argparse.ArgumentParser()
parser.add_argument('map')
parser.add_argument('layout_def')
parser.add_argument('--out', required=True)
args = parser.parse_args()

result = json.load(open(args.map))
used = {item['spare'] for item in result['connections']}
spares = sorted(set(re.findall(r'^\s*- (spare_\S+_nor2_1_\d+) sg13g2_nor2_1 ', open(args.layout_def).read(), re.M)))
free = [name for name in spares if name not in used]
target = next((item for item in result['connections'] if item['kind'] == 'nand2'), None)
if target is None or not free:
    sys.exit('eco_bad_map: no NAND2 gate or no free NOR2 spare')
print(f'eco_bad_map: {target["pins"]["Y"]["net"]} moves from {target["spare"]} to {free[0]}')
target['spare'] = free[0]
target['kind'] = 'nor2'
with open(args.out, 'w') as handle:
    handle.write('# Written by scripts/eco_bad_map.py\n')
    for key in ('connections', 'rewire', 'reconnect'):
        handle.write(f'set eco2_{key} {cones.tcl_value(result[key])}\n')
