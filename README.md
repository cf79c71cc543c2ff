# Sense-DOB

Sense-DOB is the triple-modular-redundant DMA ordering bridge between the
three lockstep CPU replicas of a fault-tolerant avionics processor and its
memory fabric. Every request beat of the three replicas is voted two of
three, writes are ordered per AXI ID and merged in a 16-word window or
completed by a SEC-DED read-modify-write, and data crosses between the
core clock (140 MHz, or 160 MHz in release 1.4's speed grade) and the
125 MHz memory clock through SRAM buffers. The block is one flat level,
`sense_dob`, in IHP SG13G2, with eight SRAM macros.

![Sense-DOB release 1.5 routed layout, run 14](runs/layout_1_5.png)

The picture shows release 1.5's routed block of run 14 in the smaller
outline (1,855.81 x 1,329.90 um), with the six buffer SRAMs near the east
edge and the two tracker SRAMs on the south edge. The layouts of the other
releases are in `doc/releases.rst`.

## Status

The block is **signed off** in eight releases. Release 1.3 is built and
checked with one target open, so it is **not signed off**. Run 17 (`make
signoff` on two clean clones of one commit, from empty build folders,
which split the releases) rebuilt releases 1.0 to 1.7 and built release
1.8. Each release is listed below with the commit of its layout, its run
record, the sign-off verdict and what is open.

| Release | Commit | Run record | Verdict | Open |
|---|---|---|---|---|
| 1.0 | fcf2b4a (RTL of bd7ac01) | `runs/09_confirming_run.rst` | `SIGNOFF PASS` (29 checks), under `--release` 30 checks and nothing open | not run: the kit's density and extra DRC rules, pulse widths with routed delays, removal on port-released reset paths; these stand for every release |
| 1.1 | d7bc34a | `runs/10_release_1_1_eco.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; a read beat with two corrected fields counts once in the RTL and twice in the model, which the interface reference leaves open |
| 1.2 | ff57fce | `runs/11_release_1_2_eco.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks | as 1.0; a base-layer ECO, not the metal-only change that was planned |
| 1.3 | 04c324b | `runs/12_release_1_3.rst` | `SIGNOFF OPEN` (30 checks passed, the placed-instance goal open), under `--release` `SIGNOFF FAIL` on that goal alone | as 1.0; placed instances 49,143 against 47,380 (`signoff/pending`); 12 spare outputs of 318 without router access |
| 1.4 | 06d41c4 | `runs/13_release_1_4.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; thin margins, 0.093 ns of setup on the SRAM read and 0.017 ns of hold in shift mode at the fast corner |
| 1.5 | 527af02 | `runs/14_release_1_5.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; clk_core skew rose from 0.421 to 0.501 ns, within its target, and why the clk_cfg branch ends earlier was not traced further |
| 1.6 | 9677858 | `runs/15_release_1_6.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; metal only on release 1.5's spares (31 used, 78 nets rerouted, Metal1 to Metal3 changed); the collector's spare flop sits 547 um from the collector, since few clock leaves had room |
| 1.7 | c8f3b24 | `runs/16_release_1_7.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; spare clusters without clock-leaf room reserved, and the clk_cfg branch changes of spec 12.9 not made |
| 1.8 | a503ec6 | `runs/17_release_1_8.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open | as 1.0; metal only on release 1.6's spares (13 used, 42 nets rerouted, Metal1 to Metal3 changed); the new flop stands 328 um from the write stage, since few clock leaves had room, and 1,052 endpoints outside the patch moved by more than 1 ps through coupling, each still met |

A chip team takes release 1.8 for the 140 MHz grade in the smaller
outline: release 1.6's function (OVERFLOW, ERR_INFO bit 30) with the fix
of a stale word that a memory reset during a core stop could publish,
made in metal only on release 1.6's layout (ID 0x5D0B0104). It takes
release 1.7, which has the same fix, for a fabric that stalls its write
channel for a 4 KB burst (512-word write buffer in release 1.3's die and
pins, ID 0x5D0B0113), and release 1.4 for the 160 MHz grade. Releases
1.0 to 1.6 carry the fault, release 1.4, the only 160 MHz grade, among
them, so a chip that takes one of them must not reset the memory domain
alone during a core stop (`doc/integration.rst`, sections 12 and 13).
Release 1.8 supersedes releases 1.5 and 1.6, whose outline and pins it
keeps.
Release 1.0 lacks the COUNT_SAT interrupt of
release 1.1 and the count of each corrected codeword of release 1.2.
Release 1.1 lacks release 1.2's count of each corrected codeword. Release
1.2's layout was replaced by release 1.3's, although release 1.2 stays the
signed-off 140 MHz release in the first outline. Release 1.3's outline
was replaced by release 1.5's, and its placed-instance goal stays open.

## Targets and results

The targets are the requirements'. The table below gives them against the
figures of release 1.4 (run 13, at 6.25 ns), release 1.5 (run 14),
release 1.6 (run 15), release 1.7 (run 16) and release 1.8 (run 17), from
each run's sign-off,
own scripts and the stop-restart run on its final netlist. "frozen" marks what the frozen check
held to the release before.
`doc/releases.rst`, section 2, has the figures of every release.

| Target | Required | Release 1.4 (160 MHz), run 13 | Release 1.5 (smaller outline), run 14 | Release 1.6 (OVERFLOW, metal-only ECO), run 15 | Release 1.7 (512-word buffer, release 1.3's die), run 16 | Release 1.8 (stale-word fix, metal-only ECO), run 17 |
|---|---|---|---|---| --- | --- |
| Sustained full-strobe writes, memory port | at least 1000 MB/s | 1000 MB/s (bench at 6.25 ns) | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s |
| Single-beat writes, memory port | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s |
| Agreeing beat, port handshake to write-buffer SRAM write | at most 7 core cycles, back-pressure aside | 6 (5 with no late replica) in core cycles, release 1.2's RTL; the latency monitors' bench ran at 6.25 ns in sign-off | 6 (5 with no late replica), release 1.2's RTL (`make sim-eco2`) | as 1.5, the same datapath RTL; the latency monitors passed in sign-off's bench | as 1.5, the same datapath RTL; the latency monitors passed in sign-off's bench (`port_to_buffer_cycles` 5 and 6) | as 1.6, the same datapath RTL; the latency monitors passed in sign-off's bench |
| Disagreement to `lock_resync_req` | at most 5 core cycles, queueing aside | 5 | 5 | 5 | 5 | 5 |
| Logic cells (buffers and ties aside) | about 32,000, at most 48,000 | 35,623, release 1.2's resynthesized netlist (51,112 placed instances with 318 spare cells and 94 ties; 50,700 without) | 35,623, release 1.2's resynthesized netlist (49,314 placed instances with 318 spare cells and 94 ties; 48,902 without) | 35,021, release 1.6's resynthesized netlist (release 1.5's 49,314 placed instances, frozen) | 35,880, release 1.7's synthesized netlist (49,511 placed instances, spares, their ties and fill apart) | 34,833, release 1.8's resynthesized netlist (release 1.6's 49,314 placed instances, frozen) |
| Queue depth | 6 to 10, planned at 8 | 10 | 10 | 10 | 10 | 10 |
| Setup uncertainty, 3% of each period | 0.214 / 0.240 / 0.429 / 1.200 ns | 0.215 / 0.240 / 0.429 / 1.200 ns: 3% of 6.25 and 12.5 ns lies below the locked floors, which bind | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan | as 1.5 | as 1.5 | as 1.5 |
| Hold uncertainty | 50 ps | 50 ps on every clock | 50 ps on every clock | as 1.5 | as 1.5 | as 1.5 |
| On-chip variation | 5% | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late | as 1.5 | as 1.5 | as 1.5 |
| Replica port budget | 3.2 ns (45%) | 3.2 ns: 45% of 6.25 ns is 2.81, the locked 3.2 binds | 3.2 ns in and out against clk_core (0.5 ns input minimum) | as 1.5 | as 1.5 | as 1.5 |
| Memory port budget | 3.2 ns (40%) | 3.2 ns in and out against clk_mem (0.5 ns input minimum), clk_mem unchanged | 3.2 ns in and out against clk_mem (0.5 ns input minimum) | as 1.5 | as 1.5 | as 1.5 |
| AXI4-Lite budget | 7.8 ns (55%) | 7.8 ns: 55% of 12.5 ns is 6.875, the locked 7.8 binds | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) | as 1.5 | as 1.5 | as 1.5 |
| Setup slack at placement, clk_core / clk_mem / clk_cfg | no worse than -0.36 / -0.40 / -0.71 ns | placed anew; judged after the clock step on estimated wires, worst +0.066 ns (SRAM read) | placed anew; judged at global routing, where the repair's worst slack was +0.114 to +0.213 ns in six trials | release 1.5's placement (frozen base layers) | placed anew; judged at global routing, where the repair's worst slack was met in every floorplan trial | release 1.6's placement (frozen base layers) |
| Setup slack, routed, func, slow / typical / fast | at least 0 | +0.093 / +1.215 / +1.759 ns at 6.25 ns | +0.508 / +1.840 / +2.532 ns | +0.508 / +1.840 / +2.532 ns; the patch's own paths +3.332 ns (slow) | +0.461 / +1.784 / +2.487 ns (the write buffer's read at slow) | +0.508 / +1.840 / +2.532 ns; the patch's own paths +2.569 ns (slow) |
| Setup slack, routed, shift, slow corner | at least 0 | +24.84 ns | +24.83 ns | +24.83 ns | +24.74 ns | +24.83 ns |
| Hold slack, routed, fast corner, func / shift | at least 0 | +0.078 / +0.017 ns | +0.089 / +0.028 ns | +0.089 / +0.028 ns; the patch's own paths +0.255 / +0.141 ns | +0.073 / +0.068 ns | +0.089 / +0.029 ns; the patch's own paths +0.337 / +0.252 ns |
| Recovery / removal, clk_core and clk_cfg, func, slow / fast | at least 0 | +0.831 / +1.505 ns, +3.930 / +0.547 ns | +1.396 / +1.611 ns, +4.681 / +0.535 ns | +1.396 / +1.611 ns, +4.680 / +0.535 ns | +1.585 / +1.223 ns, +4.686 / +0.423 ns | +1.396 / +1.611 ns, +4.680 / +0.535 ns |
| Recovery / removal, clk_mem, func, slow / fast | at least 0 | +1.462 / +1.460 ns, +5.358 / +0.504 ns | +2.860 / +1.159 ns, +5.897 / +0.392 ns | +2.860 / +1.159 ns, +5.896 / +0.392 ns | +1.776 / +1.731 ns, +5.401 / +0.676 ns | as 1.6 |
| Recovery, shift (synchronizers bypassed), slow, core / memory | at least 0 | +34.73 / +33.79 ns | +35.27 / +35.46 ns | +35.27 / +35.46 ns | +35.33 / +35.05 ns | +35.27 / +35.46 ns |
| Reset release in one cycle | every tree within one period | recovery timed over one period, 6.25 ns (clk_core) and 8.000 ns (clk_mem), on 1,453 reset pins | recovery timed from the synchronizer's edge to the next, 7.142 ns (clk_core) and 8.000 ns (clk_mem), no exception on any of the 1,453 reset pins | as 1.5, on 1,455 reset pins (the two new flops on the core domain's synchronized tree) | as 1.5, no exception, on 1,480 reset pins | as 1.6, on 1,456 reset pins (the new flop on the core link reset) |
| Clock insertion delay, slow corner, clk_core / clk_mem | at most 2.7 ns | 2.669 / 2.361 ns | 2.664 / 2.357 ns | 2.664 / 2.357 ns | 2.614 / 2.422 ns | 2.664 / 2.357 ns |
| Clock skew, slow corner, clk_core / clk_mem | at most 0.6 ns | 0.401 / 0.274 ns, the macros' clock pins included | 0.501 / 0.299 ns | 0.500 / 0.299 ns, with the new sinks | 0.512 / 0.478 ns, the macros' clock pins included | 0.500 / 0.299 ns, with the new sink |
| Port skew | at most 0.5 ns | 0.311 ns | 0.375 ns | 0.375 ns | 0.240 ns | 0.375 ns |
| Clock slew at register clock pins, typical corner | at most 150 ps | 136.0 ps | 112.3 ps | 132.1 ps, at the collector's spare flop at the end of its 62 um branch | 114.4 ps | 132.1 ps (64.7 ps at the new flop) |
| Core aspect ratio | 1.4 | 1.403 (frozen outline) | 1.403 (core 1,840.32 x 1,311.66 um) | 1.403 (frozen outline) | 1.403 (frozen outline, release 1.3's) | 1.403 (frozen outline) |
| Utilization at the start of placement | 53% | 53.2% from release 1.2's netlist (63.8% final) | 62.2% from release 1.2's netlist at the 62% target (73.8% final) | release 1.5's placement (73.8% final) | 62.3% from release 1.7's netlist and the deeper macros in release 1.3's core (the spec names it beside 53%) | release 1.5's placement (73.8% final) |
| Die area (locked goal) | at most 2,880,000 um2 | 2,877,811 um2 (frozen) | 2,468,043 um2, under its own goal of 2,468,100 | as 1.5 (frozen outline) | 2,877,811 um2 (frozen, release 1.3's) | as 1.5 (frozen outline) |
| Pin sides | replica ports north, memory port east, AXI4-Lite and resynchronization west, clocks and resets southwest | unchanged (frozen pins and pin order) | release 1.3's edges and pin order (frozen), new places on the shorter edges | release 1.5's pins (frozen pins and pin order) | release 1.3's pins (frozen pins and pin order) | release 1.6's pins (frozen pins and pin order) |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | no net above Metal5 | no net above Metal5; the ECO changed Metal1 to Metal3 only | no net above Metal5 | no net above Metal5; the ECO changed Metal1 to Metal3 only |
| Power grid layers | Metal5 and TopMetal1, TopMetal2 left to the chip | release 1.0's grid, nothing on TopMetal2 | release 1.0's grid on the new core, nothing on TopMetal2 | release 1.5's grid (frozen layers) | release 1.3's grid script on the same core, nothing on TopMetal2 | release 1.6's grid (frozen layers) |
| Static IR drop, fed at 300 um TopMetal2 crossings | at most 3% | 0.164% (VDD) | 0.17% (VDD), 0.08% (VSS) | 0.17% (VDD) | 0.109% (VDD), 0.070% (VSS) | 0.17% (VDD) |
| DRC, LVS, antennas, router violations | clean | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 |
| Reset minimum length, alone and together | 64 ns each | as release 1.2 (64 ns alone and together in mid-traffic, test=resets with 2 seeds, and from three random starts), at 6.25 ns (bench and gatesim) | as release 1.2 (64 ns alone and together in mid-traffic, test=resets with 2 seeds, and from three random starts), on the new netlists (gatesim) | as release 1.5, with test=overflow's resets of each domain alone | as release 1.6, with test=deep_fill's resets of each domain alone with the buffer full | as release 1.6, with test=stop_clear's resets during stops of the other domain, alone and together |
| Stop-restart run | within 40,000 cycles, 200 stops, 20 resets, nothing lost, no short pulse | 18,285 cycles at 6.25 ns, 200 stops, 20 resets, 6,270 beats, 0 pulse violations on 932 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats (0.452 a memory cycle), 0 pulse violations on 886 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats, 0 pulse violations on 886 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats, 0 pulse violations on 917 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats, 0 pulse violations on 886 monitors, on the final netlist |
| Line and branch coverage | at least 90% | 99.3% and 99.3% | 99.3% and 99.3% | 99.3% and 99.3% | 99.4% and 99.3% | 99.4% and 99.3% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% |
| Hand-off constraints alone in a fresh timer | every port constrained, slack as sign-off's | all modes and corners at 6.25 ns, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners, within 0.005 ns |

Every logic-cell count above is `make cell-counts` (`scripts/cell_counts.py`)
on a synthesized netlist made by `tools/synth.tcl` with the same synthesis
version and settings (eight threads, the flow constraints at 7.142 ns):
35,623 on release 1.2's patched copy (`make eco2-synth`), 35,021 on release
1.6's (`make r16-synth`), 35,880 on release 1.7's (`make r17-synth`) and
34,833 on release 1.8's (`make r18-synth`).
Release 1.6 adds two registers and a few gates to release 1.2, yet counts
602 fewer cells: its run mapped the same multiplexers with 1,121 fewer
inverters and 589 fewer AOI22 gates and about 1,100 more AND2, A21O,
NOR2B and O21AI gates. The synthesis restructures for the worst path of
its own layout estimate, a clk_mem path in release 1.2's run and a
clk_core path in release 1.6's, so a small change of RTL can move the
count by a few hundred cells either way.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source
sign-off (lock, design, bench, coverage and mutants) and the bench runs
four-state for the sources of releases 1.0, 1.1, 1.2, 1.6, 1.7 and 1.8,
the formal proofs of releases 1.2, 1.6, 1.7 and 1.8 with their planted
faults (release 1.8's on release 1.6's copy too), the benches of releases
1.6, 1.7 and 1.8 against the RTL of release 1.5 or 1.6 (which must fail), the lock and design checks of releases 1.3 to 1.5
(release 1.4's bench at 6.25 ns, release 1.5's floorplan at 62%), release
1.7's floorplan at 62.3% with its planted faults, the flow through global
placement with its checks,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, and the floorplan and scan check with its planted faults.

The main targets are listed below. `doc/releases.rst` gives the targets
of each release, and `doc/flow.rst` the stages behind them.

| Target | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make synth`, `make place`, `make equiv`, `make early`, `make check-floorplan` | synthesis, then floorplan, power grid, scan and global placement with checks, equivalence of the placed netlist with the RTL, early sign-off on the placed DEF, and the floorplan and scan targets |
| `make sim`, `make sim-eco`, `make sim-eco2`, `make sim-r16`, `make sim-r17`, `make sim-r18` | every bench run four-state, with the internal latency and reset watch monitors (design.json's twelve and those of `tb/bench_runs.txt`), and the same runs of releases 1.1, 1.2, 1.6, 1.7 and 1.8 |
| `make formal`, `make formal-fault`, `make formal-r16`, `make formal-fault-r16`, `make formal-r17`, `make formal-fault-r17`, `make formal-r18`, `make formal-fault-r18` | the proofs of release 1.2's counters and owed count, release 1.6's OVERFLOW, release 1.7's buffer depth and record room, and the write buffer at 256 words on release 1.8's copy (SBY on smtbmc z3), with their planted faults and release 1.6's copy, which must fail |
| `make -j4 formal-r19`, `make -j4 formal-fault-r19` | release 1.9's proofs on its own copy: the counters, FATAL, OVERFLOW, the owed count with fill beats, the record room, the write buffer at 256 words, and the request crossing under a core reset and its ordering, with their planted faults (`doc/verification.rst`, section 14) |
| `make final`, `make eco`, `make eco2`, `make r13`, `make r14`, `make r15`, `make r16`, `make r17`, `make r18` | releases 1.0 to 1.8 to GDS, in `build/sense_dob/final`, `eco/final`, `eco2/final`, `r13/final` to `r18/final` (`make r14-design` gives release 1.4's design description with clk_core at 6.25 ns) |
| `make eco-src`, `make eco-synth`, `make eco-patch`, `make eco-patch-check`, and the same with `eco2-` and `r16-` | the stages of releases 1.1, 1.2 and 1.6 one by one (`make eco2-metal` builds release 1.2's metal-only trial, not signed off; `make r16-route`, `make r16-patch-paths RELEASE=1.6` and `make r16-masks` give release 1.6's routing, the patch's own paths and the changed masks) |
| `make signoff` | rebuilds the nine releases to GDS and runs the whole sign-off of each with the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_RELEASES` picks some releases); it refuses to start with less than 30 GB free and prints the build folder's size at its end |
| `make signoff-release RELEASE=1.8` | the same for one release; `RELEASE=1.1` to `RELEASE=1.8` also points `make handoff`, `make reset-timing`, `make power-sources` and the other own checks at that release, and `RELEASE=1.4` sets the core period of every one of them to 6.25 ns |
| `make handoff RELEASE=1.6` | the release's hand-off views (GDS, LEF, netlist, and for each of the slow, typical and fast corners a SPEF, a Liberty model and both mode SDCs), with their checks; release 1.0's without `RELEASE` |
| `make reset-timing`, `make clock-mux-pins`, `make cell-counts` | recovery and removal of every reset tree by domain, mode and corner after the sign-off run; the check that every data pin beside a clock comes from a port that each mode holds by case analysis; cell counts of the synthesized netlist and of the final layout by origin |
| `make check-spares`, `make check-spares-eco2`, `make check-spares-r13`, `make check-spares-r14`, `make check-spares-r15`, `make check-spares-r16`, `make r13-probe`, `make r15-probe` | each release's spare set against its list (release 1.6's with its used spares wired in), and the pin-access probes |
| `make check-floorplan-r17`, `make check-floorplan-r17-fault`, `make r17-bench-on-r16` | release 1.7's floorplan and scan targets and their planted faults, and its bench against release 1.6's RTL, which must fail |
| `make r18-slack-compare`, `make r18-lef-compare`, `make r18-patch-paths`, `make r18-masks`, `make r18-picture`, `make check-spares-r18` | release 1.8's slack against release 1.6's outside and inside the patch, its abstract against release 1.6's, the patch's own paths, the changed masks, the changed region and the spare set with both ECOs' spares wired in |
| `make r18-start-fault`, `make r18-patch-fault`, `make r18-slack-compare-fault`, `make r18-lef-compare-fault`, `make r18-bench-on-r16` | release 1.8's start, patch, slack and abstract checks seen to fail on a changed DEF, a NAND gate on a NOR spare, a moved and a missing endpoint and a moved pin shape, and its bench against release 1.6's RTL, which must fail |
| `make signoff-faults`, `make latency-fault`, `make watch-fault`, `make eco-start-fault`, `make eco-patch-fault`, `make check-spares-fault`, `make eco2-start-fault`, `make eco2-patch-fault`, `make eco2-map-fault`, `make check-spares-used-fault`, `make r16-start-fault`, `make r16-patch-fault`, `make r16-bench-on-r15` | planted faults that the own sign-off checks, the latency monitors, the reset watch and the ECO start, patch, spare mapping and spare checks must reject, and release 1.6's bench run against release 1.5's RTL, which must fail |
| `make picture`, `make eco-picture`, `make eco2-picture`, `make r16-picture`, `make congestion-picture-r15`, `make congestion-picture-r17` | the layout pictures, the changed regions and spare clusters of releases 1.1, 1.2 and 1.6, and the congestion of releases 1.5 and 1.7 at global routing |
| `make stop-restart` | the stop-restart run on the RTL (`make stop-restart-netlist NETLIST=... NETLIST_RUN=...` on a netlist, at 6.25 ns with `RELEASE=1.4`) |
| `make breakdown`, `make paths` | power, instances and area of the release by class and dynamic power by clock domain, from its sign-off run (`RELEASE=1.2` to `RELEASE=1.5`; `BREAKDOWN_SCALE=core=160/140` adds the power scaled to the 160 MHz grade); the release's sign-off layout timed at `PATHS_PERIOD` (the release's period by default), every endpoint below `PATHS_SLACK` sorted by path class, a table for the record and not a check |
| `make skew-trace RELEASE=1.5` | the clock paths stage by stage, on the flow's estimate against the extraction (`runs/notes/clk_cfg_skew_1_5.txt`) |
| `make model` | the Murphi models of the ordering protocol and pipeline (outside CI, about 6 minutes) |

`build/` holds every result and is never committed. It may be a link to a
cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts, the IHP SG13G2 PDK,
Verilator, Yosys and rumur (for `make model`). Only `SIGNOFF PASS` counts
as signed off.

One item stands in `signoff/pending`: release 1.3 places 49,143
instances, spares, their ties and fill apart, against its target of
47,380. The 7,971 repair buffers left are set by the kit's fan-out limit
of 8 and the slew limits at placement, and three further attempts did not
lower the count (`doc/spec.rst`, section 10.5).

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
