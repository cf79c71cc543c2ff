#!/usr/bin/env python3
# ============================================================
# check_spares.py  Spare cells of a final DEF against the mix
# ============================================================

import math
import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) not in (4, 5):
    sys.exit("usage: check_spares.py FINAL_DEF CELL_LEF MIX_TABLE [USED_SPARES]")
def_path, lef_path, mix_path = sys.argv[1:4]

# Spares that a metal-only fix has used, one a line: each must be wired
# in, with no input on a tie and its output driving a pin.
used = set()
if len(sys.argv) == 5:
    with open(sys.argv[4]) as listing:
        used = {line.strip() for line in listing if line.strip()}

TIE_MASTERS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_LIMIT = 8
# The kit's LEF marks clock pins as signals, so they are known by name.
CLOCK_PINS = {"CLK"}
SPREAD_LIMIT = 50.0

failures = []


def fail(key, message):
    failures.append(f"FAIL {key}: {message}")


# ------------------------------------------------------------
# Mix table
# ------------------------------------------------------------

kinds = []
targets = {}
with open(mix_path) as table:
    for line in table:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "unit":
            kinds = fields[2:]
            continue
        unit, clusters, counts = fields[0], int(fields[1]), [int(count) for count in fields[2:]]
        if len(counts) != len(kinds):
            sys.exit(f"check_spares.py: {unit} gives {len(counts)} counts for {len(kinds)} kinds in {mix_path}")
        short = re.sub(r"^u_", "", unit).replace(".", "_")
        for index in range(clusters):
            targets[f"spare_{short}_{index}"] = (unit, {f"sg13g2_{kind}": count for kind, count in zip(kinds, counts)})
if not kinds or not targets:
    sys.exit(f"check_spares.py: no mix read from {mix_path}")

# ------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------

pins_of = defaultdict(dict)
with open(lef_path) as lef:
    master = pin = None
    for line in lef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            master = fields[1]
        elif fields[0] == "PIN" and master:
            pin = fields[1]
            pins_of[master][pin] = {"direction": None, "use": "SIGNAL"}
        elif fields[0] == "DIRECTION" and pin:
            pins_of[master][pin]["direction"] = fields[1]
        elif fields[0] == "USE" and pin:
            pins_of[master][pin]["use"] = fields[1]
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
needed = {master for _, mix in targets.values() for master in mix} | set(TIE_MASTERS)
missing_masters = sorted(needed - set(pins_of))
if missing_masters:
    sys.exit(f"check_spares.py: {lef_path} has no {', '.join(missing_masters)}")

# ------------------------------------------------------------
# Components and nets of the DEF
# ------------------------------------------------------------

with open(def_path) as layout:
    text = layout.read()


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"check_spares.py: {def_path} has no {name} section")
    return match.group(1)


units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
if not units_match:
    sys.exit(f"check_spares.py: {def_path} gives no distance units")
dbu = int(units_match.group(1))

components = {}
for statement in section("COMPONENTS").split(";"):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        continue
    status, location = "UNPLACED", None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            status = token
            location = (int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu)
    components[tokens[1]] = {"master": tokens[2], "status": status, "location": location}

nets = {}
pin_net = {}
for statement in section("NETS").split(";"):
    if "spare_" not in statement:
        continue
    head = statement.split(" + ", 1)[0].split()
    if len(head) < 2 or head[0] != "-":
        continue
    name = head[1]
    use = re.search(r"\+ USE (\w+)", statement)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
    nets[name] = {"use": use.group(1) if use else "SIGNAL", "pins": connections}
    for instance, pin in connections:
        pin_net[(instance, pin)] = name

# ------------------------------------------------------------
# Spares by cluster
# ------------------------------------------------------------

found = defaultdict(Counter)
members = defaultdict(list)
ties = defaultdict(list)
for name, component in sorted(components.items()):
    if not name.startswith("spare_"):
        continue
    cluster = next((prefix for prefix in targets if name.startswith(prefix + "_")), None)
    if cluster is None:
        fail("extra", f"{name} ({component['master']}) belongs to no cluster of the mix")
        continue
    if component["status"] not in ("PLACED", "FIXED"):
        fail("unplaced", f"{name} is {component['status']}")
    if component["master"] in TIE_MASTERS:
        ties[cluster].append(name)
    else:
        found[cluster][component["master"]] += 1
        members[cluster].append(name)

for cluster, (unit, mix) in targets.items():
    for master in sorted(set(mix) | set(found[cluster])):
        want, have = mix.get(master, 0), found[cluster][master]
        if have < want:
            fail("missing", f"{cluster} has {have} {master} of {want}")
        elif have > want:
            fail("extra", f"{cluster} has {have} {master} of {want}")

