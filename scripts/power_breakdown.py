#!/usr/bin/env python3
# ============================================================
# power_breakdown.py  Power, instances and area of a release by class
# ============================================================
"""Breaks a signed-off layout's power, instances and area down by class.

Reads the sign-off run's power/instances.tsv (each instance's internal,
switching and leakage power on the workload) and activity/activity.tcl
(each pin's toggle rate on that workload), the final DEF, and the
standard-cell LEF for areas. Optional lists of the instance names in the
flow's stage databases (--stage NAME=FILE, in stage order) tell which
step added each buffer.

Power classes: clock gates, clock buffers and clock nets (the switching
power that their outputs drive, register clock pins included), register
clock pins (the registers' internal power per clock edge, measured on
the registers whose output never toggles, times each register's clock
edges), registers' data (the rest of the registers' internal and
switching power), logic, repair, hold and port buffers, ties and spares,
SRAM macros, and leakage of all of them. The clock gating efficiency is
the share of register clock edges that the gates stop: one less the
registers' clock edges over the edges of the ungated clock above each.

Dynamic power by clock domain: each register belongs to the clock port
that its clock pin climbs to through gates, buffers and the test
multiplexers' functional inputs (clk_cfg, the divided clock, counts with
clk_core), and each clock cell to the registers below it. Every other
cell belongs to the domains whose registers or ports reach it through
logic: core, mem, or both (mixed). A one-port SRAM belongs to its clock's
domain; a two-port SRAM's power is split evenly between its two ports'
domains, since the power table gives one figure a macro. With --scale
CORE=FACTOR (MEM likewise), the report also gives the power with each
domain's dynamic power scaled by its factor, mixed cells taking the core
factor, leakage unchanged.

The report is plain text; every figure is computed here from the files
named on the command line.
"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"power_breakdown.py: {message}")


# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[:2]
            power[name] = (cell, *(float(value) for value in fields[2:]))
    if not power:
        fail(f"{path}: no instance")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach ") and activity:
                break  # the sign-off script's own code that applies the table
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unread line")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    if not areas:
        fail("no cell size in the LEF files")
    return areas


def read_def(path):
    """Instances with their masters, and each net's driver and loads."""
    masters = {}
    nets = {}
    section = None
    net_text = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net_text = [stripped]
                elif net_text:
                    net_text.append(stripped)
                if net_text and stripped.endswith(";"):
                    head = " ".join(net_text).split(" + ", 1)[0]
                    name = head.split()[1].replace("\\", "")
                    nets[name] = [(inst.replace("\\", ""), pin)
                                  for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    net_text = []
    if not masters:
        fail(f"{path}: no component")
    if not nets:
        fail(f"{path}: no net")
    return masters, nets


def eval_factor(text):
    """A factor written as a number or as a ratio A/B."""
    try:
        if "/" in text:
            top, bottom = text.split("/")
            return float(top) / float(bottom)
        return float(text)
    except ValueError:
        fail(f"unread factor {text}")


def read_stages(specs):
    stages = []
    for spec in specs:
        if "=" not in spec:
            fail(f"--stage {spec}: give NAME=FILE")
        name, path = spec.split("=", 1)
        with open(path) as names:
            stages.append((name, {line.split()[0].replace("\\", "") for line in names if line.strip()}))
        if not stages[-1][1]:
            fail(f"{path}: no instance name")
    return stages


# ------------------------------------------------------------
# Classes
# ------------------------------------------------------------

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def origin(name, master):
    """The step that put an instance in, from its master and name."""
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return "fill"
    if master.startswith("RM_"):
        return "SRAM macro"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"sg13g2_s?dfr", master):
        return "register"
    if master.startswith("sg13g2_slgcp"):
        return "clock gate"
    if re.search(r"_buffer(_\d+)?$|^clkbuf_", name):
        return "clock tree buffer"
    if name.startswith("hold"):
        return "hold buffer"
    if re.match(r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d", name):
        return "repair buffer"
    if re.match(r"remap\d", name):
        return "gate remapped by repair"
    if re.match(r"(input|output)\d+$|port_buffer_", name):
        return "port buffer"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if master == "sg13g2_antennanp":
        return "antenna diode"
    return "logic gate"


def repair_cause(name, stages):
    """What made a repair buffer: its name, and the step that added it."""
    prefix = re.match(r"[a-z_]+", name).group(0)
    if prefix == "fanout":
        return "fan-out (repair_design)"
    if prefix == "load_slew":
        return "max slew (repair_design)"
    if prefix == "wire":
        return "long wire (repair_design)"
    if prefix == "max_cap":
        return "capacitance (repair_design)"
    if prefix == "split":
        return "setup, load split (repair_timing)"
    if not stages:
        return "rebuffer, step unknown"
    first = next((stage for stage, names in stages if name in names), None)
    if first is None:
        return "rebuffer, after the last stage listed"
    if first.startswith(("2", "3")):
        return "slew and capacitance at placement (rebuffer)"
    return "setup (rebuffer, repair_timing)"


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF (repeat)")
    parser.add_argument("--stage", action="append", default=[], help="NAME=FILE of instance names, in stage order")
    parser.add_argument("--title", default="", help="heading of the report")
    parser.add_argument("--scale", action="append", default=[],
                        help="DOMAIN=FACTOR, core or mem: scales that domain's dynamic power")
    args = parser.parse_args()

    power = read_power(args.power)
    activity = read_activity(args.activity)
    areas = read_lef_areas(args.lef)
    masters, nets = read_def(args.def_path)
    stages = read_stages(args.stage)

    missing = [name for name in masters if not masters[name].startswith("sg13g2_fill") and name not in power]
    if missing:
        fail(f"{len(missing)} placed instances have no power row, such as {missing[0]}")

    # Net graph: driver of each net, nets of each instance pin
    driver = {}
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and (pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin)):
                driver[net] = (inst, pin)

    def toggles(inst, pin):
        return activity.get(f"{inst}.{pin}")

    # ---------------- Clock network and register clock pins
    clock_cells = set()
    registers = [name for name, master in masters.items()
                 if re.match(r"sg13g2_s?dfr", master) and not name.startswith("spare_")]

    def ungated_rate(net):
        """Climbs through clock buffers and gates to the ungated clock."""
        seen = set()
        rate = None
        while net and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                break
            inst, pin = source
            master = masters.get(inst, "")
            if master.startswith("sg13g2_slgcp"):
                clock_cells.add(inst)
                net = pin_net.get((inst, "CLK"))
            elif re.match(r"sg13g2_(buf|inv)_", master) or re.search(r"_buffer(_\d+)?$", inst):
                clock_cells.add(inst)
                net = pin_net.get((inst, "A"))
            else:
                rate = toggles(inst, pin)
                break
        if rate is None and net:
            rate = activity.get(net)
        return rate

    clock_edges = 0.0
    ungated_edges = 0.0
    unknown = 0
    register_clock = {}
    for name in registers:
        rate = toggles(name, "CLK")
        root = ungated_rate(pin_net.get((name, "CLK")))
        if rate is None or root is None:
            unknown += 1
            continue
        register_clock[name] = rate
        clock_edges += rate
        ungated_edges += max(root, rate)
    if unknown:
        fail(f"{unknown} registers without a clock activity or an ungated clock above them")
    efficiency = 1.0 - clock_edges / ungated_edges

    # Internal energy per clock toggle of each register master, from the
    # registers whose output never toggles
    per_toggle = defaultdict(list)
    for name in registers:
        q = toggles(name, "Q")
        rate = register_clock[name]
        if q == 0 and rate > 0:
            per_toggle[masters[name]].append(power[name][1] / rate)
    energy = {master: statistics.median(values) for master, values in per_toggle.items() if values}
    for master in {masters[name] for name in registers}:
        if master not in energy:
            fail(f"no quiet register of {master} to measure its clock pin energy")

    # ---------------- Power by class
    classes = defaultdict(float)
    leakage = 0.0
    for name, (master, internal, switching, leak, total) in power.items():
        kind = origin(name, master)
        leakage += leak
        dynamic = internal + switching
        if kind == "register":
            clock_part = min(internal, energy[master] * register_clock[name])
            classes["register clock pins"] += clock_part
            classes["registers' data"] += dynamic - clock_part
        elif kind == "clock gate" or (kind == "clock tree buffer"):
            label = "clock gates" if kind == "clock gate" else "clock buffers"
            classes[label] += internal
            classes["clock nets"] += switching
        elif kind == "SRAM macro":
            classes["SRAM macros"] += dynamic
        elif kind in ("logic gate", "gate remapped by repair"):
            classes["logic"] += dynamic
        elif kind == "repair buffer":
            classes["repair buffers"] += dynamic
        elif kind == "hold buffer":
            classes["hold buffers"] += dynamic
        elif kind == "port buffer":
            classes["port buffers"] += dynamic
        else:
            classes["ties, spares, diodes"] += dynamic
    classes["leakage"] = leakage
    total = sum(power[name][4] for name in power)

    # ---------------- Dynamic power by clock domain
    clock_ports = {"clk_core": "core", "clk_mem": "mem"}
    port_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
    root_nets = {port_net[port]: domain for port, domain in clock_ports.items() if port in port_net}
    if len(root_nets) != 2:
        fail("clk_core or clk_mem has no net")

    domain_of = {}

    def clock_domain(net, chain):
        """Climbs a clock net to its port; tags every cell passed."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if net in root_nets:
                for cell in chain:
                    domain_of.setdefault(cell, set()).add(root_nets[net])
                return root_nets[net]
            source = driver.get(net)
            if source is None:
                return None
            inst, _ = source
            master = masters.get(inst, "")
            if master.startswith("sg13g2_slgcp"):
                chain.append(inst)
                net = pin_net.get((inst, "CLK"))
            elif master.startswith("sg13g2_mux2"):
                chain.append(inst)
                net = pin_net.get((inst, "A0"))
            elif re.match(r"sg13g2_(buf|inv)_", master) or re.search(r"_buffer(_\d+)?$", inst):
                chain.append(inst)
                net = pin_net.get((inst, "A"))
            else:
                return None
        return None

    unclocked = 0
    for name in registers:
        domain = clock_domain(pin_net.get((name, "CLK")), [])
        if domain is None:
            unclocked += 1
            continue
        domain_of.setdefault(name, set()).add(domain)
    if unclocked:
        fail(f"{unclocked} registers whose clock reaches neither clk_core nor clk_mem")
    macro_ports = {}
    for name, master in masters.items():
        if not master.startswith("RM_IHPSG13"):
            continue
        ports = [clock_domain(pin_net.get((name, pin)), []) for pin in ("A_CLK", "B_CLK") if (name, pin) in pin_net]
        if None in ports or not ports:
            fail(f"{name}: a clock pin reaches neither clk_core nor clk_mem")
        macro_ports[name] = ports

    # Logic: forward from the registers' outputs and the ports through
    # every cell that is neither a register nor a clock cell.
    loads_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and (inst, pin) != driver.get(net):
                loads_of[net].append(inst)
    outputs_of = defaultdict(list)
    for net, (inst, pin) in driver.items():
        outputs_of[inst].append(net)
    frontier = []
    for name in registers:
        for net in outputs_of[name]:
            frontier.append((net, next(iter(domain_of[name]))))
    port_domain = {"mem_": "mem", "stop_mem": "mem", "rst_mem": "mem"}
    for port, net in port_net.items():
        if port in clock_ports:
            continue
        domain = next((value for prefix, value in port_domain.items() if port.startswith(prefix)), "core")
        frontier.append((net, domain))
    stop_cells = set(registers) | set(macro_ports)
    while frontier:
        net, domain = frontier.pop()
        for inst in loads_of.get(net, []):
            if inst in stop_cells or domain in domain_of.get(inst, set()):
                continue
            if masters.get(inst, "").startswith("sg13g2_slgcp") or inst in clock_cells:
                continue
            domain_of.setdefault(inst, set()).add(domain)
            for out in outputs_of.get(inst, []):
                frontier.append((out, domain))

    domain_power = defaultdict(float)
    for name, (master, internal, switching, leak, total_w) in power.items():
        dynamic = internal + switching
        if name in macro_ports:
            for domain in macro_ports[name]:
                domain_power[domain] += dynamic / len(macro_ports[name])
            continue
        found = domain_of.get(name, set())
        label = "mixed" if len(found) > 1 else (next(iter(found)) if found else "none")
        domain_power[label] += dynamic
    scale = {"core": 1.0, "mem": 1.0}
    for spec in args.scale:
        domain, _, factor = spec.partition("=")
        if domain not in scale:
            fail(f"--scale {spec}: the domain is core or mem")
        scale[domain] = eval_factor(factor)

    # ---------------- Instances and area by origin
    counts = Counter()
    area = defaultdict(float)
    for name, master in masters.items():
        kind = origin(name, master)
        if master not in areas:
            fail(f"no LEF size for {master}")
        counts[kind] += 1
        area[kind] += areas[master]

    def loads_unit(net):
        """The unit of most registers and macros within eight gates downstream."""
        reached = Counter()
        frontier = [net]
        seen = set()
        for _ in range(8):
            following = []
            for current in frontier:
                if not current or current in seen:
                    continue
                seen.add(current)
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" or driver.get(current) == (inst, pin):
                        continue
                    unit = unit_of(inst)
                    if unit:
                        reached[unit] += 1
                    else:
                        following.extend(pin_net.get((inst, out)) for out in ("X", "Y"))
            if reached:
                return f"logic into {reached.most_common(1)[0][0]}"
            frontier = following
        return "logic, no register within eight gates"

    # Repair buffers by cause and by the unit that their nets serve
    causes = Counter()
    cause_area = defaultdict(float)
    units = Counter()
    for name, master in masters.items():
        if origin(name, master) != "repair buffer":
            continue
        cause = repair_cause(name, stages)
        causes[cause] += 1
        cause_area[cause] += areas[master]
        # Up the chain of buffers to the first other driver
        net = pin_net.get((name, "A"))
        seen = set()
        unit = None
        while net and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                port = next((pin for inst, pin in nets.get(net, []) if inst == "PIN"), None)
                unit = "port " + port.split("[")[0] if port else "undriven"
                break
            inst, _ = source
            if origin(inst, masters.get(inst, "")) in ("repair buffer", "port buffer"):
                net = pin_net.get((inst, "A"))
                continue
            unit = unit_of(inst)
            if unit is None:
                unit = loads_unit(pin_net.get((name, "X")))
            break
        if unit is None:
            unit = "unknown"
        units[unit] += 1

    # ---------------- Report
    def mw(value):
        return f"{value * 1e3:8.2f}"

    placed = sum(count for kind, count in counts.items() if kind not in ("fill", "SRAM macro"))
    spare_like = counts["spare"]
    cell_area = sum(value for kind, value in area.items() if kind not in ("fill", "SRAM macro"))
    if args.title:
        print(args.title)
        print("=" * len(args.title))
    print(f"power on the workload: {total * 1e3:.2f} mW")
    print(f"clock gating efficiency: {100 * efficiency:.1f}% of register clock edges stopped "
          f"({clock_edges:.4g} of {ungated_edges:.4g} edges a second pass)")
    print()
    print(f"{'power class':<28} {'mW':>8} {'share':>7}")
    order = ["clock gates", "clock buffers", "clock nets", "register clock pins", "registers' data", "logic",
             "repair buffers", "hold buffers", "port buffers", "ties, spares, diodes", "SRAM macros", "leakage"]
    for label in order:
        print(f"{label:<28} {mw(classes[label])} {100 * classes[label] / total:6.1f}%")
    print(f"{'total':<28} {mw(sum(classes.values()))}")
    print()
    print(f"{'dynamic power by domain':<28} {'mW':>8} {'share':>7}")
    for label in ("core", "mem", "mixed", "none"):
        print(f"{label:<28} {mw(domain_power[label])} {100 * domain_power[label] / total:6.1f}%")
    print(f"{'leakage':<28} {mw(leakage)}")
    if args.scale:
        scaled = (domain_power["core"] * scale["core"] + domain_power["mixed"] * scale["core"]
                  + domain_power["mem"] * scale["mem"] + domain_power["none"] + leakage)
        print(f"scaled (core x {scale['core']:.6f}, mixed x {scale['core']:.6f}, mem x {scale['mem']:.6f}): "
              f"{scaled * 1e3:.2f} mW; plus 2%: {scaled * 1.02e3:.2f} mW")
    print()
    print(f"{'instances by origin':<28} {'cells':>7} {'area um2':>12}")
    order = ["register", "logic gate", "gate remapped by repair", "clock gate", "clock tree buffer",
             "repair buffer", "hold buffer", "port buffer", "tie", "antenna diode", "spare"]
    for label in order:
        print(f"{label:<28} {counts[label]:7d} {area[label]:12.0f}")
    print(f"{'placed, spares and fill apart':<28} {placed - spare_like:7d} {cell_area - area['spare']:12.0f}")
    print(f"{'placed, fill apart':<28} {placed:7d} {cell_area:12.0f}")
    print(f"{'SRAM macros':<28} {counts['SRAM macro']:7d} {area['SRAM macro']:12.0f}")
    print(f"{'fill cells':<28} {counts['fill']:7d}")
    print()
    print(f"{'repair buffers by cause':<44} {'cells':>7} {'area um2':>10}")
    for cause, count in causes.most_common():
        print(f"{cause:<44} {count:7d} {cause_area[cause]:10.0f}")
    print()
    print(f"{'repair buffers by the nets they drive':<44} {'cells':>7}")
    for unit, count in units.most_common(14):
        print(f"{unit:<44} {count:7d}")
    rest = sum(units.values()) - sum(count for _, count in units.most_common(14))
    if rest:
        print(f"{'other':<44} {rest:7d}")


if __name__ == "__main__":
    main()
