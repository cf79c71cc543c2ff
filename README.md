# Sense-DOB

Sense-DOB is the triple-modular-redundant DMA ordering bridge between the
three lockstep CPU replicas of a fault-tolerant avionics processor and its
memory fabric. Every request beat of the three replicas is voted two of
three, writes are ordered per AXI ID and merged in a 16-word window or
completed by a SEC-DED read-modify-write, and data crosses between the
140 MHz core clock and the 125 MHz memory clock through SRAM buffers. The
block is one flat level, `sense_dob`, in IHP SG13G2, with eight SRAM macros.

![Sense-DOB after global placement](runs/placed.png)

The picture shows the block after global placement (run 02 flow on the
current RTL): the six buffer SRAMs in facing pairs near the east edge (read
buffer north), the two tracker SRAMs on the south edge, and the TopMetal1
supply straps. It is made by `make picture`.

## Status

The block is **not signed off**. RTL freeze has not been declared. The
figures below come from the runs named in the table, and every open item
is listed in `signoff/pending`.

## Targets and results

The targets are the requirements', and the measured figures come from the
runs recorded under `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained full-strobe writes, memory port | at least 1000 MB/s | 1000 MB/s (`FIGURE write_mbps`) | sign-off bench, test=workload |
| Single-beat writes, memory port | 1000 MB/s | 1000 MB/s (`FIGURE single_write_mbps`) | sign-off bench, test=single_stream |
| Logic cells at synthesis (buffers and ties aside) | about 32,000 (at most 48,000) | 34,568 | runs/03 |
| Queue depth | 6 to 10, nearest 32,000 | 10 | runs/01 |
| Utilization at the start of placement | 53% | 53.0% | runs/02 |
| Core aspect ratio | 1.4 | 1.400 (die 1,996.11 x 1,430.11 um) | runs/03 |
| Setup slack at placement, clk_core | no worse than -0.36 ns | -0.28 ns (global placement), -0.16 ns (after sizing) | runs/03 |
| Setup slack at placement, clk_mem | no worse than -0.40 ns | -0.02 ns, +0.14 ns | runs/03 |
| Setup slack at placement, clk_cfg | no worse than -0.71 ns | +2.22 ns, +2.22 ns | runs/03 |
| RTL line and branch coverage | at least 90% | passed (sign-off coverage) | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 | sign-off mutants |
| Clock insertion delay and skew | at most 2.7 ns and 0.6 ns | not measured yet | |
| Static IR drop | at most 3% | not measured yet | |
| DRC and LVS | clean | not run yet | |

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
| `make sim` | every bench run, four-state |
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