# ------------------------------------------------------------
# Ties, open outputs and clocks
# ------------------------------------------------------------


def tie_driver(net_name, cluster):
    for instance, pin in nets.get(net_name, {}).get("pins", []):
        master = components.get(instance, {}).get("master")
        if TIE_MASTERS.get(master) == pin and instance.startswith(cluster + "_"):
            return instance
    return None


for name in sorted(used):
    if name not in components:
        fail("used", f"{name} is not in {def_path}")
        continue
    master = components[name]["master"]
    for pin, info in pins_of[master].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        net_name = pin_net.get((name, pin))
        others = [connection for connection in nets.get(net_name, {}).get("pins", []) if connection != (name, pin)]
        cluster = next((prefix for prefix in targets if name.startswith(prefix + "_")), "")
        if net_name is None or not others:
            fail("used", f"{name} {pin} is on {net_name or 'no net'}, with nothing else on it")
        elif info["direction"] != "OUTPUT" and tie_driver(net_name, cluster):
            fail("used", f"{name} {pin} is still on the tie net {net_name}")

for cluster in targets:
    for name in members[cluster]:
        if name in used:
            continue
        master = components[name]["master"]
        for pin, info in pins_of[master].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net_name = pin_net.get((name, pin))
            if info["direction"] == "OUTPUT":
                others = [connection for connection in nets.get(net_name, {}).get("pins", []) if connection != (name, pin)]
                if others:
                    fail("connected output", f"{name} {pin} drives {len(others)} pins on {net_name}")
            elif pin in CLOCK_PINS or info["use"] == "CLOCK":
                if net_name is None or nets[net_name]["use"] == "CLOCK" or not tie_driver(net_name, cluster):
                    fail("clocked", f"{name} {pin} is on {net_name or 'no net'}, not a tie of {cluster}")
            elif net_name is None or not tie_driver(net_name, cluster):
                fail("untied", f"{name} {pin} is on {net_name or 'no net'}, not a tie of {cluster}")

    for tie in ties[cluster]:
        output = TIE_MASTERS[components[tie]["master"]]
        net_name = pin_net.get((tie, output))
        loads = [connection for connection in nets.get(net_name, {}).get("pins", []) if connection != (tie, output)]
        if not loads and not used:
            fail("extra", f"{tie} drives nothing")
        if len(loads) > TIE_LIMIT:
            fail("tie fanout", f"{tie} drives {len(loads)} pins, more than {TIE_LIMIT}")
        strangers = [instance for instance, _ in loads if not instance.startswith(cluster + "_")]
        if strangers:
            fail("tie load", f"{tie} also drives {strangers[0]}, outside {cluster}")

# ------------------------------------------------------------
# Spread
# ------------------------------------------------------------

# A spare far from the rest of its cluster was pushed out by legalization,
# and is of little use for a fix in its unit.
print(f"{'cluster':<18}{'unit':<11}{'x':>9}{'y':>9}{'spares':>9}{'ties':>6}{'radius':>8}")
for cluster, (unit, mix) in targets.items():
    names = members[cluster] + ties[cluster]
    placed = [components[name]["location"] for name in names if components[name]["location"]]
    want = sum(mix.values())
    if not placed:
        print(f"{cluster:<18}{unit:<11}{'-':>9}{'-':>9}{len(members[cluster]):>5}/{want:<3}{len(ties[cluster]):>6}{'-':>8}")
        continue
    centre_x = sum(x for x, _ in placed) / len(placed)
    centre_y = sum(y for _, y in placed) / len(placed)
    radius = 0.0
    for name in names:
        if not components[name]["location"]:
            continue
        x, y = components[name]["location"]
        distance = math.hypot(x - centre_x, y - centre_y)
        radius = max(radius, distance)
        if distance > SPREAD_LIMIT:
            fail("scattered", f"{name} lies {distance:.1f} um from the centre of {cluster}")
    print(f"{cluster:<18}{unit:<11}{centre_x:>9.2f}{centre_y:>9.2f}{len(members[cluster]):>5}/{want:<3}"
          f"{len(ties[cluster]):>6}{radius:>8.1f}")

totals = Counter()
for cluster in targets:
    totals.update(found[cluster])
wanted = Counter()
for _, mix in targets.values():
    wanted.update(mix)
print("kinds   " + "  ".join(f"{master[7:]} {totals[master]}/{wanted[master]}" for master in sorted(wanted)))

for line in failures:
    print(line)
spare_count = sum(totals.values())
tie_count = sum(len(names) for names in ties.values())
if failures:
    print(f"check_spares.py: FAIL, {len(failures)} faults in {def_path}")
    sys.exit(1)
print(f"check_spares.py: PASS, {spare_count} spares and {tie_count} ties in {len(targets)} clusters")
