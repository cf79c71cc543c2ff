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

The picture shows release 1.5's routed block of run 14, the smaller
outline (1,855.81 x 1,329.90 um): the six buffer SRAMs in facing pairs near
the east edge (read buffer north), the two tracker SRAMs on the south edge
against the column, and the TopMetal1 supply straps. It is made by `make
picture LAYOUT_DEF=build/sense_dob/r15/final/sense_dob.def
LAYOUT_PNG=runs/layout_1_5.png`. `runs/congestion_1_5.png` is its
congestion at global routing and `runs/clock_tree_1_5.svg` its clock
trunks and tree levels. Release 1.4's layout of run 13, the 160 MHz grade
in the first outline, is `runs/layout_1_4.png` with
`runs/clock_tree_1_4.svg`, release 1.3's of run 12 `runs/layout_1_3.png`
with `runs/clock_tree_1_3.svg`, and release 1.0's of run 09
`runs/layout.png` with `runs/clock_tree.svg`.

## Status

The block is **signed off** in five releases, and release 1.3 is built
and checked with one target open. Release 1.5 (section Release 1.5), the
140 MHz grade in a smaller outline (die 14.2% smaller, 62% utilization at
the start), is the newest signed-off release; release 1.4 is the 160 MHz
grade, and release 1.2 stays the current 140 MHz one in the first
outline. Run 14, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a
clean clone of commit 527af02 from an empty build folder, ran in one go
in 2 h 23 min and left a build folder of 25 GB: it rebuilt releases 1.0
to 1.4 byte for byte and ended `SIGNOFF PASS` for 1.0, 1.1, 1.2 and 1.4
(29, 31, 31 and 31 checks) and `SIGNOFF OPEN` for 1.3, as in runs 12 and
13, and built release 1.5, which ended `SIGNOFF PASS` (31 checks) with
every own script passing; `signoff run --release` on release 1.5 ended
`SIGNOFF PASS` with 32 checks and nothing open. Run 13 had made release
1.4 the same way (`runs/13_release_1_4.rst`).
Release 1.3, a new layout of release 1.2's function for power and area,
passes 30 checks, power (73.66 mW against 75.1) and area (1,107,678 um2
against 1,113,900) among them, and its placed-instance target (49,143
against 47,380) stays open in `signoff/pending`. Run 12 had stopped when
the disk filled during release 1.2's sign-off; `make signoff` now refuses
to start with less than 30 GB free (`runs/13_release_1_4.rst`, section 1).
Release 1.2 was planned as a metal-only ECO and is a base-layer ECO
(section Release 1.2). Release 1.1 (run 10) is described below it; the
rest of this section is release 1.0's.

Run 09 ran `make signoff` on commit fcf2b4a
from an empty build folder at eight threads: synthesis, layout to GDS, the
whole sign-off run (`SIGNOFF PASS`, 29 checks passed and none open, the
die-area goal among its three goals, figures recorded in
`runs/signoff.csv`) and every one of the project's own sign-off scripts
passed. Its layout is identical to run 08's (same DEF and netlist), and
`runs/09_confirming_run.rst` records it. `signoff/pending` is empty. The
locked cell count of 64,000 is a ceiling on the synthesized netlist,
twice the requirements' estimate of 32,000, and the configuration holds
the netlist to 48,000 cells. The outline joined the locked limits at RTL
freeze as a goal on the die area (at most 2,880,000 um2).

**RTL freeze** is declared at commit bd7ac01, whose RTL is that of runs 06
to 09. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. The outline froze
with it: die 2,004.20 x 1,435.89 um, core 1,988.64 x 1,417.50 um, 53.1%
utilization at the start of placement.

Not run: the kit's density rules (the GDS has no fill, which the chip
adds), and pulse widths in a simulation with routed delays (the sign-off
command checks the Liberty minimum pulse widths statically). The kit's
extra DRC rules and a stricter antenna deck ran once as probes, outside
`make signoff`, and found no marker (`runs/08_leaf_groups.rst`).

## Release 1.0

Version 1.0 of the block is the layout and figures of run 09 (commit
fcf2b4a, RTL of commit bd7ac01). `signoff run signoff/sense_dob.toml
--release` on that layout ended `SIGNOFF PASS` with 30 checks passed, the
recorded figures among them, and nothing open
(`runs/release_excerpt.txt`). At a release of over 10,000 cells the
sign-off command leaves the kit's extra DRC rules out, and counts the
design bench alone for coverage and mutants.

The hand-off views are rebuilt from a clean checkout by `make signoff`
(which runs `make handoff` after the sign-off command) or by `make
handoff` once the layout exists. They are written into
`build/sense_dob/handoff`, and `doc/integration.rst` describes them.

| View | Files |
|---|---|
| Layout | `sense_dob.gds` |
| Abstract | `sense_dob.lef` (pins, obstructions, supply pins on TopMetal1) |
| Netlist | `sense_dob.v` |
| Parasitics | `sense_dob_slow.spef`, `sense_dob_typ.spef`, `sense_dob_fast.spef` |
| Timing models | `sense_dob_slow.lib`, `sense_dob_typ.lib`, `sense_dob_fast.lib` |
| Constraints | `sense_dob_func_CORNER.sdc` and `sense_dob_shift_CORNER.sdc` for each corner, reading no other file |

Closed: every target of the requirements in the table below, the
sign-off run and the project's own sign-off scripts, the stop-restart
run on the final netlist, and the hand-off views with their checks.

Not run, or open, with the reason:

- The kit's density rules, because the GDS carries no fill and the chip
  adds it.
- The kit's extra DRC rules in the release run, which leaves them out at
  this size. They ran once as a probe on run 07's GDS and found no marker.
- Pulse widths in a simulation with routed delays. The stop-restart run
  uses the cells' functional models, and the sign-off command checks the
  minimum pulse widths statically.
- Removal on the reset paths that start at a port (the shift mode and
  the eight watch registers), since the ports are asynchronous and their
  hold checks are waived. Recovery is timed on them.
- The two surviving mutants (`doc/verification.rst`, section 4), which
  change nothing that the interface reference specifies.
- The internal latency and reset-watch monitors run in the four-state
  runs and the sign-off command's coverage check, but not in its mutant
  check or on netlists, where there is nothing to bind them to.

## Release 1.1

Release 1.1 is release 1.0 with one change to the register map, made as a
functional ECO on release 1.0's routed database. A review of the register
map found that ERR_CORR_COUNT, ERR_UNC_COUNT and the three RESYNC_COUNT
bytes saturate silently (finding RM-1 in `doc/design_review.rst`), so
IRQ_STATUS bit 7, COUNT_SAT (W1C), is now set whenever a counter drops an
event, IRQ_ENABLE bit 7 (reset 0) enables it onto `csr_irq`, and ID reads
0x5D0B0101, whose lowest byte is the revision. `doc/interface.rst`,
section 8, gives the fields and the same-cycle outcomes. Its layout and
figures are those of run 10 (commit d7bc34a), recorded in
`runs/10_release_1_1_eco.rst`.

