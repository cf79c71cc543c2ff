#!/usr/bin/env python3
# ============================================================
# eco_design.py  Project-root paths in a patched copy
# ============================================================
"""Usage: eco_design.py COPY

Rewrites COPY/design.json so that every file that the copy holds is
named from the project's root (COPY/rtl/... for rtl/...), and every other
file keeps its name."""

import json
import os
import sys

copy = sys.argv[1].rstrip('/')
path = os.path.join(copy, 'design.json')
design = json.load(open(path))


def rooted(name):
    return os.path.join(copy, name) if os.path.exists(os.path.join(copy, name)) else name


def rewrite(value):
    if isinstance(value, str) and value.endswith(('.sv', '.v', '.svh', '.vh')):
        return rooted(value)
    if isinstance(value, list):
        return [rewrite(item) for item in value]
    if isinstance(value, dict):
        return {key: rewrite(item) for key, item in value.items()}
    return value


for key in ('files', 'bench', 'model'):
    if key in design:
        design[key] = rewrite(design[key])
missing = [name for name in design['files'] if not os.path.exists(name)]
if missing:
    sys.exit(f'eco_design.py: missing {missing}')
json.dump(design, open(path, 'w'), indent=2)
print(f'eco_design.py: {len(design["files"])} design files under {copy}')
