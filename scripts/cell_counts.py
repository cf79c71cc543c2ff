#!/usr/bin/env python3
# ============================================================
# cell_counts.py  Cell counts of the synthesized and final netlists
# ============================================================

import re
import sys
from collections import Counter

if len(sys.argv) != 3:
    sys.exit("usage: cell_counts.py SYNTH_NETLIST FINAL_DEF")
synth_path, def_path = sys.argv[1:]

# Synthesized netlist
synth = Counter()
with open(synth_path) as netlist:
    for line in netlist:
        match = re.match(r"\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(", line)
        if match:
            synth[match.group(1)] += 1
if not synth:
    sys.exit(f"no cell instance read from {synth_path}")

macros = sum(count for master, count in synth.items() if master.startswith("RM_"))
buffers = sum(count for master, count in synth.items() if re.match(r"sg13g2_buf_\d+$", master))
ties = synth["sg13g2_tiehi"] + synth["sg13g2_tielo"]
cells = sum(synth.values()) - macros
registers = sum(count for master, count in synth.items() if re.match(r"sg13g2_s?dfr", master))

# Final layout, by the stage that added each instance
CLASSES = [
    ("filler",             lambda name, master: master.startswith("sg13g2_fill")),
    ("macro",              lambda name, master: master.startswith("RM_")),
    ("register",           lambda name, master: re.match(r"sg13g2_s?dfr", master)),
    ("clock gate",         lambda name, master: master == "sg13g2_slgcp_1"),
    ("clock tree buffer",  lambda name, master: re.search(r"_buffer(_\d+)?$|^clkbuf_", name)),
    ("hold buffer",        lambda name, master: name.startswith("hold")),
    ("repair buffer",      lambda name, master: re.match(r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d", name)),
    ("repair remap",       lambda name, master: re.match(r"remap\d", name)),
    ("port buffer",        lambda name, master: re.match(r"(input|output)\d+$|port_buffer_", name)),
    ("tie",                lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("antenna diode",      lambda name, master: master == "sg13g2_antennanp"),
    ("logic",              lambda name, master: True),
]

final = Counter()
in_components = False
with open(def_path) as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name, master = match.groups()
                final[next(label for label, test in CLASSES if test(name, master))] += 1
if not final:
    sys.exit(f"no component read from {def_path}")

placed = sum(final.values()) - final["filler"] - final["macro"]

# Report
print("Synthesized netlist")
print(f"  {'cells, macros aside':<34} {cells:>7}")
print(f"  {'registers':<34} {registers:>7}")
print(f"  {'clock gates':<34} {synth['sg13g2_slgcp_1']:>7}")
print(f"  {'buffers':<34} {buffers:>7}")
print(f"  {'ties':<34} {ties:>7}")
print(f"  {'logic cells, buffers and ties aside':<34} {cells - buffers - ties:>7}")
print(f"  {'macros':<34} {macros:>7}")
print("Final layout")
for label, _ in CLASSES:
    if label not in ("filler", "macro"):
        print(f"  {label:<34} {final[label]:>7}")
print(f"  {'placed instances, fill apart':<34} {placed:>7}")
print(f"  {'macros':<34} {final['macro']:>7}")
print(f"  {'fill cells':<34} {final['filler']:>7}")