Release 1.0's sources and scripts stay as they were, so the flow still
rebuilds release 1.0 byte for byte. The RTL and bench changes are the
patches in `eco/release_1_1/`, which make applies to a copy of the
sources under `build/sense_dob/eco/src`. From a clean checkout:

| Command | Builds |
|---|---|
| `make final` | release 1.0: synthesis, layout and GDS from `rtl/`, in `build/sense_dob/final` |
| `make eco` | release 1.1: the patched copy, its synthesis, the check that release 1.0's database, DEF and netlist match `eco/release_1_1/start.sha256`, the patch (`flow/eco_patch.tcl`) with its equivalence check, repair of the touched nets, incremental routing, fill and GDS, in `build/sense_dob/eco/final` |
| `make signoff` | both, each with the whole sign-off run and the project's own checks |
| `make handoff RELEASE=1.1` | release 1.1's hand-off views in `build/sense_dob/eco/handoff` |

`signoff run signoff/sense_dob_eco.toml` is release 1.1's sign-off. It
includes the same locked limits, and its `[frozen]` table starts from
release 1.0's final DEF and keeps ports, pins, pin order, outline,
placement and the clock trees. Its exceptions are the eleven gates that
the patch removes, the three new registers with their clock branch, and
the 25 spare flops, which the clock-tree comparison counts as new sinks
although their clocks are tied low.

In run 10 the sign-off command ended `SIGNOFF PASS` on release 1.1 with
31 checks passed, frozen, equiv, rtl, the goals and three planted faults
of the new logic among them, in both modes and at every corner, and every
own script passed: clock trees, reset timing, outline, TopMetal2, scan
shift, the four-state run from reset, the clock multiplexer pins, the
spare check and the hand-off views. `signoff run
signoff/sense_dob_eco.toml --release` then passed with 32 checks, the
record among them, and nothing open (`runs/release_1_1_excerpt.txt`,
`runs/signoff_excerpt_1_1.txt`). The stop-restart run on release 1.1's
final netlist gave release 1.0's counts
(`runs/stop_restart_1_1_excerpt.txt`).

| ECO figure | Value |
|---|---|
| cells_added | 398 (46 by the patch, 2 by repair, 270 spares and 80 ties) |
| cells_removed | 11 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 338 |
| spare cells | 270 in 11 clusters at the configuration registers, voter, merge window and memory manager, with 80 ties (`doc/spec.rst`, section 8.3) |
| scan | the new registers in chain 0 (752 to 755 flops), every chain shifts |

Every ECO target of `doc/spec.rst`, section 8.2, was met; the run record
gives each figure beside its target. Release 1.1's hand-off views are the
same set of files as release 1.0's, written by `make handoff RELEASE=1.1`.

Not run, or open, with the reason:

- The items not run for release 1.0 (density and extra DRC rules, pulse
  widths with routed delays, removal on port-released reset paths) stand
  for release 1.1 too.
- The mutant check's draw falls nowhere in the new logic; three faults of
  it are planted in the sign-off configuration and fail the bench.
- A collector window that crosses a counter's maximum from below is not
  tested at a known count, and a read beat with two corrected fields
  counts once in the RTL and twice in the model, which the interface
  reference leaves open (`doc/verification.rst`, section 5).
- The bench drops test=mixed with seed 3 for test=count_sat, because the
  sign-off command takes at most twelve runs.

## Release 1.2

Release 1.2 is release 1.1 with one change to the counters, made as a
base-layer ECO on release 1.1's routed database. Release 1.1's
verification found that a read beat with a corrected data word and a
corrected control field counted once in ERR_CORR_COUNT, though they are
two codewords and ERR_UNC_COUNT counts a beat with both uncorrectable
twice (finding RM-2 in `doc/design_review.rst`). ERR_CORR_COUNT now
counts each corrected codeword: the read buffer owes the second count and
settles it in a cycle without a corrected event, launching no read while
one is owed, so a stream of such beats loses nothing. IRQ_STATUS bit 2
and ERR_INFO behave as in release 1.1, and ID reads 0x5D0B0102.
`doc/interface.rst`, section 8, gives when each count shows. Its layout
and figures are those of run 11 (commit ff57fce), recorded in
`runs/11_release_1_2_eco.rst`.

**It is not metal-only.** The fix was first built on release 1.1's spare
cells, changing five masks (Metal1 to Metal3, Via1 and Via2) with every
other net held, and it passed the frozen check with those layers open.
It missed setup by 0.976 ns, because the owed count needs two flags that
are computed at the decoder output, and the nearest spare lies 480 um
from it; the taps slowed existing paths too. So release 1.2 is made in
new cells with release 1.1's method, and changes the base layers under
them and Metal1 to Metal5 with Via1 to Via4; TopMetal1, TopMetal2 and
the supply grid are unchanged. `doc/spec.rst`, section 9, gives the shape
weighed, the shortfall, the mask plan and the revised spare plan.

Releases 1.0 and 1.1 stay rebuildable from their own sources and
patches. The RTL and bench changes of release 1.2 are the patches in
`eco/release_1_2/`, applied after release 1.1's to a copy under
`build/sense_dob/eco2/src`. From a clean checkout:

| Command | Builds |
|---|---|
| `make final` | release 1.0, in `build/sense_dob/final` |
| `make eco` | release 1.1, in `build/sense_dob/eco/final` |
| `make eco2` | release 1.2: the patched copy, its synthesis, the check that release 1.1's database, DEF and netlist match `eco/release_1_2/start.sha256`, the rewired patch (`scripts/eco_rewire.py`, `flow/eco2_base.tcl`) with its equivalence check, repair, routing, fill and GDS, in `build/sense_dob/eco2/final` |
| `make eco2-metal` | the metal-only trial, up to its fill database (not signed off) |
| `make signoff` | all releases (four since release 1.3), each with the whole sign-off run and the project's own checks |
| `make handoff RELEASE=1.2` | release 1.2's hand-off views in `build/sense_dob/eco2/handoff` |

`signoff run signoff/sense_dob_eco2.toml` is release 1.2's sign-off. It
includes the same locked limits, and its `[frozen]` table starts from
release 1.1's final DEF and keeps ports, pins, pin order, outline,
placement and the clock trees. Its exceptions are the old driver of
read-data bit 1, which the patch leaves without a load, and the two new
registers with their clock branch.

In run 11 the sign-off command ended `SIGNOFF PASS` on release 1.2 with
31 checks passed, frozen, equiv, rtl, the goals and seven planted faults
of the new logic among them, in both modes and at every corner, and every
own script passed: clock trees, reset timing, outline, TopMetal2, scan
shift, the four-state run from reset, the clock multiplexer pins, the
spare check and the hand-off views. Releases 1.0 and 1.1 were rebuilt
byte for byte in the same run and passed as before (29 and 31 checks).
`signoff run signoff/sense_dob_eco2.toml --release` then passed with
32 checks, the record among them (`runs/release_1_2_excerpt.txt`, `runs/signoff_excerpt_1_2.txt`).
Against release 1.1, setup slack fell by at most 0.5 ps and hold slack by
at most 0.2 ps at any mode and corner, and the patch's own endpoints have
+0.641 ns of setup (slow) and +0.156 ns of hold (fast). The stop-restart
run on release 1.2's final netlist gave the counts of releases 1.0 and
1.1 (`runs/stop_restart_1_2_excerpt.txt`).

