#!/usr/bin/env python3
# ============================================================
# scan_chains.py  Scan chains traced through the final netlist
# ============================================================

import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+")
SCAN_MUX = re.compile(r"sg13g2_mux2_\w+")
PASSING = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTING = re.compile(r"sg13g2_inv_\w+")

netlist_path, header_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()
text = re.sub(r"//.*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

# Instances and assigns
instances = {}
assigns = {}
for statement in text.split(";"):
    statement = statement.strip()
    match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
    if match:
        assigns[match.group(2)] = assigns.get(match.group(2), []) + [match.group(1)]
        continue
    match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
    if not match or match.group(1) in ("module", "input", "output", "wire"):
        continue
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
    instances[match.group(2)] = (match.group(1), pins)

# Loads of each net
loads = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin not in ("Q", "X", "Y", "Q_N", "GCLK"):
            loads.setdefault(net, []).append((name, pin))

# From the net behind a flop, through buffers, inverters and assigns, to
# the next flop's scan input or to the chain's own scan output. Timing
# repair may leave inverter pairs on the way, so the inversions are counted.
def next_stage(net, port):
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            return ("port", None, inverted)
        for name, pin in loads.get(net, []):
            if SCAN_FLOP.fullmatch(instances[name][0]) and pin == "SCD":
                return ("flop", name, inverted)
        # A plain flop that an ECO put on a chain takes the chain through a
        # multiplexer on its D pin.
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_MUX.fullmatch(cell) and pin == "A1":
                for flop, flop_pin in loads.get(pins["X"], []):
                    if PLAIN_FLOP.fullmatch(instances[flop][0]) and flop_pin == "D":
                        return ("flop", flop, inverted)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if PASSING.fullmatch(cell) and pin == "A":
                frontier.append((pins["X"], inverted))
            elif INVERTING.fullmatch(cell) and pin == "A":
                frontier.append((pins["Y"], inverted ^ 1))
        frontier.extend((target, inverted) for target in assigns.get(net, []))
    return (None, None, 0)


chain_count = 16
failures = 0
lengths = []
inversions = []
on_chain = set()
for index in range(chain_count):
    net = f"scan_in[{index}]"
    port = f"scan_out[{index}]"
    length = 0
    chain_inverted = 0
    while True:
        kind, name, inverted = next_stage(net, port)
        chain_inverted ^= inverted
        if kind == "port":
            break
        if kind is None:
            print(f"FAIL chain {index}: stops at net {net} after {length} flops")
            failures += 1
            break
        if name in on_chain:
            print(f"FAIL chain {index}: {name} is on a chain already")
            failures += 1
            break
        on_chain.add(name)
        length += 1
        net = instances[name][1]["Q"]
    lengths.append(length)
    inversions.append(chain_inverted)
    print(f"chain {index}: {length} flops" + (", inverting" if chain_inverted else ""))

scan_flops = {name for name, (cell, pins) in instances.items() if SCAN_FLOP.fullmatch(cell)}
missing = scan_flops - on_chain
if missing:
    print(f"FAIL {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    failures += 1
print(f"{len(scan_flops)} scan flops, {sum(lengths)} on {chain_count} chains")

with open(header_path, "w") as header:
    header.write(f"localparam int CHAINS = {chain_count};\n")
    header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
    header.write("localparam bit INVERTING [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")

sys.exit(1 if failures else 0)
