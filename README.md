# Sense-DOB

Sense-DOB is the triple-modular-redundant DMA ordering bridge between the
three lockstep CPU replicas of a fault-tolerant avionics processor and its
memory fabric. Every request beat of the three replicas is voted two of
three, writes are ordered per AXI ID and merged in a 16-word window or
completed by a SEC-DED read-modify-write, and data crosses between the
core clock (140 MHz, or 160 MHz in release 1.4's speed grade) and the
125 MHz memory clock through SRAM buffers. The block is one flat level,
`sense_dob`, in IHP SG13G2, with eight SRAM macros.

![Sense-DOB release 1.9 routed layout, run 18](runs/layout_1_9.png)

The picture shows release 1.9's routed block of run 18 in release 1.5's
outline (1,855.81 x 1,329.90 um), with the six buffer SRAMs near the east
edge and the two tracker SRAMs on the south edge. The layouts of the other
releases are in `doc/releases.rst`.

## Status

Release 1.9 is **signed off**: `signoff run` ends `SIGNOFF PASS` in run
18, with 30 checks passed and frozen, rebuilt, levels and record not
applicable, and `signoff run --release` ends `SIGNOFF PASS` with 31
checks and nothing open (`runs/18_release_1_9.rst`). It is release 1.8's function with
the mends of seven flow-control, vote, interrupt and crossing faults and
of the late read replica's count (`doc/spec.rst`, section 16), laid out
anew in release 1.5's outline. Releases 1.0 to 1.8 were built and signed
off by `make signoff` at commit e05d292 (run 17) and are not rebuilt at
this commit: their make files, ECO scripts and patches stay in the tree,
outside `make signoff` and `make ci`, and run at that commit.

| Release | Commit | Run record | Verdict | Open |
|---|---|---|---|---|
| 1.9 | 3fb97e5 | `runs/18_release_1_9.rst` | `SIGNOFF PASS` (30 checks), under `--release` 31 checks and nothing open | a replica one cycle late on a W beat and AR taken together, or on the last W beat of a burst, is flagged (listed misses, `make r19-known-misses`); no check catches a fault of the write buffer's attribute FIFO under a core reset; the request crossing's race proof is bounded; not run: the kit's density and extra DRC rules, pulse widths with routed delays, removal on port-released reset paths |
| 1.0 | fcf2b4a (RTL of bd7ac01) | `runs/09_confirming_run.rst` | `SIGNOFF PASS` (29 checks), under `--release` 30 checks and nothing open | not run: the kit's density and extra DRC rules, pulse widths with routed delays, removal on port-released reset paths; these stand for every release |
| 1.1 | d7bc34a | `runs/10_release_1_1_eco.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; a read beat with two corrected fields counts once in the RTL and twice in the model, which the interface reference leaves open |
| 1.2 | ff57fce | `runs/11_release_1_2_eco.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks | as 1.0; a base-layer ECO, not the metal-only change that was planned |
| 1.3 | 04c324b | `runs/12_release_1_3.rst` | `SIGNOFF OPEN` (30 checks passed, the placed-instance goal open), under `--release` `SIGNOFF FAIL` on that goal alone | as 1.0; placed instances 49,143 against 47,380 (`tb/pending`); 12 spare outputs of 318 without router access |
| 1.4 | 06d41c4 | `runs/13_release_1_4.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; thin margins, 0.093 ns of setup on the SRAM read and 0.017 ns of hold in shift mode at the fast corner |
| 1.5 | 527af02 | `runs/14_release_1_5.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; clk_core skew rose from 0.421 to 0.501 ns, within its target, and why the clk_cfg branch ends earlier was not traced further |
| 1.6 | 9677858 | `runs/15_release_1_6.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; metal only on release 1.5's spares (31 used, 78 nets rerouted, Metal1 to Metal3 changed); the collector's spare flop sits 547 um from the collector, since few clock leaves had room |
| 1.7 | c8f3b24 | `runs/16_release_1_7.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; spare clusters without clock-leaf room reserved, and the clk_cfg branch changes of spec 12.9 not made |
| 1.8 | a503ec6 | `runs/17_release_1_8.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; metal only on release 1.6's spares (13 used, 42 nets rerouted, Metal1 to Metal3 changed); the new flop stands 328 um from the write stage, since few clock leaves had room, and 1,052 endpoints outside the patch moved by more than 1 ps through coupling, each still met |

Rows 1.0 to 1.8 give the verdicts of run 17 at commit e05d292. At this
commit the locked replica agent counts a late read replica from the other
replicas' handshake, and the benches of releases 1.0 to 1.8 fail
test=vote there with the request in cycle 6, as `tb/pending` lists.

A chip team takes release 1.9 for the 140 MHz grade in the smaller
outline: release 1.5's die and signal pins, so it takes release 1.8's
place in the chip, with ID 0x5D0B0105. Releases 1.0 to 1.8 carry the
faults that release 1.9 mends, the 160 MHz grade (release 1.4) and the
512-word write buffer (release 1.7) among them, and no release of those
two grades has the mends yet. `doc/integration.rst`, section 14, gives
the rules that a chip which takes one of them must keep.

## Targets and results

The targets are the requirements'. The table below gives them against the
figures of release 1.9 (run 18), release 1.8 (run 17), release 1.7 (run
16) and release 1.4 (run 13, at 6.25 ns), from each run's sign-off, own
scripts and the stop-restart run on its final netlist. Release 1.8's and
1.7's columns are from commit e05d292. `doc/releases.rst`, section 2,
has the figures of every release.

| Target | Required | Release 1.9 (flow-control mends, release 1.5's outline), run 18 | Release 1.8 (stale-word fix, metal-only ECO), run 17 | Release 1.7 (512-word buffer, release 1.3's die), run 16 | Release 1.4 (160 MHz), run 13 |
|---|---|---|---|---|---|
| Sustained full-strobe writes, memory port | at least 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s (bench at 6.25 ns) |
| Single-beat writes, memory port | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s |
| Agreeing beat, port handshake to write-buffer SRAM write | at most 7 core cycles, back-pressure aside | as 1.8, the write path to the SRAM unchanged; the latency monitors passed in `make sim-r19` (CI at 3fb97e5) | 6 (5 with no late replica), release 1.2's RTL (`make sim-eco2`), the same datapath RTL; the latency monitors passed in sign-off's bench, the same datapath RTL; the latency monitors passed in sign-off's bench | 6 (5 with no late replica), release 1.2's RTL (`make sim-eco2`), the same datapath RTL; the latency monitors passed in sign-off's bench (`port_to_buffer_cycles` 5 and 6) | 6 (5 with no late replica) in core cycles, release 1.2's RTL; the latency monitors' bench ran at 6.25 ns in sign-off |
| Disagreement to `lock_resync_req` | at most 5 core cycles, queueing aside | 5 for a replica silent or late on AW, W or AR, an AR taken with a W beat included; a replica one cycle late on a W beat and AR taken together, or on the last W beat of a burst, is flagged (listed misses) | 5, and 6 for a late or silent read replica | 5, and 6 for a late or silent read replica | 5, and 6 for a late or silent read replica |
| Logic cells (buffers and ties aside) | about 32,000, at most 48,000 | 38,599, release 1.9's synthesized netlist (52,954 placed instances, spares, their ties and fill apart) | 34,833, release 1.8's resynthesized netlist (release 1.6's 49,314 placed instances, frozen) | 35,880, release 1.7's synthesized netlist (49,511 placed instances, spares, their ties and fill apart) | 35,623, release 1.2's resynthesized netlist (51,112 placed instances with 318 spare cells and 94 ties; 50,700 without) |
| Queue depth | 6 to 10, planned at 8 | 10 | 10 | 10 | 10 |
| Setup uncertainty, 3% of each period | 0.214 / 0.240 / 0.429 / 1.200 ns | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan | 0.215 / 0.240 / 0.429 / 1.200 ns: 3% of 6.25 and 12.5 ns lies below the locked floors, which bind |
| Hold uncertainty | 50 ps | 50 ps on every clock | 50 ps on every clock | 50 ps on every clock | 50 ps on every clock |
| On-chip variation | 5% | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late |
| Replica port budget | 3.2 ns (45%) | 3.2 ns in and out against clk_core (0.5 ns input minimum) | 3.2 ns in and out against clk_core (0.5 ns input minimum) | 3.2 ns in and out against clk_core (0.5 ns input minimum) | 3.2 ns: 45% of 6.25 ns is 2.81, the locked 3.2 binds |
| Memory port budget | 3.2 ns (40%) | 3.2 ns in and out against clk_mem (0.5 ns input minimum) | 3.2 ns in and out against clk_mem (0.5 ns input minimum) | 3.2 ns in and out against clk_mem (0.5 ns input minimum) | 3.2 ns in and out against clk_mem (0.5 ns input minimum), clk_mem unchanged |
| AXI4-Lite budget | 7.8 ns (55%) | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) | 7.8 ns: 55% of 12.5 ns is 6.875, the locked 7.8 binds |
| Setup slack at placement, clk_core / clk_mem / clk_cfg | no worse than -0.36 / -0.40 / -0.71 ns | placed anew; judged at global routing, where the repair took the worst slack from -0.120 to +0.133 ns | release 1.6's placement (frozen base layers) | placed anew; judged at global routing, where the repair's worst slack was met in every floorplan trial | placed anew; judged after the clock step on estimated wires, worst +0.066 ns (SRAM read) |
| Setup slack, routed, func, slow / typical / fast | at least 0 | +0.276 / +1.676 / +2.375 ns (the read buffer's SRAM read at slow) | +0.508 / +1.840 / +2.532 ns; the patch's own paths +2.569 ns (slow) | +0.461 / +1.784 / +2.487 ns (the write buffer's read at slow) | +0.093 / +1.215 / +1.759 ns at 6.25 ns |
| Setup slack, routed, shift, slow corner | at least 0 | +25.02 ns | +24.83 ns | +24.74 ns | +24.84 ns |
| Hold slack, routed, fast corner, func / shift | at least 0 | +0.080 / +0.049 ns, after the hold ECO on 14 configuration outputs | +0.089 / +0.029 ns; the patch's own paths +0.337 / +0.252 ns | +0.073 / +0.068 ns | +0.078 / +0.017 ns |
| Recovery / removal, clk_core and clk_cfg, func, slow / fast | at least 0 | +1.331 / +1.464 ns, +4.773 / +0.475 ns | +1.396 / +1.611 ns, +4.680 / +0.535 ns | +1.585 / +1.223 ns, +4.686 / +0.423 ns | +0.831 / +1.505 ns, +3.930 / +0.547 ns |
| Recovery / removal, clk_mem, func, slow / fast | at least 0 | +1.756 / +1.044 ns, +5.431 / +0.371 ns | +2.860 / +1.159 ns, +5.896 / +0.392 ns | +1.776 / +1.731 ns, +5.401 / +0.676 ns | +1.462 / +1.460 ns, +5.358 / +0.504 ns |
| Recovery, shift (synchronizers bypassed), slow, core / memory | at least 0 | +34.85 / +34.89 ns | +35.27 / +35.46 ns | +35.33 / +35.05 ns | +34.73 / +33.79 ns |
| Reset release in one cycle | every tree within one period | recovery timed from the synchronizer's edge to the next, no exception, on 1,580 reset pins | recovery timed from the synchronizer's edge to the next, 7.142 ns (clk_core) and 8.000 ns (clk_mem), no exception on any of the 1,453 reset pins, on 1,455 reset pins (the two new flops on the core domain's synchronized tree), on 1,456 reset pins (the new flop on the core link reset) | recovery timed from the synchronizer's edge to the next, 7.142 ns (clk_core) and 8.000 ns (clk_mem), no exception on any of the 1,453 reset pins, no exception, on 1,480 reset pins | recovery timed over one period, 6.25 ns (clk_core) and 8.000 ns (clk_mem), on 1,453 reset pins |
| Clock insertion delay, slow corner, clk_core / clk_mem | at most 2.7 ns | 2.663 / 2.638 ns | 2.664 / 2.357 ns | 2.614 / 2.422 ns | 2.669 / 2.361 ns |
| Clock skew, slow corner, clk_core / clk_mem | at most 0.6 ns | 0.525 / 0.453 ns | 0.500 / 0.299 ns, with the new sink | 0.512 / 0.478 ns, the macros' clock pins included | 0.401 / 0.274 ns, the macros' clock pins included |
| Port skew | at most 0.5 ns | 0.267 ns (clk_core, slow corner) | 0.375 ns | 0.240 ns | 0.311 ns |
| Clock slew at register clock pins, typical corner | at most 150 ps | 120.1 ps | 132.1 ps (64.7 ps at the new flop) | 114.4 ps | 136.0 ps |
| Core aspect ratio | 1.4 | 1.403 (release 1.5's outline) | 1.403 (frozen outline) | 1.403 (frozen outline, release 1.3's) | 1.403 (frozen outline) |
| Utilization at the start of placement | 53% | 65.4% from release 1.9's netlist in release 1.5's core (79.3% final) | release 1.5's placement (73.8% final) | 62.3% from release 1.7's netlist and the deeper macros in release 1.3's core (the spec names it beside 53%) | 53.2% from release 1.2's netlist (63.8% final) |
| Die area (locked goal) | at most 2,880,000 um2 | 2,468,043 um2, release 1.5's die | 2,468,043 um2, under its own goal of 2,468,100 (frozen outline) | 2,877,811 um2 (frozen, release 1.3's) | 2,877,811 um2 (frozen) |
| Pin sides | replica ports north, memory port east, AXI4-Lite and resynchronization west, clocks and resets southwest | release 1.5's pins: every signal pin at release 1.5's place (compared), two TopMetal1 supply pins moved | release 1.6's pins (frozen pins and pin order) | release 1.3's pins (frozen pins and pin order) | unchanged (frozen pins and pin order) |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | no net above Metal5; the ECO changed Metal1 to Metal3 only | no net above Metal5 | no net above Metal5 |
| Power grid layers | Metal5 and TopMetal1, TopMetal2 left to the chip | release 1.5's grid script on the same core, nothing on TopMetal2 | release 1.6's grid (frozen layers) | release 1.3's grid script on the same core, nothing on TopMetal2 | release 1.0's grid, nothing on TopMetal2 |
| Static IR drop, fed at 300 um TopMetal2 crossings | at most 3% | 0.21% (VDD), 0.15% (VSS) | 0.17% (VDD) | 0.109% (VDD), 0.070% (VSS) | 0.164% (VDD) |
| DRC, LVS, antennas, router violations | clean | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 |
| Reset minimum length, alone and together | 64 ns each | as release 1.8, with test=backpressure's core resets and the crossing race's core resets at a push | as release 1.6, with test=stop_clear's resets during stops of the other domain, alone and together | as release 1.6, with test=deep_fill's resets of each domain alone with the buffer full | as release 1.2 (64 ns alone and together in mid-traffic, test=resets with 2 seeds, and from three random starts), at 6.25 ns (bench and gatesim) |
| Stop-restart run | within 40,000 cycles, 200 stops, 20 resets, nothing lost, no short pulse | 17,147 cycles, 200 stops, 20 resets, 7,188 beats, 0 pulse violations on 959 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats, 0 pulse violations on 886 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats, 0 pulse violations on 917 monitors, on the final netlist | 18,285 cycles at 6.25 ns, 200 stops, 20 resets, 6,270 beats, 0 pulse violations on 932 monitors, on the final netlist |
| Line and branch coverage | at least 90% | 99.2% and 98.9% | 99.4% and 99.3% | 99.4% and 99.3% | 99.3% and 99.3% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% |
| Hand-off constraints alone in a fresh timer | every port constrained, slack as sign-off's | all modes and corners, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners at 6.25 ns, within 0.005 ns |

Every logic-cell count above is `make cell-counts` (`scripts/cell_counts.py`)
on a synthesized netlist made by `tools/synth.tcl` with the same synthesis
version and settings (eight threads, the flow constraints at 7.142 ns):
38,599 on release 1.9's patched copy (`make r19-synth`), and at commit
e05d292 34,833 on release 1.8's and 35,880 on release 1.7's. Most of
release 1.9's 3,766 further cells are the fill queues, 8 request entries
of 50 bits and 8 data entries of 78 bits with their pointers.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs on release
1.9: its patched sources, the bench four-state, the source sign-off (lock,
design, bench, coverage and mutants), its bench on release 1.8's RTL,
which must fail with each new case's own line, the listed misses, which
must fail as listed, the crossing race harness, the formal proofs with
their planted faults, the flow through global placement with its checks,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, and the floorplan and scan check with the planted faults of
the floorplan and placed checks.

The main targets are listed below. `doc/flow.rst` gives the stages
behind them. The targets of releases 1.0 to 1.8 (`make final`, `make
eco`, `make r13` to `make r18`, their checks and faults) stay in the
Makefile and run at commit e05d292.

| Target | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make r19-src`, `make r19-synth` | release 1.9's patched copy (release 1.8's patch chain and `eco/release_1_9`) and its synthesis |
| `make r19` | release 1.9 to GDS in `build/sense_dob/r19/final`, through the hold ECO (`make r19-floorplan`, `r19-place`, `r19-cts`, `r19-grt`, `r19-route`, `r19-hold` stop at each stage) |
| `make r19-placed`, `make r19-equiv`, `make r19-early`, `make check-floorplan-r19` | the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan and scan targets |
| `make sim-r19` | every bench run four-state, with the internal latency and reset watch monitors (design.json's twelve and those of `tb/bench_runs.txt`) |
| `make r19-bench-on-r18`, `make r19-known-misses` | release 1.9's bench on release 1.8's RTL, which must fail in each new case, and the run of the two listed misses, which must fail as listed |
| `make crossing-race`, `make crossing-race-attribute` | the four-state harness of a core reset at a request push, with and without its forces, on the request FIFO and the attribute FIFO |
| `make -j4 formal-r19`, `make -j4 formal-fault-r19` | release 1.9's proofs on its own copy: the counters, FATAL, OVERFLOW, the owed count with fill beats, the record room, the write buffer at 256 words, and the request crossing under a core reset and its ordering, with their planted faults (`doc/verification.rst`, section 14) |
| `make signoff` | rebuilds release 1.9 to GDS and runs its whole sign-off with the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`); it refuses to start with less than 30 GB free and prints the build folder's size at its end |
| `make signoff-release RELEASE=1.9` | the same; `RELEASE=1.9`, the default, also points `make handoff`, `make reset-timing`, `make power-sources` and the other own checks at release 1.9 |
| `make handoff` | release 1.9's hand-off views (GDS, LEF, netlist, and for each of the slow, typical and fast corners a SPEF, a Liberty model and both mode SDCs), with their checks |
| `make reset-timing`, `make clock-mux-pins`, `make cell-counts` | recovery and removal of every reset tree by domain, mode and corner after the sign-off run; the check that every data pin beside a clock comes from a port that each mode holds by case analysis; cell counts of the synthesized netlist and of the final layout by origin |
| `make stop-restart` | the stop-restart run on the RTL (`make stop-restart-netlist NETLIST=build/sense_dob/r19/final/sense_dob.v` on the final netlist) |
| `make picture LAYOUT_DEF=build/sense_dob/r19/final/sense_dob.def LAYOUT_PNG=runs/layout_1_9.png` | the layout picture |
| `make model` | the Murphi models of the ordering protocol and pipeline (outside CI, about 6 minutes) |

`build/` holds every result and is never committed. It may be a link to a
cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts, the IHP SG13G2 PDK,
Verilator, Yosys and rumur (for `make model`). Only `SIGNOFF PASS` counts
as signed off.

The open items stand in `tb/pending`. Releases 1.0 to 1.8, signed off at
e05d292, raise `lock_resync_req` in cycle 6 for a late or silent read
replica, counted from the other replicas' handshake as the locked replica
agent now counts it, so their bench, gatesim and resynchronization goal
rows stand there; release 1.9 meets the limit and has no row. Release 1.3
places 49,143 instances, spares, their ties and fill apart, against its
target of 47,380 (`doc/spec.rst`, section 10.5).

## Documents

| Document | Content |
|---|---|
| `doc/releases.rst` | every release: change, figures, build targets, sign-off, what was not run, and targets by release |
| `doc/spec.rst` | the specification: function, pipeline, memories, clocks, resets, floorplan, budgets |
| `doc/interface.rst` | ports, registers, ordering outcomes, errors, stops and resets |
| `doc/units_front.rst`, `doc/units_back.rst`, `doc/units_infra.rst` | the unit chapters |
| `doc/models.rst` | the Murphi models and what they found |
| `doc/verification.rst` | the testbench, its runs and the sign-off figures of the sources |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/flow.rst` | flow stages and the derivation of every size and margin |
| `doc/integration.rst` | what the chip must provide |
| `runs/table.rst` | the table of runs |
| `runs/` | the run records, pictures and report excerpts |
| `tools/README.rst` | the tools, their versions and which runs each step |