| ECO figure | Value |
|---|---|
| cells_added | 45 (22 by the patch, 29 by repair, 6 copied gates taken out by repair) |
| cells_removed | 1 (the old driver of read-data bit 1) |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 77 |
| masks changed | the base layers under the new cells, Metal1 to Metal5 and Via1 to Via4; TopVia1 to TopMetal2 unchanged (`scripts/layer_changes.py`) |
| spare cells | all 270 and their 80 ties of release 1.1 kept, tied and open (`make check-spares-eco2`) |
| scan | the new registers in chain 1 (752 to 754 flops), every chain shifts |

Every ECO target of `doc/spec.rst`, section 9.5, was met; the run record
gives each figure beside its target.

Not run, or open, with the reason:

- Release 1.2 is a base-layer ECO, not the metal-only change that was
  planned, for the spare shortfall above.
- The items not run for release 1.0 (density and extra DRC rules, pulse
  widths with routed delays, removal on port-released reset paths) stand
  for release 1.2 too.
- The mutant check's draw falls nowhere in the new logic; seven faults of
  it are planted in the sign-off configuration and fail the bench. One
  fault, reads launched while a count is owed, passes every bench run,
  because the ports cannot place the beats that would overflow the owed
  count; the formal proof covers it (`doc/verification.rst`, sections 6
  and 7).
- Launches paused by an owed count delay later read data by two to six
  core cycles; no bench run measures that delay against a limit, since
  the requirements give none for it.

## Release 1.3

Release 1.3 is release 1.2's function laid out anew, from the floorplan
to the GDS, for less power and area, in release 1.2's die and core outline
with its pins and pin order, so that the chip takes it in place of
release 1.2. Its netlist is release 1.2's resynthesized netlist: the RTL,
the bench and the model are release 1.2's, ID reads 0x5D0B0102, and
release 1.3 is told apart by its sums and hand-off views. The bench is
held fixed by the lock (`tb/`, the model and the bench patches of releases
1.1 and 1.2 have equal copies there). Its layout and figures are those of
run 12 (commit 04c324b), recorded in `runs/12_release_1_3.rst`.

**What changed and why.** `make breakdown RELEASE=1.2` split release
1.2's 83.46 mW and 52,648 instances by class (`doc/spec.rst`, section
10.2): the clock tree took 22.55 mW, because release 1.0's tree cloned each
bank's clock gate beside every group of eight registers (1,248 gates, all
sinks of the free-running tree); 3,208 ties, half of them one a pin at the
SRAMs; and 9,674 repair buffers. Release 1.3 (`flow/config_1_3.mk`):

- hangs up to four leaves on each clock gate, cloning a gate only where
  its bank has more leaves or its net would pass 32 fF, with leaves sized
  by their spread and the first level on sg13g2_buf_8
  (`flow/clock_tree_1_3.tcl`); the trunks, levels and gate nets route on
  Metal4 and Metal5 and the clk_core trunks buffer every 1,400 um, which
  won back the time that lighter drivers cost;
- shares the ties of SRAM pins after the last repair, eight within 40 um
  (`flow/share_ties.tcl`);
- repairs only failing paths at global routing, then recovers power on
  paths with slack (`flow/post_grt_1_3.tcl`, `tools/grt_repair_1_3.tcl`);
- places the revised spare set, with two clusters at the read buffer's
  decoder output and Metal2 and Metal3 routing kept off the clusters
  (`flow/pre_grt_1_3.tcl`, `flow/spares_1_3.txt`).

| Figure | Release 1.2, run 11 | Release 1.3, run 12 | Target |
|---|---|---|---|
| power_mw (sign-off workload, typical corner) | 83.46 mW | 73.66 mW (-11.7%) | at most 75.1 |
| clock tree power (gates, buffers, nets) | 22.55 mW | 13.40 mW | |
| cell_area_um2 | 1,172,540 um2 | 1,107,678 um2 (-5.5%) | at most 1,113,900 |
| placed instances, spares, their ties and fill apart | 52,648 | 49,143 (-6.7%) | at most 47,380: **missed** |
| clock gates, clock tree buffers | 1,248, 2,262 | 887, 1,958 | |
| repair buffers, hold buffers, ties | 9,674, 852, 3,208 | 7,971, 782, 1,823 | |
| clock gating efficiency | 71.0% | 71.0% | |
| spares and ties | 270 and 80 in 11 clusters | 318 and 94 in 13 clusters | revised plan |

| Command | Builds |
|---|---|
| `make r13` | release 1.3: release 1.2's patched copy and its synthesis, then the layout variant `r13` from floorplan to GDS, in `build/sense_dob/r13/final` |
| `make signoff` | all releases (four at release 1.3, five since release 1.4), each with the whole sign-off run and the project's own checks |
| `make signoff-release RELEASE=1.3` | release 1.3 alone, the same way |
| `make handoff RELEASE=1.3` | release 1.3's hand-off views in `build/sense_dob/r13/handoff` |
| `make breakdown RELEASE=1.3` | power, instances and area by class, after the sign-off run |
| `make r13-probe` | the pin-access probe on release 1.3's placed spares |

`signoff run signoff/sense_dob_r13.toml` is release 1.3's sign-off. It
includes the same locked limits, the power, area and instance targets as
goals, and a `[frozen]` table that starts from release 1.2's final DEF and
keeps ports, pins, pin order and outline (placement and clock trees are
new). equiv and rtl compare against release 1.2's resynthesized netlist.

In run 12 the sign-off command ended `SIGNOFF OPEN` on release 1.3: 30
checks passed, frozen, equiv, rtl, gatesim, the power and area goals and
the seven planted faults among them, in both modes and at every corner,
and one is open, the placed-instance goal. Every own script passed:
clock trees (clk_core 2.687 ns insertion and 0.421 ns skew, clk_mem 2.362
and 0.294 ns), reset timing, outline, TopMetal2, scan shift, the
four-state run from reset, the clock multiplexer pins, the spare check and
the hand-off views (`runs/signoff_excerpt_1_3.txt`). `signoff run
signoff/sense_dob_r13.toml --release`, where nothing may be open, ends
`SIGNOFF FAIL` with 31 checks passed, the record among them, and the
goals check failing on that goal alone (`runs/release_1_3_excerpt.txt`). The stop-restart run on release 1.3's
final netlist gave release 1.2's counts with no pulse violation
(`runs/stop_restart_1_3_excerpt.txt`), and the spare probe found 12 spare
outputs of 318 without access and every input reachable
(`runs/spare_probe_1_3.txt`). The breakdowns of both releases are
`runs/breakdown_1_2.txt` and `runs/breakdown_1_3.txt`.

