#!/usr/bin/env python3
# ============================================================
# check.py  A wrong spare mapping must be rejected
# ============================================================

import sys

sys.path.insert(0, 'scripts')
import eco_cones
import eco_spare_map

cells = eco_cones.read_liberty(sys.argv[1:])
# AND2 as a bare NOR2: the inverter of the right mapping is left out and
# the gate is the wrong one.
eco_spare_map.DECOMPOSITION['sg13g2_and2_1'] = [('nor2', {'A': '@A', 'B': '@B'})]
try:
    eco_spare_map.check_decompositions(cells)
except SystemExit as stop:
    print(stop)
    print('the mapping check rejected the wrong mapping of sg13g2_and2_1')
    sys.exit(0)
print('the mapping check passed a wrong mapping of sg13g2_and2_1')
sys.exit(1)
