#!/usr/bin/env python3
# ============================================================
# plant.py  A used spare's output left without a load
# ============================================================

import re
import sys

good, bad, used = sys.argv[1:4]
name = sorted(line.strip() for line in open(used) if line.strip())[0]
text = open(good).read()
pattern = re.compile(r'(^    - \S+ )((?:\( [^)]* \) )*)', re.M)
planted = False


def drop(match):
    global planted
    pins = re.findall(r'\( [^)]* \) ', match.group(2))
    if planted or not any(pin.startswith(f'( {name} ') for pin in pins) or len(pins) < 2:
        return match.group(0)
    driver = [pin for pin in pins if pin.startswith(f'( {name} ')][0]
    planted = True
    return match.group(1) + driver


text = pattern.sub(drop, text, count=0)
if not planted:
    sys.exit(f'plant.py: no net of {name} found')
open(bad, 'w').write(text)
print(f'planted: the nets of {name} keep only its own pin')