Not run, or open, with the reason:

- **Placed instances** are 49,143 against the target of 47,380
  (`signoff/pending`): the registers, logic gates and port buffers are the
  netlist's, and the 7,971 repair buffers left are set by the kit's fan-out
  limit of 8 and the slew limits at placement. Three further attempts
  (placement's buffers left out, flop-reset ties shared, synthesis buffers
  removed) did not lower it (`doc/spec.rst`, section 10.5). So
  `signoff run --release` on release 1.3 ends `SIGNOFF FAIL` on that goal
  alone.
- The RTL is unchanged: the clock gating efficiency stays 71.0%, and the
  register clock pins take a quarter of the power (`doc/spec.rst`,
  section 10.4).
- 12 spare outputs of 318 have no router access in the probe; every spare
  input has. The keep-outs are capacity cuts of global routing, not hard
  blockages.
- The items not run for release 1.0 (density and extra DRC rules, pulse
  widths with routed delays, removal on port-released reset paths) stand
  for release 1.3 too.

## Release 1.4

Release 1.4 is the 160 MHz speed grade: release 1.2's function (ID
0x5D0B0102, release 1.2's resynthesized netlist, as release 1.3's) laid
out anew from release 1.3's flow and closed with clk_core at 6.25 ns, in
the die, core outline, pins and pin order of releases 1.2 and 1.3, so that
the chip takes it in their place. The bench, the model and the bench
patches are the locked ones. Its layout and figures are those of run 13
(commit 06d41c4), recorded in `runs/13_release_1_4.rst`.

| Clock | Releases 1.0 to 1.3 | Release 1.4 |
|---|---|---|
| clk_core | 7.142 ns (140 MHz) | 6.25 ns (160 MHz) |
| clk_cfg (divide-by-2) | 14.284 ns | 12.5 ns (80 MHz) |
| clk_mem | 8.0 ns (125 MHz) | 8.0 ns |
| clk_scan | 40 ns (25 MHz) | 40 ns |

One set of constraint files serves both grades: `constraints/functional.sdc`
takes the clk_core period from `CORE_PERIOD` in the environment, 7.142 ns
where it is unset, so releases 1.0 to 1.3 read exactly as before. Release
1.4's layout, its sign-off modes (`signoff/sense_dob_r14.toml`) and every
make run with `RELEASE=1.4` set it to 6.25. The locked uncertainty floors
(0.215 and 0.429 ns) and port budgets (3.2 and 7.8 ns) lie above 3% and
the requirements' shares at the new periods, and they bind
(`doc/spec.rst`, section 11.2).

**What failed and what fixed it.** Release 1.3's layout timed at 6.25 ns
(`make paths RELEASE=1.3 PATHS_PERIOD=6.25`) missed setup at 369 endpoints,
all at the slow corner: the SRAM read (-0.474 ns, 77 endpoints), the
vote-then-merge loop (-0.382 ns, 165), port paths (-0.338 ns, 57) and
others (-0.223 ns, 70); crossings and reset release met. Release 1.4
(`flow/config_1_4.mk`):

- runs every repair and the power recovery at 6.25 ns, which closes the
  loop, port and other paths, whose cells release 1.3's power recovery had
  downsized; the logic and the RTL are unchanged;
- places every register that takes an SRAM's read data at the macro's
  output pin and holds it there through global placement, so that no
  buffer stands between (`flow/sram_capture.tcl`);
- hangs each macro's clock at its tree's tap and delays it to 0.1 ns
  ahead of the registers that take its read data (`flow/clock_tree_1_3.tcl`
  with `macro_clock_tap`, `flow/post_cts.tcl` with `macro_capture_lead`),
  where release 1.3's macro clocks came 0.29 ns after them.

| Figure | Release 1.3, run 12 (140 MHz) | Release 1.4, run 13 (160 MHz) | Target |
|---|---|---|---|
| clk_core period | 7.142 ns | 6.25 ns | at most 6.25 (goal) |
| setup slack, func, slow / typical / fast | +0.418 / +1.787 / +2.492 ns | +0.093 / +1.215 / +1.759 ns | at least 0 |
| hold slack, fast corner, func / shift | +0.083 / +0.035 ns | +0.078 / +0.017 ns | at least 0 |
| worst class at 6.25 ns | SRAM read, -0.474 ns | SRAM read, +0.093 ns | |
| clk_core insertion and skew | 2.687 and 0.421 ns | 2.669 and 0.401 ns | at most 2.7 and 0.6 |
| clk_mem insertion and skew | 2.362 and 0.294 ns | 2.361 and 0.274 ns | at most 2.7 and 0.6 |
| recovery, clk_core, slow | +1.093 ns in 7.142 | +0.831 ns in 6.25 | at least 0 in one period |
| power_mw (sign-off workload) | 73.66 mW | 75.71 mW | at most 83.45 (goal) |
| cell_area_um2 | 1,107,678 um2 | 1,123,034 um2 | at most 1,163,000 (goal) |
| placed instances, spares, their ties and fill apart | 49,143 | 50,700 | recorded |
| repair, hold buffers, ties | 7,971, 782, 1,823 | 9,131, 895, 1,835 | |
| clock gates, clock tree buffers | 887, 1,958 | 932, 1,962 | |
| stop-restart run | 17,680 cycles, 0 violations | 18,285 cycles at 6.25 ns, 0 violations | |

| Command | Builds |
|---|---|
| `make final`, `make eco`, `make eco2`, `make r13` | releases 1.0, 1.1, 1.2 and 1.3 at 140 MHz, in `build/sense_dob/final`, `eco/final`, `eco2/final` and `r13/final` |
| `make r14` | release 1.4 at 160 MHz: release 1.2's patched copy and its synthesis, then the layout variant `r14` at 6.25 ns from floorplan to GDS, in `build/sense_dob/r14/final` |
| `make r14-design` | release 1.4's design description, release 1.2's with clk_core at 6.25 ns, which the sign-off bench runs take as their period |
| `make signoff` | all five releases, each with the whole sign-off run and the project's own checks |
| `make signoff-release RELEASE=1.4` | release 1.4 alone, the same way, every own script at the grade's periods |
| `make handoff RELEASE=1.4` | release 1.4's hand-off views, whose constraints carry 6.25 ns, in `build/sense_dob/r14/handoff` |
| `make breakdown RELEASE=1.4` | power, instances and area by class and by clock domain |
| `make paths RELEASE=1.4` | the sign-off layout's endpoints below `PATHS_SLACK` by path class at `PATHS_PERIOD` |

