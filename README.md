# Sense-DOB

Sense-DOB is the triple-modular-redundant DMA ordering bridge between the
three lockstep CPU replicas of a fault-tolerant avionics processor and its
memory fabric. Every request beat of the three replicas is voted two of
three, writes are ordered per AXI ID and merged in a 16-word window or
completed by a SEC-DED read-modify-write, and data crosses between the
140 MHz core clock and the 125 MHz memory clock through SRAM buffers. The
block is one flat level, `sense_dob`, in IHP SG13G2, with eight SRAM macros.

![Sense-DOB routed layout, run 08](runs/layout.png)

The picture shows the routed block of run 08: the six buffer SRAMs in
facing pairs near the east edge (read buffer north), the two tracker SRAMs
on the south edge, and the TopMetal1 supply straps. It is made by
`make picture LAYOUT_DEF=build/sense_dob/final/sense_dob.def LAYOUT_PNG=runs/layout.png`.
`runs/clock_tree.svg` draws the clock trunks and tree levels from driver
to load (`make clock-picture`).

## Status

The block is **signed off**: the whole sign-off run of run 08 on the
layout of commit 5c6dbfe ended `SIGNOFF PASS`, with 29 checks passed and
none open (`runs/signoff_excerpt.txt`), and the project's own sign-off
scripts, the hand-off port check among them, passed on the same layout.
`make signoff` then ran again on that layout and ended `SIGNOFF PASS` with
30 checks, the figures within their bounds of `runs/signoff.csv`.
`signoff/pending` is empty. The locked cell count of 64,000 is a ceiling
on the synthesized netlist, twice the requirements' estimate of 32,000,
and the configuration holds the netlist to 48,000 cells. The outline
joined the locked limits at RTL freeze as a goal on the die area (at most
2,880,000 um2).

**RTL freeze** is declared at commit bd7ac01, whose RTL is that of runs 06
to 08. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. The outline froze
with it: die 2,004.20 x 1,435.89 um, core 1,988.64 x 1,417.50 um, 53.1%
utilization at the start of placement.

Not run: the kit's density rules (the GDS has no fill, which the chip
adds), and pulse widths in a simulation with routed delays (the sign-off
command checks the Liberty minimum pulse widths statically). The kit's
extra DRC rules and a stricter antenna deck ran once as probes, outside
`make signoff`, and found no marker (`runs/08_leaf_groups.rst`).

## Targets and results

The targets are the requirements', and each figure names the run that made
it. Runs are recorded under `runs/` (table in `runs/table.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained full-strobe writes, memory port | at least 1000 MB/s | 1000 MB/s | 08 (bench, test=workload) |
| Single-beat writes, memory port | 1000 MB/s | 1000 MB/s | 08 (bench, test=single_stream) |
| Logic cells (buffers and ties aside) | about 32,000, at most 48,000 | 35,129 (36,727 synthesized cells, 52,567 placed instances) | 08 |
| Queue depth | 6 to 10, nearest 32,000 | 10 | 01 |
| Utilization at the start of placement | 53% | 53.1% (65.4% final) | 08 |
| Core aspect ratio | 1.4 | 1.403 (core 1,988.64 x 1,417.50 um) | 08 |
| Setup slack at placement, clk_core / clk_mem / clk_cfg | no worse than -0.36 / -0.40 / -0.71 ns | -0.16 / +0.14 / +2.22 ns | 03 |
| Setup slack, routed, func, slow / typical / fast | at least 0 | +0.414 / +1.761 / +2.475 ns | 08 |
| Setup slack, routed, shift, slow corner | at least 0 | +24.41 ns | 08 |
| Hold slack, routed, fast corner, func / shift | at least 0 | +0.100 / +0.044 ns | 08 |
| Clock insertion delay, clk_core / clk_mem | at most 2.7 ns | 2.581 / 2.333 ns | 08 |
| Clock skew, clk_core / clk_mem | at most 0.6 ns | 0.278 / 0.295 ns | 08 |
| Port skew | at most 0.5 ns | 0.318 ns | 08 |
| Clock slew at register clock pins, typical corner | at most 150 ps | 95.5 ps | 08 |
| Static IR drop, fed at 300 um TopMetal2 crossings | at most 3% | 0.195% | 08 |
| DRC, LVS, antennas, router violations | clean | clean, clean, 0, 0 | 08 |
| Nothing on TopMetal2 | no shape | no shape | 08 |
| Line and branch coverage | at least 90% | 99.3% and 98.7% | 08 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 08 |
| Stop-restart run, 200 stops and 20 resets | no beat lost, no short pulse | pass on the RTL (05) and on the final netlist (08) | 05, 08 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source
sign-off (lock, design, bench, coverage and mutants), the twelve bench runs
four-state, synthesis and the flow through global placement with its own
constraint, macro and supply checks, equivalence of the placed netlist with
the RTL, the early sign-off on the placed DEF, and the floorplan and scan
check with its planted faults.

| Target | What it does |
|---|---|
| `make synth` | synthesizes the RTL |
| `make place` | floorplan, power grid, scan and global placement, with checks |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off on the placed DEF |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make sim` | every bench run, four-state, with the internal latency and reset watch monitors |
| `make latency-fault`, `make watch-fault` | planted faults that the latency monitors and the reset watch check must reject |
| `make signoff` | rebuilds the layout to GDS and runs the whole sign-off with the project's own checks |
| `make handoff` | the hand-off views in `build/sense_dob/handoff` (GDS, LEF, netlist, and for each of the slow, typical and fast corners a SPEF, a Liberty model and both mode SDCs), with their checks |
| `make stop-restart` | the stop-restart run on the RTL (`make stop-restart-netlist NETLIST=...` on a netlist) |
| `make model` | the Murphi models of the ordering protocol and pipeline (outside CI, about 6 minutes) |
| `make ci` | the landing checks above |

`build/` holds every result and is never committed. It may be a link to a
cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts, the IHP SG13G2 PDK,
Verilator, Yosys and rumur (for `make model`). Only `SIGNOFF PASS` counts
as signed off.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: function, pipeline, memories, clocks, resets, floorplan, budgets |
| `doc/interface.rst` | ports, registers, ordering outcomes, errors, stops and resets |
| `doc/units_front.rst`, `doc/units_back.rst`, `doc/units_infra.rst` | the unit chapters |
| `doc/models.rst` | the Murphi models and what they found |
| `doc/verification.rst` | the testbench, its runs and the sign-off figures of the sources |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/flow.rst` | flow stages and the derivation of every size and margin |
| `doc/integration.rst` | what the chip must provide |
| `runs/` | the run records |
