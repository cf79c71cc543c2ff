# Sense-DOB

Sense-DOB is the triple-modular-redundant DMA ordering bridge between the
three lockstep CPU replicas of a fault-tolerant avionics processor and its
memory fabric. Every request beat of the three replicas is voted two of
three, writes are ordered per AXI ID and merged in a 16-word window or
completed by a SEC-DED read-modify-write, and data crosses between the
core clock (140 MHz, or 160 MHz in release 1.13's speed grade) and the
125 MHz memory clock through SRAM buffers. The block is one flat level,
`sense_dob`, in IHP SG13G2, with eight SRAM macros.

![Sense-DOB release 1.14 routed layout, run 23](runs/layout_1_14.png)

The picture shows release 1.14's routed block of run 23 in the smaller
outline (1,855.81 x 1,329.90 um), with the six buffer SRAMs near the east
edge and the two tracker SRAMs on the south edge. The layouts of the other
releases are in `doc/releases.rst`.

## Status

Three releases are offered to chips, one for each grade and outline, and
each is **signed off**: its `signoff run` ends `SIGNOFF PASS` with every
own script passing, and its run of record wrote its row of
`runs/signoff.csv`. Each has release 1.10's function, which is release
1.9's flow-control mends with the vote's waits judged against the
replicas admitted when they began, and eight completion record slots in
the tracker, so that single-beat full-strobe writes are sustained at one
a memory cycle (`doc/spec.rst`, sections 16, 17 and 20). Runs 22 to 24
laid the three out and signed them off; runs 25 to 27 signed the same
layouts off again once the bench reset the core while a configuration
response waits and the sign-off configurations planted `csr_bvalid` and
`csr_rvalid` left out of the core reset (`doc/verification.rst`,
section 18.3).

| Release | Grade and outline | ID | Run record | Verdict | Open |
|---|---|---|---|---|---|
| 1.14 | 140 MHz, 256-word write buffer, release 1.5's outline (1,855.81 x 1,329.90 um) | 0x5D0B0107 | `runs/23_release_1_14.rst`, at f577c39; signed off again by run 26 (`runs/25_releases_1_13_to_1_15_reset_case.rst`), at eb8e9d4 | `SIGNOFF PASS` (30 checks), under `--release` 31 checks and nothing open; run 26 the same | a replica one cycle late on a W beat and AR taken together, or on the last W beat of a burst, is flagged (listed misses, `make r113-known-misses`); the sustained single-beat test rejects the four-slot fetch at 7.142 ns in four-state runs only, and the sign-off's faults check plants no four-slot fault; no bench case interrupts a head or open-burst wait by a flag; no check catches a fault of the write buffer's attribute FIFO under a core reset; the request crossing's race proof is bounded; not run: the kit's density and extra DRC rules, pulse widths with routed delays, removal on port-released reset paths |
| 1.13 | 160 MHz, 256-word write buffer, release 1.3's outline (2,004.20 x 1,435.89 um) | 0x5D0B0107 | `runs/22_release_1_13.rst`, at f0e5501; again by run 25, at eb8e9d4 | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open; run 25 the same | as 1.14, except that its sign-off plants the four-slot fault and rejects it at 6.25 ns; setup met by 3 ps at the slow corner; start utilization 56.2% in the frozen die, against the requirements' 53% |
| 1.15 | 140 MHz, 512-word write buffer, release 1.3's outline | 0x5D0B0117 | `runs/24_release_1_15.rst`, at f577c39; again by run 27, at eb8e9d4 | `SIGNOFF PASS` (31 checks), under `--release` 32 checks and nothing open; run 27 the same | as 1.14 (`make r115-known-misses`), and test=single_stream, which holds the sustained stream, is outside its twelve sign-off runs; start utilization 65.3% in the frozen die |

A chip team takes release 1.14 for the 140 MHz grade in the smaller
outline, in the place of releases 1.5, 1.6 and 1.8 to 1.10 with the same
signal pins; release 1.13 for the 160 MHz grade, in the place of
releases 1.4 and 1.11; and release 1.15 where it needs the 512-word
write buffer, in the place of releases 1.7 and 1.12. Releases 1.13 and
1.15 keep release 1.3's die, pins and pin order, which their frozen
checks hold.

Releases 1.0 to 1.12 are no longer offered to chips. Each carries faults
that releases 1.13 to 1.15 mend (`doc/spec.rst`, sections 16.1, 17.1 and
20.1): with four completion slots a stream of single-beat writes can
settle at 931 MB/s in release 1.11 and at 815 MB/s in releases 1.10 and
1.12. `doc/integration.rst` gives no rules for them. They were signed off
as the table below gives and are not rebuilt at this commit: their make
files, ECO scripts and patches stay in the tree, outside `make signoff`
and `make ci`, and releases 1.0 to 1.8 run at commit e05d292, release
1.9 at commit c13da3b and releases 1.10 to 1.12 at commit 6a621df.

| Release | Commit | Run record | Verdict |
|---|---|---|---|
| 1.0 | fcf2b4a (RTL of bd7ac01) | `runs/09_confirming_run.rst` | `SIGNOFF PASS` (29 checks), under `--release` 30 checks |
| 1.1 | d7bc34a | `runs/10_release_1_1_eco.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |
| 1.2 | ff57fce | `runs/11_release_1_2_eco.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |
| 1.3 | 04c324b | `runs/12_release_1_3.rst` | `SIGNOFF OPEN` (30 checks passed, the placed-instance goal open), under `--release` `SIGNOFF FAIL` on that goal alone |
| 1.4 | 06d41c4 | `runs/13_release_1_4.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |
| 1.5 | 527af02 | `runs/14_release_1_5.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |
| 1.6 | 9677858 | `runs/15_release_1_6.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |
| 1.7 | c8f3b24 | `runs/16_release_1_7.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |
| 1.8 | a503ec6 | `runs/17_release_1_8.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |
| 1.9 | 3fb97e5 | `runs/18_release_1_9.rst` | `SIGNOFF PASS` (30 checks), under `--release` 31 checks |
| 1.10 | c2935d7 | `runs/19_release_1_10.rst` | `SIGNOFF PASS` (30 checks), under `--release` 31 checks |
| 1.11 | d0f371e | `runs/20_release_1_11.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |
| 1.12 | 5812d6c | `runs/21_release_1_12.rst` | `SIGNOFF PASS` (31 checks), under `--release` 32 checks |

Rows 1.0 to 1.8 give the verdicts of run 17 at commit e05d292, row 1.9
that of run 18, and rows 1.10 to 1.12 those of runs 19 to 21. At this
commit the locked replica agent counts a late read replica from the
other replicas' handshake, and the benches of releases 1.0 to 1.8 fail
test=vote there with the request in cycle 6, as `tb/pending` lists.

## Targets and results

The targets are the requirements'. The table below gives them against the
figures of the three releases offered, release 1.14 (run 23), release
1.13 (run 22, at 6.25 ns) and release 1.15 (run 24), and of the releases
that they replace, release 1.10 (run 19), release 1.11 (run 20, at 6.25
ns) and release 1.12 (run 21), from each run's sign-off, own scripts and
the stop-restart run on its final netlist. `doc/releases.rst` has the
figures of every release: section 2 those of releases 1.0 to 1.9,
sections 13 to 18 those of releases 1.10 to 1.15.

| Target | Required | Release 1.14 (140 MHz, smaller outline), run 23 | Release 1.13 (160 MHz), run 22 | Release 1.15 (512-word buffer), run 24 | Release 1.10 (replaced by 1.14), run 19 | Release 1.11 (replaced by 1.13), run 20 | Release 1.12 (replaced by 1.15), run 21 |
|---|---|---|---|---|---|---|---|
| Sustained full-strobe writes, memory port | at least 1000 MB/s | 1000 MB/s | 1000 MB/s (bench at 6.25 ns) | 1000 MB/s | 1000 MB/s | 1000 MB/s (bench at 6.25 ns) | 1000 MB/s |
| Single-beat writes, memory port | 1000 MB/s | 1000 MB/s, and the sustained stream at 1000 MB/s in all nine phases | 1000 MB/s, and the sustained stream at 1000 MB/s in all nine phases at 6.25 ns | 1000 MB/s, and the sustained stream at 1000 MB/s in all nine phases (`make sim-r115`) | 1000 MB/s from idle; the sustained stream falls to 815 MB/s after the B delay's step from one cycle to two (four-state, `make r114-bench-on-r110`) | 931 MB/s once the stream has run 2,000 core cycles (`make r113-bench-on-r111`) | 1000 MB/s from idle; the sustained stream falls to 815 MB/s after the B delay's step (four-state, `make r115-bench-on-r112`) |
| Agreeing beat, port handshake to write-buffer SRAM write | at most 7 core cycles, back-pressure aside | as 1.10, the write path to the SRAM unchanged; the latency monitors passed in sign-off's bench, run 23 | as 1.10 in core cycles; the latency monitors' bench ran at 6.25 ns in sign-off, run 22 | as 1.12, the write path to the SRAM unchanged; the latency monitors passed in sign-off's bench, run 24 | as 1.9, the write path to the SRAM unchanged; the latency monitors passed in sign-off's bench, run 19 | as 1.10 in core cycles; the latency monitors' bench ran at 6.25 ns in sign-off, run 20 | as 1.10, the write path to the SRAM unchanged but for the deeper macros; the latency monitors passed in sign-off's bench, run 21 |
| Disagreement to `lock_resync_req` | at most 5 core cycles, queueing aside | 5, as 1.10, with the same listed misses (`make r113-known-misses`) | as 1.14 | as 1.14 (`make r115-known-misses`) | 5 for a replica silent or late on AW, W or AR, an AR taken with a W beat included; a replica one cycle late on a W beat and AR taken together, or on the last W beat of a burst, is flagged (listed misses) | as 1.10 | as 1.10 |
| Logic cells (buffers and ties aside) | about 32,000, at most 48,000 | 38,262, release 1.13's copy synthesized at 7.142 ns (53,521 placed instances, spares, their ties and fill apart) | 38,819, release 1.13's synthesized netlist at 6.25 ns (55,495 placed instances, spares, their ties and fill apart) | 38,570, release 1.15's synthesized netlist (54,219 placed instances, spares, their ties and fill apart) | 38,892, release 1.10's synthesized netlist (54,083 placed instances, spares, their ties and fill apart) | 38,560, release 1.10's copy synthesized at 6.25 ns (55,007 placed instances, spares, their ties and fill apart) | 38,232, release 1.12's synthesized netlist (53,882 placed instances, spares, their ties and fill apart) |
| Queue depth | 6 to 10, planned at 8 | 10 | 10 | 10 | 10 | 10 | 10 |
| Setup uncertainty, 3% of each period | 0.214 / 0.240 / 0.429 / 1.200 ns | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan | 0.215 / 0.240 / 0.429 / 1.200 ns: 3% of 6.25 and 12.5 ns lies below the locked floors, which bind | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan | 0.215 / 0.240 / 0.429 / 1.200 ns: 3% of 6.25 and 12.5 ns lies below the locked floors, which bind | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan |
| Hold uncertainty | 50 ps | 50 ps on every clock | 50 ps on every clock | 50 ps on every clock | 50 ps on every clock | 50 ps on every clock | 50 ps on every clock |
| On-chip variation | 5% | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late | derates 0.95 early, 1.05 late |
| Replica port budget | 3.2 ns (45%) | 3.2 ns in and out against clk_core (0.5 ns input minimum) | 3.2 ns: 45% of 6.25 ns is 2.81, the locked 3.2 binds | 3.2 ns in and out against clk_core (0.5 ns input minimum) | 3.2 ns in and out against clk_core (0.5 ns input minimum) | 3.2 ns: 45% of 6.25 ns is 2.81, the locked 3.2 binds | 3.2 ns in and out against clk_core (0.5 ns input minimum) |
| Memory port budget | 3.2 ns (40%) | 3.2 ns in and out against clk_mem (0.5 ns input minimum) | 3.2 ns in and out against clk_mem (0.5 ns input minimum), clk_mem unchanged | 3.2 ns in and out against clk_mem (0.5 ns input minimum) | 3.2 ns in and out against clk_mem (0.5 ns input minimum) | 3.2 ns in and out against clk_mem (0.5 ns input minimum), clk_mem unchanged | 3.2 ns in and out against clk_mem (0.5 ns input minimum) |
| AXI4-Lite budget | 7.8 ns (55%) | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) | 7.8 ns: 55% of 12.5 ns is 6.875, the locked 7.8 binds | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) | 7.8 ns: 55% of 12.5 ns is 6.875, the locked 7.8 binds | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) |
| Setup slack at placement, clk_core / clk_mem / clk_cfg | no worse than -0.36 / -0.40 / -0.71 ns | -0.08 / -0.03 / +2.11 ns after global placement with ideal clocks, before any repair, within the targets; at global routing the repair ended at +0.116 ns | -1.96 / -0.34 / +1.55 ns at 6.25 ns after global placement with ideal clocks, before any repair, clk_core beyond the target; at global routing the repair ended at +0.104 ns | -1.06 / -0.10 / +1.99 ns after global placement with ideal clocks, before any repair, clk_core beyond the target; at global routing the repair ended at +0.151 ns | -0.438 / -0.035 / +1.683 ns after global placement with ideal clocks, before any repair, clk_core beyond the target; judged at global routing, where the worst slack was +0.077 ns before the repair and +0.100 ns after it | -1.946 / -1.185 / +1.971 ns at 6.25 ns after global placement with ideal clocks, before any repair, clk_core and clk_mem beyond the target; at global routing the repair took the worst slack from -0.455 to -0.010 ns on the layout tool's estimate, and the routed layout meets it | -1.030 / -0.157 / +2.206 ns after global placement with ideal clocks, before any repair, clk_core beyond the target; judged at global routing, where the repair took the worst slack from -0.203 to +0.111 ns |
| Setup slack, routed, func, slow / typical / fast | at least 0 | +0.259 / +1.616 / +2.344 ns (a replica port's WVALID at slow) | +0.003 / +1.142 / +1.746 ns at 6.25 ns (the merge window's read stage address at slow) | +0.411 / +1.743 / +2.470 ns (a tracker SRAM read at slow) | +0.139 / +1.580 / +2.376 ns (the replica port's W ready at slow) | +0.167 / +1.171 / +1.717 ns at 6.25 ns (a replica port's ARVALID at slow) | +0.080 / +1.564 / +2.402 ns (a scan output in func mode at slow) |
| Setup slack, routed, shift, slow corner | at least 0 | +25.22 ns | +24.84 ns | +24.94 ns | +24.97 ns | +24.98 ns | +24.86 ns |
| Hold slack, routed, fast corner, func / shift | at least 0 | +0.075 / +0.045 ns, without the hold ECO | +0.083 / +0.073 ns, without the hold ECO | +0.083 / +0.062 ns, without the hold ECO | +0.082 / +0.079 ns, after the hold ECO on 84 outputs | +0.090 / +0.063 ns, after the hold ECO on 2 outputs | +0.085 / +0.085 ns, after the hold ECO on 163 outputs |
| Recovery / removal, clk_core and clk_cfg, func, slow / fast | at least 0 | +1.189 / +4.695 ns, +1.653 / +0.536 ns | +0.904 / +3.964 ns, +1.572 / +0.580 ns | +1.310 / +4.735 ns, +1.287 / +0.488 ns | +1.138 / +1.618 ns, +4.717 / +0.536 ns | +0.677 / +1.361 ns, +3.830 / +0.524 ns | +1.368 / +1.217 ns, +4.715 / +0.474 ns |
| Recovery / removal, clk_mem, func, slow / fast | at least 0 | +2.162 / +5.604 ns, +1.459 / +0.519 ns | +1.112 / +5.172 ns, +1.461 / +0.508 ns | +1.188 / +5.196 ns, +1.554 / +0.557 ns | +1.946 / +1.360 ns, +5.494 / +0.524 ns | +2.095 / +1.341 ns, +5.569 / +0.478 ns | +2.130 / +2.595 ns, +5.513 / +0.955 ns |
| Recovery, shift (synchronizers bypassed), slow, core / memory | at least 0 | +34.58 / +34.02 ns | +34.97 / +33.51 ns | +34.17 / +34.07 ns | +34.68 / +34.60 ns | +34.69 / +34.48 ns | +34.23 / +34.51 ns |
| Reset release in one cycle | every tree within one period | recovery timed from the synchronizer's edge to the next, no exception, on 1,587 reset pins | recovery timed from the synchronizer's edge to the next, 6.25 ns (clk_core) and 8.000 ns (clk_mem), no exception, on 1,587 reset pins | recovery timed from the synchronizer's edge to the next, no exception, on 1,611 reset pins | recovery timed from the synchronizer's edge to the next, no exception, on 1,583 reset pins | recovery timed from the synchronizer's edge to the next, 6.25 ns (clk_core) and 8.000 ns (clk_mem), no exception, on 1,583 reset pins | recovery timed from the synchronizer's edge to the next, no exception, on 1,607 reset pins |
| Clock insertion delay, slow corner, clk_core / clk_mem | at most 2.7 ns | 2.663 / 2.508 ns | 2.570 / 2.684 ns, after the clock ECO (2.706 ns on clk_mem before it) | 2.557 / 2.515 ns | 2.635 / 2.555 ns | 2.538 / 2.548 ns | 2.572 / 2.501 ns |
| Clock skew, slow corner, clk_core / clk_mem | at most 0.6 ns | 0.509 / 0.278 ns | 0.472 / 0.362 ns | 0.544 / 0.515 ns | 0.544 / 0.400 ns | 0.509 / 0.383 ns | 0.467 / 0.454 ns |
| Port skew | at most 0.5 ns | 0.213 ns (clk_core, slow corner) | 0.234 ns (clk_core, slow corner) | 0.196 ns (clk_core, slow corner) | 0.198 ns (clk_core, slow corner) | 0.225 ns (clk_core, slow corner) | 0.169 ns (clk_core, slow corner) |
| Clock slew at register clock pins, typical corner | at most 150 ps | 122.9 ps | 128.4 ps | 119.5 ps | 122.1 ps | 112.9 ps | 114.5 ps |
| Core aspect ratio | 1.4 | 1.403 (release 1.5's outline) | 1.403 (frozen outline, release 1.3's) | 1.403 (frozen outline, release 1.3's) | 1.403 (release 1.5's outline) | 1.403 (frozen outline, release 1.3's) | 1.403 (frozen outline, release 1.3's) |
| Utilization at the start of placement | 53% | 65.7% from release 1.14's netlist in release 1.5's core (78.7% final) | 56.2% from release 1.13's netlist in release 1.3's core (68.0% final) | 65.3% from release 1.15's netlist and the deeper macros in release 1.3's core (76.7% final) | 65.4% from release 1.10's netlist in release 1.5's core (78.4% final) | 56.1% from release 1.11's netlist in release 1.3's core (67.7% final) | 65.1% from release 1.12's netlist and the deeper macros in release 1.3's core (76.5% final) |
| Die area (locked goal) | at most 2,880,000 um2 | 2,468,043 um2, release 1.5's die | 2,877,811 um2 (frozen, release 1.3's) | 2,877,811 um2 (frozen, release 1.3's) | 2,468,043 um2, release 1.5's die | 2,877,811 um2 (frozen, release 1.3's) | 2,877,811 um2 (frozen, release 1.3's) |
| Pin sides | replica ports north, memory port east, AXI4-Lite and resynchronization west, clocks and resets southwest | release 1.10's pins: every pin entry of the final DEFs equal (compared), the net names aside | release 1.3's pins (frozen pins and pin order) | release 1.3's pins (frozen pins and pin order) | release 1.9's pins: every pin shape equal (compared), the nets of the scan outputs aside | release 1.3's pins (frozen pins and pin order) | release 1.3's pins (frozen pins and pin order) |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | no net above Metal5 | no net above Metal5 | no net above Metal5 | no net above Metal5 | no net above Metal5 |
| Power grid layers | Metal5 and TopMetal1, TopMetal2 left to the chip | release 1.5's grid script on the same core, nothing on TopMetal2 | release 1.3's grid script on the same core, nothing on TopMetal2 | release 1.3's grid script on the same core, nothing on TopMetal2 | release 1.5's grid script on the same core, nothing on TopMetal2 | release 1.3's grid script on the same core, nothing on TopMetal2 | release 1.3's grid script on the same core, nothing on TopMetal2 |
| Static IR drop, fed at 300 um TopMetal2 crossings | at most 3% | 0.15% (VDD) | 0.17% (VDD) | 0.08% (VDD) | 0.14% (VDD), 0.14% (VSS) | 0.15% (VDD), 0.16% (VSS) | 0.08% (VDD), 0.07% (VSS) |
| DRC, LVS, antennas, router violations | clean | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 |
| Reset minimum length, alone and together | 64 ns each | as release 1.10 | as release 1.10, at 6.25 ns | as release 1.12 | as release 1.9, with test=backpressure's core resets and the crossing race's core resets at a push | as release 1.10, at 6.25 ns | as release 1.10, with test=deep_fill's resets of each domain alone with the buffer full |
| Stop-restart run | within 40,000 cycles, 200 stops, 20 resets, nothing lost, no short pulse | 17,786 cycles, 200 stops, 20 resets, 7,072 beats, 0 pulse violations on 986 monitors, on the final netlist | 18,402 cycles at 6.25 ns, 200 stops, 20 resets, 6,372 beats, 0 pulse violations on 1,035 monitors, on the final netlist | 17,786 cycles, 200 stops, 20 resets, 7,072 beats, 0 pulse violations on 992 monitors, on the final netlist | 17,147 cycles, 200 stops, 20 resets, 7,188 beats, 0 pulse violations on 947 monitors, on the final netlist | 18,529 cycles at 6.25 ns, 200 stops, 20 resets, 6,377 beats, 0 pulse violations on 1,012 monitors, on the final netlist | 17,147 cycles, 200 stops, 20 resets, 7,188 beats, 0 pulse violations on 963 monitors, on the final netlist |
| Line and branch coverage | at least 90% | 99.3% and 99.2% | 99.3% and 99.2% | 99.3% and 99.2% | 99.3% and 99.2% | 99.3% and 99.2% | 99.3% and 99.2% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% |
| Hand-off constraints alone in a fresh timer | every port constrained, slack as sign-off's | all modes and corners, within 0.005 ns | all modes and corners at 6.25 ns, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners at 6.25 ns, within 0.005 ns | all modes and corners, within 0.005 ns |

Every logic-cell count above is `make cell-counts` (`scripts/cell_counts.py`)
on a synthesized netlist made by `tools/synth.tcl` with the same synthesis
version and settings (eight threads, the flow constraints at 7.142 ns, or
6.25 ns for releases 1.13 and 1.11): 38,262 on release 1.13's patched
copy at 7.142 ns (`make r114-synth`), 38,819 on the same copy at 6.25 ns
(`make r113-synth`), 38,570 on release 1.15's (`make r115-synth`), and at
commit 6a621df 38,892, 38,560 and 38,232 on the copies of releases 1.10,
1.11 and 1.12. Most of the offered releases' further cells over releases
1.0 to 1.8 are release 1.9's fill queues, 8 request entries of 50 bits
and 8 data entries of 78 bits with their pointers, and the four further
completion slots add 100 registers.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. Releases 1.13 and
1.14 share one patched copy: it runs that copy's sources, the bench
four-state at 7.142 and at 6.25 ns, the four-state run from reset on
the RTL with its two planted faults, the source sign-off at 7.142 ns
(lock, design, bench, coverage and mutants) and the sign-off bench at
6.25 ns, each grade's bench on the RTL of the release that it replaces
and the benches of releases 1.10 and 1.9 on the RTL before them, which
must fail with each new case's own line, the listed misses, which must
fail as listed, the crossing race harness, and the formal proofs with
their planted faults. For release 1.14 it runs the flow through global
placement with its checks, equivalence of the placed netlist with the
RTL, the early sign-off on the placed DEF, and the floorplan and scan
check with the planted faults of the floorplan and placed checks; for
release 1.13 the flow through global placement at 6.25 ns, equivalence
and the floorplan check; for release 1.15 the patched sources, the
bench, the four-state run from reset on the RTL with its faults, the
source sign-off, the proofs with their faults, the flow
through global placement, equivalence and the floorplan check.

The main targets are listed below. `doc/flow.rst` gives the stages
behind them. The targets of releases 1.0 to 1.12 (`make final`, `make
eco`, `make r13` to `make r112`, their checks and faults) stay in the
Makefile; those of releases 1.0 to 1.8 run at commit e05d292, those of
release 1.9 at commit c13da3b and those of releases 1.10 to 1.12 at
commit 6a621df. Release 1.3's final DEF, from which the frozen checks of
releases 1.13 and 1.15 start, is rebuilt at this commit by its own make
file (`make r113-frozen-start`), with release 1.3's ports, pins, pin
order and outline.

| Target | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make r113-src`, `make r113-synth`, `make r113` | the patched copy of releases 1.13 and 1.14 (release 1.10's patch chain and `eco/release_1_13`), its synthesis at 6.25 ns, and release 1.13 to GDS in `build/sense_dob/r113/final`, through its clock ECO (`make r113-floorplan`, `r113-place`, `r113-cts`, `r113-grt`, `r113-route`, `r113-clock` stop at each stage) |
| `make r114-synth`, `make r114` | the same copy synthesized at 7.142 ns, and release 1.14 to GDS in `build/sense_dob/r114/final` |
| `make r115-src`, `make r115-synth`, `make r115` | release 1.15's patched copy (release 1.12's chain and `eco/release_1_15`), its synthesis, and release 1.15 to GDS in `build/sense_dob/r115/final` |
| `make r114-placed`, `make r114-equiv`, `make r114-early`, `make check-floorplan-r114` | the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan and scan targets; the same with `r113` and `r115` |
| `make sim-r114`, `make sim-r113`, `make sim-r115` | every bench run four-state, with the internal latency and reset watch monitors (design.json's twelve and those of `tb/bench_runs.txt`), `sim-r113` at 6.25 ns |
| `make r114-bench-on-r110`, `make r113-bench-on-r111`, `make r115-bench-on-r112`, `make r110-bench-on-r19`, `make r19-bench-on-r18`, `make r112-bench-on-r17` | a release's bench on the RTL of the release that it mends or replaces, which must fail in each case of the mends; `make r113-known-misses` and `make r115-known-misses` run the two listed misses, which must fail as listed |
| `make reset-x-r113`, `make reset-x-r115`, `make reset-x-r113-fault`, `make reset-x-r115-fault` | the four-state run from reset (`tests/reset_x_tb.sv`, every input low) on the RTL of the copy of releases 1.13 and 1.14 and on release 1.15's, in which no control output may be unknown; the `-fault` targets leave `csr_bvalid`, then `csr_rvalid`, out of the core reset and must fail on that register (`doc/verification.rst`, section 18.3) |
| `make crossing-race`, `make crossing-race-attribute` | the four-state harness of a core reset at a request push, with and without its forces, on the request FIFO and the attribute FIFO |
| `make -j4 formal-r113`, `make -j4 formal-fault-r113` | the proofs on the copy of releases 1.13 and 1.14: the counters, FATAL, OVERFLOW, the owed count with fill beats, the record room with eight completion slots, the write buffer at 256 words, and the request crossing under a core reset and its ordering, with their planted faults (`doc/verification.rst`, sections 14 and 18); `formal-r115` and `formal-fault-r115` run them on release 1.15's copy at 512 words, with release 1.7's deep-buffer faults |
| `make signoff` | rebuilds releases 1.13, 1.14 and 1.15 to GDS and runs each one's whole sign-off with the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`); it refuses to start with less than 30 GB free and prints the build folder's size at its end |
| `make signoff-release RELEASE=1.14` | one release's; `RELEASE=1.14`, the default, `1.13` or `1.15` also points `make handoff`, `make reset-timing`, `make power-sources` and the other own checks at that release |
| `make handoff` | the release's hand-off views (GDS, LEF, netlist, and for each of the slow, typical and fast corners a SPEF, a Liberty model and both mode SDCs), with their checks |
| `make reset-timing`, `make clock-mux-pins`, `make cell-counts` | recovery and removal of every reset tree by domain, mode and corner after the sign-off run; the check that every data pin beside a clock comes from a port that each mode holds by case analysis; cell counts of the synthesized netlist and of the final layout by origin |
| `make stop-restart` | the stop-restart run on the RTL (`make stop-restart-netlist NETLIST=build/sense_dob/r114/final/sense_dob.v` on a final netlist, with `CORE_PERIOD=6.25` for release 1.13) |
| `make picture LAYOUT_DEF=build/sense_dob/r114/final/sense_dob.def LAYOUT_PNG=runs/layout_1_14.png` | the layout picture (with `RELEASE=1.15` for release 1.15's deeper macros) |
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
rows stand there; releases 1.9 to 1.15 meet the limit and have no row.
Release 1.3 places 49,143 instances, spares, their ties and fill apart,
against its target of 47,380 (`doc/spec.rst`, section 10.5).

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