`signoff run signoff/sense_dob_r14.toml` is release 1.4's sign-off. It
includes the locked limits, sets `CORE_PERIOD` = 6.25 in both modes, holds
the grade's periods by goals on the recorded figures (period_clk_core_ns
at most 6.25, period_clk_mem_ns at most 8.0, period_clk_scan_ns at most
40), holds power and area by goals, records the placed instances, and has
a `[frozen]` table that starts from release 1.3's final DEF and keeps
ports, pins, pin order and outline. equiv and rtl compare against release
1.2's resynthesized netlist. In run 13 it ended `SIGNOFF PASS` (31 checks passed, the record written),
in both modes at every corner, and `signoff run --release` ended `SIGNOFF
PASS` with 32 checks passed, the record (20 figures) among them, and
nothing open (`runs/release_1_4_excerpt.txt`). Every own script passed at the grade's periods
(`runs/signoff_excerpt_1_4.txt`). The breakdowns of releases 1.3 and 1.4
are `runs/breakdown_1_3.txt` and `runs/breakdown_1_4.txt`. Release 1.4's
hand-off views (`build/sense_dob/r14/handoff`) belong to the 160 MHz grade
alone: their constraints carry clk_core at 6.25 ns, and the slow timing
model's minimum period on clk_core is 6.160 ns; the views of releases 1.0
to 1.3 belong to the 140 MHz grade (`doc/integration.rst`, section 9).

Not run, or open, with the reason:

- Margins are thin: 0.093 ns of setup on the SRAM read, 0.017 ns of hold
  in shift mode at the fast corner. The macro clocks are set on estimated
  wires after the clock step and are not adjusted again after routing.
- The stop-restart run at 6.25 ns checked 6,270 beats against release
  1.3's 7,141 at 7.142 ns, since its schedule counts core cycles while
  the memory clock paces the traffic (traced for release 1.5, section
  Release 1.5).
- The items not run for release 1.0 (density and extra DRC rules, pulse
  widths with routed delays, removal on port-released reset paths) stand
  for release 1.4 too. Release 1.3's open instance target stays open for
  release 1.3; release 1.4 has no instance goal.

## Release 1.5

Release 1.5 is the smaller outline, for a smaller member of the processor
family: release 1.2's function (ID 0x5D0B0102, release 1.2's
resynthesized netlist, as releases 1.3 and 1.4 use it) at the 140 MHz
grade, laid out anew at 62% utilization at the start instead of 53%. It
keeps release 1.3's ports, and each pin keeps its edge and its order
along the edge, but the pins stand at new places on the shorter edges.
The bench, the model and the bench patches are the locked ones. Its
layout is that of commit 527af02, rebuilt in run 14
(`runs/14_release_1_5.rst`), and `doc/spec.rst`, section 12, is its plan.

| Outline | Release 1.3 | Release 1.5 |
|---|---|---|
| Die | 2,004.20 x 1,435.89 um, 2,877,811 um2 | 1,855.81 x 1,329.90 um, 2,468,043 um2 (-14.2%) |
| Core | 1,988.64 x 1,417.50 um | 1,840.32 x 1,311.66 um |
| Utilization at the start, final | 53.2%, 63.3% | 62.2%, 73.8% |
| Two-port column, from the west edge of the core | 1,061.8 um | 960.6 um |
| East strip, band above the column | 224.0 um, 347.9 um | 176.9 um, 242.0 um |
| Tracker pair | centred under the window | against the column, an 89.7 um slot at the west edge |

**How it closed.** The floorplan keeps release 1.3's order of the data
flow and derives its sizes again for the smaller core
(`flow/macros_1_5.tcl`). Six trials were judged at global routing
(`doc/spec.rst`, section 12.7):

- the stock macro step's 40 um soft ring took 15% of the placer's free
  area, so it is cut to the macros' halo, with the channels kept free by
  soft blockages of their own;
- the merge window's address compares are the densest wiring, so the
  placer's swelling aims at 90% of the routing capacity;
- trial 5 passed every sign-off check but the record, which it did not
  write, with an IR drop of 1.74% in a 45 um slot west of the tracker
  macros that no VDD strap crossed; the tracker pair now stands
  against the column, and the one slot left at the west edge is wider
  than a strap pitch (0.17% in the final layout).

| Figure | Release 1.3, run 12 | Release 1.5, run 14 | Target |
|---|---|---|---|
| setup slack, func, slow / typical / fast | +0.418 / +1.787 / +2.492 ns | +0.508 / +1.840 / +2.532 ns | at least 0 |
| hold slack, fast corner, func / shift | +0.083 / +0.035 ns | +0.089 / +0.028 ns | at least 0 |
| clk_core insertion and skew | 2.687 and 0.421 ns | 2.664 and 0.501 ns | at most 2.7 and 0.6 |
| clk_mem insertion and skew | 2.362 and 0.294 ns | 2.357 and 0.299 ns | at most 2.7 and 0.6 |
| IR drop, VDD / VSS | 0.158% (VDD) | 0.17% / 0.08% | at most 3% |
| global routing, gcell edges over the adjusted capacity | 6, each with free tracks | 10, each with free tracks | no overflow |
| die_area_um2 | 2,877,811 | 2,468,043 | at most 2,468,100 (goal) |
| power_mw (sign-off workload) | 73.66 mW | 73.07 mW | at most 75.1 (goal) |
| cell_area_um2 | 1,107,678 um2 | 1,104,128 um2 | at most 1,130,000 (goal) |
| placed instances, spares, their ties and fill apart | 49,143 | 48,902 | recorded |
| repair, hold buffers, ties | 7,971, 782, 1,823 | 7,751, 799, 1,774 | |
| spare probe, outputs without access | 12 | 9, every input reached | at most 12 |
| stop-restart run | 17,680 cycles, 7,141 beats, 0 violations | 17,680 cycles, 7,141 beats, 0 violations | |

| Command | Builds |
|---|---|
| `make r15` | release 1.5: release 1.2's patched copy and its synthesis, then the layout variant `r15` from floorplan to GDS, in `build/sense_dob/r15/final` |
| `make signoff-release RELEASE=1.5` | release 1.5 alone with the sign-off run and every own script |
| `make check-floorplan-r15` | release 1.5's placed design against the floorplan and scan targets at 62% (CI) |
| `make congestion-picture-r15` | `runs/congestion_1_5.png`, the congestion at global routing |
| `make r15-probe` | the spare pin-access probe on the final layout |
| `make handoff RELEASE=1.5` | release 1.5's hand-off views, whose LEF has the new size and pins, in `build/sense_dob/r15/handoff` |

`signoff run signoff/sense_dob_r15.toml` is release 1.5's sign-off. It
includes the locked limits and release 1.5's own feed points
(`signoff/power_sources_1_5.toml`), holds the die area, power and area by
goals, records the placed instances, and has a `[frozen]` table that
starts from release 1.3's final DEF and keeps ports and pin order; pin
shapes and the outline change by design, and the configuration says so.
equiv and rtl compare against release 1.2's resynthesized netlist. It ends
`SIGNOFF PASS` (31 checks) in both modes at every corner, and every own
script passes, the outline check at 62% (`runs/signoff_excerpt_1_5.txt`);
`signoff run --release` ends `SIGNOFF PASS` with nothing open
(`runs/release_1_5_excerpt.txt`). The breakdowns are
`runs/breakdown_1_3.txt` and `runs/breakdown_1_5.txt`, the class table
`runs/paths_1_5.txt`. The integration notes (`doc/integration.rst`,
section 10) say which views belong to which outline and grade.

