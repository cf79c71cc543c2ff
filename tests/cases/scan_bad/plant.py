#!/usr/bin/env python3
# ============================================================
# plant.py  Netlist with one scan enable cut
# ============================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The thousandth scan flop of the file keeps its chain wiring, but its
# scan enable is tied low, so it loads its functional input while the
# chain shifts.
flops = list(re.finditer(r"sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S))
flop = flops[1000]
body = flop.group(2)
cut = re.sub(r"\.SCE\(\s*[^()]*?\s*\)", ".SCE(1'b0)", body, count=1)
if cut == body:
    sys.exit("plant.py: no scan enable found")
text = text[:flop.start(2)] + cut + text[flop.end(2):]
open(target, "w").write(text)
print(f"planted: scan enable of {flop.group(1)} tied low")
