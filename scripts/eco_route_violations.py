#!/usr/bin/env python3
# ============================================================
# eco_route_violations.py  Router violations of a branch routing
# ============================================================
"""Usage: eco_route_violations.py ROUTE_DRC.rpt DETACHED.txt DBU

Prints each violation of the router's report and fails if one is left
once those that the scratch routing alone has are set aside: a short or
spacing between a branch net and one of its own detached pins, and a
minimum area on a branch net where one of its detached pins lies."""

import re
import sys

report, detached_path, dbu = sys.argv[1], sys.argv[2], float(sys.argv[3])

detached = {}
for line in open(detached_path):
    fields = re.findall(r'\{[^}]*\}|\S+', line)
    if not fields:
        continue
    net, pin = fields[0].strip('{}'), fields[1].strip('{}')
    box = tuple(int(value) / dbu for value in fields[2:6])
    detached.setdefault(net, []).append((pin, box))


def plain(name):
    return name.replace('\\', '')


violations = re.findall(r'violation type: (.+?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)',
                        open(report).read())
left = 0
artifacts = 0
for kind, sources, x1, y1, x2, y2, layer in violations:
    box = tuple(map(float, (x1, y1, x2, y2)))
    nets = [plain(item[4:]) for item in sources.split() if item.startswith('net:')]
    iterms = [plain(item[6:]) for item in sources.split() if item.startswith('iterm:')]
    artifact = False
    if len(nets) == 1 and nets[0] in detached:
        own = detached[nets[0]]
        if iterms:
            artifact = all(any(plain(pin) == iterm for pin, _ in own) for iterm in iterms)
        else:
            artifact = any(box[0] <= pin_box[2] and pin_box[0] <= box[2] and box[1] <= pin_box[3] and pin_box[1] <= box[3]
                           for _, pin_box in own)
    if artifact:
        artifacts += 1
        continue
    left += 1
    print(f'violation: {kind} on {layer} at {box}: {sources}')
if not violations and open(report).read().strip():
    sys.exit('eco_route_violations: the report has text but no violation could be read')
print(f'eco_route_violations: {len(violations)} violations, {artifacts} at detached pins of branch nets, {left} left')
sys.exit(1 if left else 0)