The stop-restart run at 6.25 ns (release 1.4) checked fewer beats than at
7.142 ns because its schedule counts core cycles while the memory clock
paces the traffic: it simulated 114,278 ns and 14,284 memory cycles
against 126,267 ns and 15,783, at 0.439 and 0.452 beats a memory cycle
(`doc/verification.rst`, section 10). The traffic was sustained, the feed
at its cap of 24 open transactions for 98% of the free-running time, but
below the block's full rate.

Not run, or open, with the reason:

- The congestion picture is OpenROAD's global route of the placement,
  since the layout tool draws no map; the layout tool's own route left 10
  gcell edges over their adjusted capacity, each with free tracks.
- clk_core skew rose from 0.421 to 0.501 ns, within its target: the
  clk_cfg branch, balanced on estimated wires after the clock step and not
  again after routing, ends 0.172 ns before clk_core's mean arrival
  against 0.090 ns in release 1.3; why by more was not traced further.
- The stop-restart schedule still counts core cycles and sets no floor on
  beats per memory cycle; timing it in nanoseconds would change the
  recorded counts of releases 1.0 to 1.4.
- The items not run for release 1.0 (density and extra DRC rules, pulse
  widths with routed delays, removal on port-released reset paths) stand
  for release 1.5 too. Release 1.3's open instance target stays open for
  release 1.3; release 1.5 has no instance goal.

## Targets and results

The targets are the requirements', and each figure names the run that made
it. Run 09 is the confirming run of commit fcf2b4a, whose layout is run
08's, and its figures are release 1.0's. Release 1.1's come from run 10,
its sign-off run, its own scripts and `make sim-eco`, and release 1.2's
from run 11 and `make sim-eco2`, release 1.3's from run 12 (its
sign-off run, own scripts and the stop-restart run on its netlist), and
release 1.4's, at 6.25 ns, from run 13 (the same), and release 1.5's
from run 14 (the same);
"frozen" marks what the frozen check
held to the release before. "Bench" figures come from the sign-off command's bench in that run
and from `make sim` on the same commit. Runs are recorded under `runs/`
(table in `runs/table.rst`).

| Target | Required | Release 1.0 | Run | Release 1.1, run 10 | Release 1.2, run 11 | Release 1.3, run 12 | Release 1.4 (160 MHz), run 13 | Release 1.5 (smaller outline), run 14 |
|---|---|---|---|---|---|---|---|---|
| Sustained full-strobe writes, memory port | at least 1000 MB/s | 1000 MB/s | 09 (bench, test=workload) | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s (bench at 6.25 ns) | 1000 MB/s |
| Single-beat writes, memory port | 1000 MB/s | 1000 MB/s | 09 (bench, test=single_stream) | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s | 1000 MB/s |
| Agreeing beat, port handshake to write-buffer SRAM write | at most 7 core cycles, back-pressure aside | 6 (5 with no late replica) | `make sim` on fcf2b4a, test=vote | 6 (5 with no late replica), `make sim-eco` | 6 (5 with no late replica), `make sim-eco2` | as 1.2 (same RTL, `make sim-eco2`) | as 1.2 in core cycles (same RTL; the latency monitors' bench ran at 6.25 ns in sign-off) | as 1.2 (same RTL, `make sim-eco2`) |
| Disagreement to `lock_resync_req` | at most 5 core cycles | 5 (goal `bench_max_resync_cycles`) | 09 (bench), `make sim` | 5 | 5 | 5 | 5 | 5 |
| Logic cells (buffers and ties aside) | about 32,000, at most 48,000 | 35,129 (36,727 synthesized cells, 52,567 placed instances) | 09 | 35,597 in the resynthesized netlist; the layout gained 39 gates and 3 registers and lost 11 gates (52,954 placed instances with 350 spare cells and ties) | 35,623 in the resynthesized netlist; the layout gained 22 cells by the patch and 29 by repair, less 6 that repair took out, and lost 1 gate (52,998 placed instances) | 35,623, release 1.2's resynthesized netlist (49,555 placed instances with 318 spare cells and 94 ties; 49,143 without) | 35,623, release 1.2's resynthesized netlist (51,112 placed instances with 318 spare cells and 94 ties; 50,700 without) | 35,623, release 1.2's resynthesized netlist (49,314 placed instances with 318 spare cells and 94 ties; 48,902 without) |
| Queue depth | 6 to 10, planned at 8 | 10 | 01 | 10 | 10 | 10 | 10 | 10 |
| Setup uncertainty, 3% of each period | 0.214 / 0.240 / 0.429 / 1.200 ns | 0.215 / 0.240 / 0.429 / 1.200 ns on clk_core / clk_mem / clk_cfg / clk_scan | 09 (sdc check) | as 1.0 | as 1.0 | as 1.0 | 0.215 / 0.240 / 0.429 / 1.200 ns: 3% of 6.25 and 12.5 ns lies below the locked floors, which bind | as 1.0 |
| Hold uncertainty | 50 ps | 50 ps on every clock | 09 (sdc check) | as 1.0 | as 1.0 | as 1.0 | as 1.0 | as 1.0 |
| On-chip variation | 5% | derates 0.95 early, 1.05 late | 09 (sdc check) | as 1.0 | as 1.0 | as 1.0 | as 1.0 | as 1.0 |
| Replica port budget | 3.2 ns (45%) | 3.2 ns in and out against clk_core (0.5 ns input minimum) | 09 (sdc check) | as 1.0 | as 1.0 | as 1.0 | 3.2 ns: 45% of 6.25 ns is 2.81, the locked 3.2 binds | as 1.0 |
| Memory port budget | 3.2 ns (40%) | 3.2 ns in and out against clk_mem (0.5 ns input minimum) | 09 (sdc check) | as 1.0 | as 1.0 | as 1.0 | as 1.0 (clk_mem unchanged) | as 1.0 |
| AXI4-Lite budget | 7.8 ns (55%) | 7.8 ns in and out against clk_cfg (0.5 ns input minimum) | 09 (sdc check) | as 1.0 | as 1.0 | as 1.0 | 7.8 ns: 55% of 12.5 ns is 6.875, the locked 7.8 binds | as 1.0 |
| Setup slack at placement, clk_core / clk_mem / clk_cfg | no worse than -0.36 / -0.40 / -0.71 ns | -0.16 / +0.14 / +2.22 ns | 03 | not placed again | not placed again | placed anew; not measured at placement, trials judged to GDS | placed anew; judged after the clock step on estimated wires, worst +0.066 ns (SRAM read) | placed anew; judged at global routing, where the repair's worst slack was +0.114 to +0.213 ns in six trials |
| Setup slack, routed, func, slow / typical / fast | at least 0 | +0.414 / +1.761 / +2.475 ns | 09 | +0.409 / +1.761 / +2.475 ns | +0.409 / +1.761 / +2.475 ns | +0.418 / +1.787 / +2.492 ns | +0.093 / +1.215 / +1.759 ns at 6.25 ns | +0.508 / +1.840 / +2.532 ns |
| Setup slack, routed, shift, slow corner | at least 0 | +24.41 ns | 09 | +24.41 ns | +24.41 ns | +24.54 ns | +24.84 ns | +24.83 ns |
| Hold slack, routed, fast corner, func / shift | at least 0 | +0.100 / +0.044 ns | 09 | +0.100 / +0.044 ns | +0.100 / +0.044 ns | +0.083 / +0.035 ns | +0.078 / +0.017 ns | +0.089 / +0.028 ns |
| Recovery / removal, clk_core and clk_cfg, func, slow / fast | at least 0 | +1.238 / +1.758 ns, +4.634 / +0.687 ns | 09 (`make reset-timing`) | +1.237 / +1.759 ns, +4.634 / +0.687 ns | +1.236 / +1.759 ns, +4.633 / +0.687 ns | +1.093 / +1.617 ns, +4.658 / +0.525 ns | +0.831 / +1.505 ns, +3.930 / +0.547 ns | +1.396 / +1.611 ns, +4.681 / +0.535 ns |
| Recovery / removal, clk_mem, func, slow / fast | at least 0 | +1.752 / +2.028 ns, +5.305 / +0.732 ns | 09 (`make reset-timing`) | +1.752 / +2.028 ns, +5.305 / +0.732 ns | +1.752 / +2.028 ns, +5.305 / +0.732 ns | +1.411 / +1.524 ns, +5.290 / +0.535 ns | +1.462 / +1.460 ns, +5.358 / +0.504 ns | +2.860 / +1.159 ns, +5.897 / +0.392 ns |
| Recovery, shift (synchronizers bypassed), slow, core / memory | at least 0 | +34.79 / +34.25 ns, removal not checked (asynchronous ports, hold waived) | 09 (`make reset-timing`) | +34.79 / +34.25 ns | +34.79 / +34.25 ns | +34.00 / +34.89 ns | +34.73 / +33.79 ns | +35.27 / +35.46 ns |
| Reset release in one cycle | every tree within one period | recovery timed from the synchronizer's edge to the next, 7.142 ns (clk_core) and 8.000 ns (clk_mem), no exception on any of the 1,449 reset pins | 09 (`make reset-timing`) | as 1.0, on 1,451 reset pins | as 1.0, on the two new registers too | as 1.0, on 1,453 reset pins | recovery timed over one period, 6.25 ns (clk_core) and 8.000 ns (clk_mem), on 1,453 reset pins | as 1.3, on 1,453 reset pins |
| Clock insertion delay, slow corner, clk_core / clk_mem | at most 2.7 ns | 2.648 / 2.334 ns | 09 (`make check-clock-tree`) | 2.648 / 2.334 ns | 2.648 / 2.334 ns | 2.687 / 2.362 ns | 2.669 / 2.361 ns | 2.664 / 2.357 ns |
| Clock skew, slow corner, clk_core / clk_mem | at most 0.6 ns | 0.272 / 0.176 ns | 09 (`make check-clock-tree`) | 0.267 / 0.176 ns | 0.267 / 0.176 ns | 0.421 / 0.294 ns | 0.401 / 0.274 ns, the macros' clock pins included | 0.501 / 0.299 ns |
| Port skew | at most 0.5 ns | 0.318 ns (clk_scan), 0.115 ns (clk_core) | 09 | 0.318 ns (clk_scan) | 0.319 ns (clk_scan) | 0.377 ns | 0.311 ns | 0.375 ns |
| Clock slew at register clock pins, typical corner | at most 150 ps | 95.5 ps | 09 | 95.5 ps | 95.5 ps | 120.0 ps | 136.0 ps | 112.3 ps |
| Core aspect ratio | 1.4 | 1.403 (core 1,988.64 x 1,417.50 um) | 09 (`make check-outline`) | 1.403 (frozen) | 1.403 (frozen) | 1.403 (frozen outline) | 1.403 (frozen outline) | 1.403 (core 1,840.32 x 1,311.66 um) |
| Utilization at the start of placement | 53% | 53.1% (65.4% final) | 09 (`make check-outline`) | not placed again (65.6% final) | not placed again (65.6% final) | 53.2% from release 1.2's netlist (63.3% final) | 53.2% from release 1.2's netlist (63.8% final) | 62.2% from release 1.2's netlist at the 62% target (73.8% final) |
| Die area (locked goal) | at most 2,880,000 um2 | 2,877,811 um2 | 09 (goals) | 2,877,811 um2 (frozen) | 2,877,811 um2 (frozen) | 2,877,811 um2 (frozen) | 2,877,811 um2 (frozen) | 2,468,043 um2, under its own goal of 2,468,100 |
| Pin sides | replica ports north, memory port east, AXI4-Lite and resynchronization west, clocks and resets southwest | as required, with the stop, phase and test ports at the south end of the west edge | 09 (`make check-floorplan`) | unchanged (frozen pins and pin order) | unchanged (frozen pins and pin order) | unchanged (frozen pins and pin order) | unchanged (frozen pins and pin order) | release 1.3's edges and pin order (frozen), new places on the shorter edges |
| Signal layers | Metal1 to Metal5 | no net above Metal5, wire on Metal2 to Metal5 | 09 (routing check) | no net above Metal5 | no net above Metal5 | no net above Metal5 | no net above Metal5 | no net above Metal5 |
| Power grid layers | Metal5 and TopMetal1, TopMetal2 left to the chip | Metal1 rails joined to TopMetal1 straps over the standard cells, Metal5 straps over the SRAMs only, nothing on TopMetal2 | 09 (routing, grid, `make check-topmetal2`) | unchanged, nothing on TopMetal2 | unchanged, nothing on TopMetal2 | release 1.0's grid, nothing on TopMetal2 | release 1.0's grid, nothing on TopMetal2 | release 1.0's grid on the new core, nothing on TopMetal2 |
| Static IR drop, fed at 300 um TopMetal2 crossings | at most 3% | 0.195% (VDD), 0.081% (VSS) | 09 | 0.195% (VDD) | 0.195% (VDD) | 0.158% (VDD) | 0.164% (VDD) | 0.17% (VDD), 0.08% (VSS) |
| DRC, LVS, antennas, router violations | clean | clean, clean, 0, 0 | 09 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 | clean, clean, 0, 0 |
| Reset minimum length, alone and together | 64 ns each | tested at 64 ns alone and together in mid-traffic (test=resets, 2 seeds), and from three random starts on the synthesized and final netlists | 09 (bench, gatesim) | as 1.0, on the RTL and the new netlists | as 1.0, on the RTL and the new netlists | as 1.2, on the new netlists (gatesim) | as 1.2, at 6.25 ns (bench and gatesim) | as 1.2, on the new netlists (gatesim) |
| Stop-restart run | within 40,000 cycles, 200 stops, 20 resets, nothing lost, no short pulse | 17,680 cycles, 200 stops, 20 resets (64.0 to 189.0 ns), 7,141 beats checked, 0 pulse violations on 1,248 gate monitors | final netlist of run 09 | 17,680 cycles, 200 stops, 20 resets, 7,141 beats, 0 pulse violations on 1,248 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats, 0 pulse violations on 1,248 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats, 0 pulse violations on 887 monitors, on the final netlist | 18,285 cycles at 6.25 ns, 200 stops, 20 resets, 6,270 beats, 0 pulse violations on 932 monitors, on the final netlist | 17,680 cycles, 200 stops, 20 resets, 7,141 beats (0.452 a memory cycle), 0 pulse violations on 886 monitors, on the final netlist |
| Line and branch coverage | at least 90% | 99.3% and 98.7% | 09 | 99.3% and 99.3% | 99.3% and 99.3% | 99.3% and 99.3% | 99.3% and 99.3% | 99.3% and 99.3% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 09 | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% |
| Hand-off constraints alone in a fresh timer | every port constrained, slack as sign-off's | all modes and corners, within 0.0007 ns | 09 layout (`make handoff`) | all modes and corners, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners, within 0.005 ns | all modes and corners at 6.25 ns, within 0.005 ns | all modes and corners, within 0.005 ns |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source
sign-off (lock, design, bench, coverage and mutants), the twelve bench runs
four-state, the same for release 1.1's and release 1.2's patched
sources, the formal proofs of release 1.2 with their planted faults, the
lock and design checks of release 1.3's configuration, release 1.4's
design description with its lock, design and bench checks (the bench at
6.25 ns), the lock and design checks of release 1.5's configuration with
its floorplan placed and held to the floorplan and scan targets at 62%,
synthesis and the
flow through global placement with its own constraint, macro and supply
checks, equivalence of the placed netlist with the RTL, the early sign-off
on the placed DEF, and the floorplan and scan check with its planted
faults.

| Target | What it does |
|---|---|
| `make synth` | synthesizes the RTL |
| `make place` | floorplan, power grid, scan and global placement, with checks |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off on the placed DEF |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make sim` | every bench run, four-state, with the internal latency and reset watch monitors (design.json's twelve and those of `tb/bench_runs.txt`) |
| `make latency-fault`, `make watch-fault` | planted faults that the latency monitors and the reset watch check must reject |
| `make final` | release 1.0's layout to GDS, in `build/sense_dob/final` |
| `make eco` | release 1.1: the patched sources, their synthesis, the start check against release 1.0, the patch with its equivalence check, repair, routing, fill and GDS, in `build/sense_dob/eco/final` |
| `make eco-src`, `make eco-synth`, `make eco-patch`, `make eco-patch-check` | the ECO's stages one by one |
| `make sim-eco` | every bench run of release 1.1, four-state |
| `make sim-eco2` | every bench run of release 1.2, four-state |
| `make eco2` | release 1.2: the patched sources, their synthesis, the start check against release 1.1, the rewired patch with its equivalence check, repair, routing, fill and GDS, in `build/sense_dob/eco2/final` |
| `make eco2-src`, `make eco2-synth`, `make eco2-patch`, `make eco2-patch-check` | release 1.2's source, synthesis and metal-only patch stages one by one |
| `make eco2-metal` | the metal-only trial of release 1.2, up to its fill database (not signed off) |
| `make eco2-start-fault`, `make eco2-patch-fault`, `make eco2-map-fault`, `make check-spares-used-fault` | planted faults that release 1.2's start check, patch check, spare mapping check and used-spare check must reject |
| `make check-spares-eco2` | the spare cells of release 1.1, still tied and open in release 1.2 |
| `make eco2-picture` | the pictures of release 1.2's changed region and of the spare clusters |
| `make formal`, `make formal-fault` | the proofs of release 1.2's counters and owed count (SBY on smtbmc z3), and their planted faults |
| `make eco-start-fault`, `make eco-patch-fault`, `make check-spares-fault` | planted faults that the start check, the patch check and the spare check must reject |
| `make check-spares` | the spare cells of release 1.1 against `flow/eco_spares.txt` |
| `make eco-picture` | the pictures of the changed region and of the spare clusters |
| `make r13` | release 1.3: the new layout of release 1.2's function, to GDS, in `build/sense_dob/r13/final` |
| `make check-spares-r13`, `make r13-probe` | release 1.3's spare set against `flow/spares_1_3.txt`, and the pin-access probe on it |
| `make r14`, `make r14-design` | release 1.4, the 160 MHz grade: the layout at 6.25 ns to GDS in `build/sense_dob/r14/final`, and its design description with clk_core at 6.25 ns |
| `make check-spares-r14` | release 1.4's spare set against `flow/spares_1_3.txt` |
| `make r15` | release 1.5, the smaller outline: the layout at 62% to GDS in `build/sense_dob/r15/final` |
| `make check-floorplan-r15`, `make check-spares-r15`, `make r15-probe`, `make congestion-picture-r15` | release 1.5's placed design against the floorplan and scan targets at 62%, its spare set, its pin-access probe, and its congestion picture at global routing |
| `make breakdown` | power, instances and area of the release by class and dynamic power by clock domain, from its sign-off run (`RELEASE=1.2` to `RELEASE=1.5`; `BREAKDOWN_SCALE=core=160/140` adds the power scaled to the 160 MHz grade) |
| `make paths` | the release's sign-off layout timed at `PATHS_PERIOD` (the release's period by default), every endpoint below `PATHS_SLACK` sorted by path class; a table for the record, not a check |
| `make signoff` | rebuilds the six releases to GDS and runs the whole sign-off of each with the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`); it refuses to start with less than 30 GB free and prints the build folder's size at its end |
| `make signoff-release RELEASE=1.1` | the same for one release; `RELEASE=1.1` to `RELEASE=1.5` also points `make handoff`, `make reset-timing`, `make power-sources` and the other own checks at that release, and `RELEASE=1.4` sets the core period of every one of them to 6.25 ns |
| `make clock-mux-pins` | every data pin beside a clock comes from a port that each mode holds by case analysis |
| `make signoff-faults` | plants a fault for each own sign-off check and requires each to fail |
| `make reset-timing` | recovery and removal of every reset tree by domain, mode and corner, after the sign-off run |
| `make cell-counts` | cell counts of the synthesized netlist and of the final layout by origin |
| `make handoff` | the hand-off views in `build/sense_dob/handoff` (GDS, LEF, netlist, and for each of the slow, typical and fast corners a SPEF, a Liberty model and both mode SDCs), with their checks |
| `make stop-restart` | the stop-restart run on the RTL (`make stop-restart-netlist NETLIST=... NETLIST_RUN=...` on a netlist, at 6.25 ns with `RELEASE=1.4`) |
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
