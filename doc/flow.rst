=====================================
Sense-DOB implementation flow notes
=====================================

The block is synthesized flat, placed and routed as one level on the
ihp-sg13g2 platform, checked after global placement and signed off on
its final DEF and GDS. This document gives the
derivation of every size, margin and budget that the flow scripts use,
and the checks that hold the placed design to them. The tools behind each
step are listed in ``tools/README.rst``.

1. Flow stages
==============

Each stage saves its database, and make restarts from the stage whose
inputs changed. The stages are listed below.

.. table:: Stages

   ==================  ==================================  ================================
   Stage               Script                              Result
   ==================  ==================================  ================================
   synthesis           tools/synth.tcl                     build/sense_dob/synth/sense_dob.v
   floorplan           flow/pins.tcl, flow/scan_swap.tcl   2_1_floorplan.odb
   macro placement     flow/macros.tcl                     2_2_floorplan_macro.odb
   power grid          flow/pdn.tcl                        2_4_floorplan_pdn.odb
   global placement    flow/scan_chains.tcl                3_3_place_gp.odb
   placed views        flow/write_placed.tcl               place/sense_dob.def and .v
   placed checks       flow/check_placed.tcl               place/checked
   clock trees         flow/clock_tree.tcl                 4_cts.odb
   timing repair       flow/post_cts.tcl,                  4_cts.odb
                       flow/port_buffers.tcl
   global routing      flow/fastroute.tcl                  5_1_grt.odb
   detailed routing                                        5_route.odb
   final views                                             final/sense_dob.def, .gds, .v,
                                                           .spef
   hand-off views      flow/abstract_lef.tcl,              handoff/sense_dob.lef, .lib
                       flow/timing_model.tcl
   ==================  ==================================  ================================

The placed checks fail the flow on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply, for the flow SDC and both mode SDCs. ``scripts/check_floorplan.tcl``
then holds the placed DEF to the floorplan and scan targets of section 2
to 5.

2. Outline
==========

The core is 1.4 times as wide as it is high, and the standard-cell area at
synthesis plus the macro area fills 53% of it. The flow sets this as a
utilization of 53 and an aspect ratio (height over width) of 0.714286, so
the outline follows the synthesized netlist. The macro area is fixed.

.. table:: Macro area

   ==================================  =====  ==================  ============
   Macro                               Count  Size (um)           Area (um2)
   ==================================  =====  ==================  ============
   RM_IHPSG13_2P_256x32_c2_bm_bist     6      702.83 x 136.97     577,599.8
   RM_IHPSG13_1P_256x32_c2_bm_bist     2      416.64 x 118.78     98,977.0
   total                                                          676,576.7
   ==================================  =====  ==================  ============

The die extends two rows (7.56 um) beyond the core on every side, so that
pin wires turn into the core without crossing the first row's rails. The
grid has no ring, so no wider margin is needed.

3. Macros
=========

3.1 Column of two-port macros
-----------------------------

The six two-port macros stand in one column near the east edge, as three
facing pairs from south to north. The lower macro of each pair is mirrored
(MX) so that its pins, which lie on one long edge, face up into the
channel. The upper macro is upright (R0) with its pins facing down. The
write buffer takes the south pair and the lower macro of the middle pair,
the read buffer the rest.

.. table:: Column sizes

   ========================  ===========  =============================================
   Size                      Value        Derivation
   ========================  ===========  =============================================
   halo                      7.56 um      two rows, kept free of cells on every side
   channel                   70 um        both macros' address, data and control leave
                                          by the two ends, and the read-data capture
                                          flops lie inside it
   gap between pairs         15.12 um     two halos back to back
   column length             1,062.06 um  3 x (2 x 136.97 + 70) + 2 x 15.12
   mouth blockage            35 um        half the channel width, soft, at each end
   east strip                see below    memory-side logic at 53% after growth
   ========================  ===========  =============================================

The east strip between the column and the core's east edge holds the
memory manager, the encoder and the request crossing. Its width is the
synthesized area of these units, times 1.3 for scan flops and repair,
divided by 0.53 and by the column length, and never less than 150 um. With
85,589 um2 of such cells it comes to 197.7 um. The column stands on the
south edge one halo above the core, which leaves a band above it for the
rep2 queue.

3.2 Single-port macros
----------------------

The two tracker macros lie side by side on the south edge, mirrored so
that their pins face north, and centred under the window between the west
edge and the column. They are two halos apart.

3.3 Power connection
--------------------

Each macro brings VDD!, VDDARRAY! and VSS! up on Metal4. Metal5 straps
cross every macro at a pitch of 30.24 um (8 rows), 1.6 um wide. The
shortest supply pin segment is VDD! of the single-port macro (38.8 um), and
the pitch plus one strap width (31.84 um) is less, so each strap net
crosses every pin segment.

4. Power grid
=============

The grid has Metal1 rails under every row, Metal5 straps over the macros
and TopMetal1 straps, which are the block's supply pins. TopMetal2 is not
used. The strap sizes are listed below.

.. table:: Grid

   ==========  ==========  ========  ========  ===================================
   Layer       Direction   Width     Pitch     Connection
   ==========  ==========  ========  ========  ===================================
   Metal1      horizontal  0.44 um   3.78 um   rails, via stacks to TopMetal1
   Metal5      horizontal  1.60 um   30.24 um  over macros, to Metal4 pins and
                                               TopMetal1
   TopMetal1   vertical    4.00 um   75.60 um  block supply pins
   ==========  ==========  ========  ========  ===================================

The static drop has not been analysed yet.

5. Pins and scan
================

5.1 Pins
--------

Pins are placed by port prefix. The replica ports take the north edge in
three equal parts, rep0 to rep2 from west to east, each in AXI channel
order (AW, W, B, AR, R). The memory port's R and AR pins take the north
half of the east edge and its AW, W and B pins the south half. The
configuration and lockstep pins take the west edge above the stop, phase
and test pins, which start at its south end 4.8 um apart. The clocks and
resets enter on the south edge within 50 um of the south-west corner,
10 um apart. Pins are on Metal4 on the north and south edges and on
Metal3 on the east and west edges.

5.2 Scan
--------

After the floorplan every flop is replaced by its scan twin under its own
name, and its scan enable joins scan_en. The clock gates that the RTL
places keep their test enables. After global placement the flops are
split by the clock port at the root of their tree, so no chain mixes the
clk_core and clk_mem trees and no lockup latch is needed. The 16 chains
are split between the trees so that the longest chain is as short as it
can be, and each tree's flops are cut into vertical stripes of equal count
and run up each stripe in 20 um bands. A flop whose data comes straight
from a port, a tie cell or the other tree is never the last of a chain,
since it may be the first stage of a synchronizer.

6. Constraints
==============

The constraints are split by mode. Both mode files and the flow file
source the common parts, as listed below.

.. table:: Constraint files

   ==============  =============================================================
   File            Content
   ==============  =============================================================
   func.sdc        test_mode and scan_en at 0, functional clocks and budgets,
                   scan ports on both functional clocks
   shift.sdc       test_mode and scan_en at 1, clk_scan, every port on the scan
                   budget, asynchronous inputs bounded by one scan period
   flow.sdc        both modes' clocks, test_mode and scan_en left free, scan
                   outputs on both the scan and the functional budget
   electrical.sdc  drivers (sg13g2_buf_4), loads (10 fF), 5% derates
   functional.sdc  clk_core, clk_cfg, clk_mem, port budgets, crossings
   scan.sdc        clk_scan and the scan port budgets
   ==============  =============================================================

The budgets below count from the mean clock arrival at the registers.

.. table:: Port budgets

   ========================================  ==========  =============  ============
   Ports                                     Clock       Input min/max  Output max
   ========================================  ==========  =============  ============
   rep0\_, rep1\_, rep2\_                    clk_core    0.5 / 3.2 ns   3.2 ns
   mem\_                                     clk_mem     0.5 / 3.2 ns   3.2 ns
   csr\_                                     clk_cfg     0.5 / 7.8 ns   7.8 ns
   lock\_, stop_core_ack, cfg_phase          clk_core    0.5 / 3.2 ns   3.2 ns
   stop_mem_ack                              clk_mem                    3.2 ns
   scan_in, scan_out (func)                  both        0.5 / 3.2 ns   3.2 ns
   every port (shift)                        clk_scan    0.5 / 10 ns    10 ns
   ========================================  ==========  =============  ============

clk_cfg is a generated clock on the cfg root gate's output with edges 1, 2
and 5 of clk_core. Its source is the gate's own clock pin, so its latency
follows the gate's clock arc and never the divide-by-2 enable register.
The option -combinational, which would do the same, is not accepted
together with -edges.

The clk_core period is 7.142 ns unless the environment sets
``CORE_PERIOD``, which the 160 MHz grade (releases 1.4, 1.11 and 1.13)
sets to 6.25 ns; the bounds
that follow it and the uncertainties are written from it in
``functional.sdc`` (``doc/spec.rst``, section 11.2). Crossings between
clk_core (with clk_cfg) and clk_mem are bounded by the shorter period,
clk_core's at both grades, with clock latency ignored and no hold
check. The stop requests and resets are bounded by one period of their
own domain (one scan period in shift mode), also without hold. There are
no clock groups in the mode files. The flow file alone sets clk_scan
physically exclusive with the functional clocks, which share every tree
behind the test multiplexers, and gives scan_en and test_mode a plain
delay from the clk_scan edge, since both gate or select clocks ahead of
every register. It also gives each scan output its chain's functional
budget beside the scan one (``-add_delay``), since the chain's last flop
keeps toggling in functional mode and func.sdc times that path. Without
it the layout left the path from a last flop in a replica port to its
scan output 0.402 ns late at 6.25 ns in release 1.13's first layout.

The port budgets need the built trees. After clock tree synthesis the
flow marks the trees as built, reads the flow SDC again, and only then
repairs timing (``flow/post_cts.tcl``).

With the flow SDC the timer warns at the floorplan that two data pins
meet a clock in a cell without a clock gating check. They are the select
pins S of the two test multiplexers, ``u_clk_ctrl.u_core_mux.u_cell`` and
``u_clk_ctrl.u_mem_mux.u_cell`` (sg13g2_mux2_2), which choose between a
functional clock and clk_scan. Both selects come from the test_mode port
through a buffer. The flow SDC leaves test_mode free on purpose, so that
layout repairs the shift paths. In sign-off, func.sdc holds test_mode at 0
and shift.sdc at 1 by case analysis, so in each mode the select is a
constant, the multiplexer passes one clock, and no gating check applies.
test_mode changes only while the test controller holds the clocks, which
the integration notes require. ``make clock-mux-pins`` finds every data
pin beside a clock in the final layout, traces it to its port, and fails
unless each mode file holds that port by case analysis. It finds exactly
these two pins, and ``make clock-mux-pins-fault`` shows it failing with the
flow SDC taken as a mode.

7. Clock trees
==============

The trees are the project's own (``flow/clock_tree.tcl``, before the
flow's clock step, whose tree builder then finds no net of more than 8
clock pins and adds nothing). IHP's fanout limit of 8 also binds clock
nets, so no net of a tree has more than 8 loads.

- Root gates. The clk_core, clk_cfg and clk_mem root gates stand beside
  their test multiplexers at the south-west corner, with the
  free-running registers of the clock controller and the synchronizers
  on the free clocks, eight to a ``sg13g2_buf_16``.
- Leaves. Every group of at most 8 clock pins, grouped by location on
  one side of the SRAM column (see Levels), has a ``sg13g2_buf_8`` leaf
  buffer beside it. A register bank's clock gate
  is cloned for each group of its registers, and each clone drives its
  group's leaf buffer and reads the enable and test enable of the
  original. A group of other registers has a ``sg13g2_buf_2`` in the
  gate's place, so that every clock pin lies behind the same number of
  cells, and each SRAM clock pin has a leaf of its own. The register
  banks therefore have no trees of their own below their gates.
- Levels. The levels above the leaves are built from the leaves up, each
  grouping the level below in eights of ``sg13g2_buf_16`` at the centre
  of their loads, so that every leaf has the same depth. The six-SRAM
  column splits the logic into a west and an east side (the channels
  between the SRAMs join the side of their nearer mouth) and a north
  side above the column; no group spans two sides, so no net crosses the
  column.
- Trunks. A trunk of ``sg13g2_buf_16`` carries each gated clock from its
  root gate to the centre of the tree's top level, with a buffer beside
  the gate and one at least every 600 um along a path that runs north to
  just above the tracker SRAMs, east, and north again.

After the tree, a chain of ``sg13g2_buf_2`` is put ahead of each branch
that arrives early (the clk_cfg tree, the free-running registers at the
corner, the reset synchronizers and every SRAM clock pin) until it
reaches the tenth percentile of its domain's estimated arrivals, since the
estimate before routing reads the trees' long wires slower than the
routed parasitics do but the chains' short wires as they are. A chain
keeps the stage count whose arrival lies nearest its target, and a second
round after legalization adds or removes stages, because the legalizer
spreads the chain's buffers and lengthens its wires. Only then are the
constraints read again and timing repaired. The scan inputs and clk_scan
are buffered at their pins at the same point, because the floorplan's
port buffers find nothing behind them before the chains are stitched.

Repairs see each corner's wire capacitance as sign-off extracts it: the
kit's values times 1.12 at the slow corner and 0.88 at the fast one
(``flow/corner_rc.tcl``, in the clock step and before global routing).
Hold is repaired to a margin of 0.1 ns, and to 0.3 ns into the SRAM
inputs (``constraints/flow.sdc`` alone), whose hold times at the fast
corner are 0.27 to 0.37 ns and whose input nets the estimates read up to
0.19 ns slower than the extraction; with the common margin their hold at
sign-off was 0.04 ns, with the wider one it is no longer among the worst.

8. Routing and final views
==========================

Signals route on Metal2 to Metal5, with Metal1 for pin access. Global
routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
free for detailed routing. Antennas are repaired after global and
detailed routing. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone,
since the decap cells break Metal1 spacing. The final DEF, GDS, netlist
and SPEF are copied to ``build/sense_dob/final``, which the sign-off
configuration names.

9. Hand-off views
=================

``make handoff`` collects the views that the chip receives in
``build/sense_dob/handoff``. The abstract and the timing models are
written from the routed database (``6_final.odb``), the parasitics and
constraints from the final DEF, and the GDS is copied, as listed below.

.. table:: Hand-off views

   ===========================  ==============================================
   File                         Content
   ===========================  ==============================================
   sense_dob.gds                final layout
   sense_dob.lef                abstract with signal pins, supply pins and
                                obstructions
   sense_dob.v                  final netlist, with the antenna diodes that
                                the SPEF names
   sense_dob_slow.spef          parasitics, wire capacitance x1.12
   sense_dob_typ.spef           parasitics, nominal
   sense_dob_fast.spef          parasitics, wire capacitance x0.88
   sense_dob_slow.lib           timing model, 1.08 V and 125 C
   sense_dob_typ.lib            timing model, 1.20 V and 25 C
   sense_dob_fast.lib           timing model, 1.32 V and -40 C (SRAM views at
                                -55 C)
   sense_dob_func_CORNER.sdc    func constraints of one corner (slow, typ,
                                fast), port budgets as numbers
   sense_dob_shift_CORNER.sdc   shift constraints of one corner
   ===========================  ==============================================

The abstract closes Metal1 to TopMetal1 over the whole block and leaves
TopMetal2 free. Each pin shape is cut out of the cover of its own layer,
grown by that layer's minimum spacing, so that the chip's router and grid
can reach it. The supply pins are the TopMetal1 straps.

Each timing model is one cell, ``sense_dob``, in a library of its own
(``sense_dob_slow`` and so on). Every corner is written in a session of
its own with the kit's cell library and SRAM views of that corner alone,
because with several corners loaded the fast model takes figures of the
slow corner: on this block its minimum periods, and on other blocks its
clock-to-output delays, which hide hold misses at the chip. A model holds
setup and hold arcs on the inputs, clock-to-output arcs on the outputs,
and the clock-tree delays from clk_core and clk_mem to the registers. The
configuration port's arcs refer to clk_core, since clk_cfg is made inside
the block. The stop requests and resets have setup arcs from their
one-period bounds and no hold arcs.

The models are written in func mode from a copy of the func constraints
without ``set_driving_cell``, which make generates from the committed
files. A driving cell on a clock port would add its delay (about 25 ps)
to every arc. The setup and hold arcs include the 5% derates, while the
clock-to-output and clock-tree delays carry none, so the chip's own
derates apply to them. test_mode, scan_en and clk_scan have no arcs, and
neither have the inputs that the logic does not read (csr_wdata[30:7],
the two low address bits of csr_araddr and csr_awaddr, and the replicas'
WLAST) or the tied outputs of the memory port (AWLEN, AWSIZE, AWBURST,
AWID, WSTRB, WLAST and the three low bits of AWADDR). Shift mode is timed
from the netlist and the SPEF.

``flow/corner_spef.tcl`` extracts the final DEF once with the kit's
extraction rules and writes it at each corner with the capacitance scale
that sign-off uses (section 7). Each model reads the SPEF of its corner.
The model writer leaves out exceptions that name a capturing clock, which
are the crossings between clk_core and clk_mem. They bound only paths
between registers, and a model written without them is identical.

``flow/mode_sdc.tcl`` writes each mode's constraints at each corner with
the port budgets resolved to numbers. The constraint files state a port
budget against the mean clock arrival at the port registers, through the
sign-off command's helper procedures, which the chip's timer does not
have. The script finds, as the helper does, the register nearest the mean
arrival of each clock at that corner, and adds its arrival to every input
delay and subtracts it from every output delay. The integration notes list
the arrivals.

``scripts/check_handoff.tcl`` fails when a port of the netlist is missing
from the LEF or from any of the three models, has another direction
there, or when a view has a pin that the netlist lacks. It also requires
VDD and VSS on TopMetal1 alone, and the same number of pins with setup,
hold and clock-to-output arcs in every model. ``make handoff-fault`` shows it rejecting
a LEF without stop_mem_ack and a fast model without rep1_wdata[17]
(``tests/cases/handoff_bad``).

``scripts/check_handoff_spef.tcl`` holds each corner's SPEF to the sign-off
run's extraction of that corner, within 0.1% in total and 1% (and 0.5 fF)
on every net. ``scripts/check_handoff_timing.tcl`` reads each mode file with
the hand-off netlist, the SPEF of its corner and the kit's cell and SRAM
Liberty of that corner into a fresh timer session, and fails on any timer
warning, an input without an input delay, an unconstrained endpoint, a
loaded net without parasitics, or a worst setup or hold slack more than
5 ps from the sign-off run's figure for that mode and corner. Both run after
the sign-off command in ``make signoff``. ``make handoff-fault`` shows them
rejecting a func file without the input delays of rep0_awvalid
(``tests/cases/handoff_sdc_bad``) and the typical SPEF offered as the slow
one (``tests/cases/handoff_spef_bad``).

10. Sign-off checks of the project
==================================

``make signoff`` runs the sign-off command and the checks below on each
release, each of which has a target of its own and a bad case under
``tests/cases`` whose ``-fault`` target shows it failing. The ECOs' own
start and patch checks have ``make eco-start-fault``, ``make
eco-patch-fault``, ``make eco2-start-fault`` and ``make eco2-patch-fault``.

.. table:: Own sign-off checks

   ================  ============================  ====================================================
   Target            Script                        Check
   ================  ============================  ====================================================
   check-clock-tree  scripts/check_clock_tree.tcl  insertion delay at most 2.7 ns and skew at most
                                                   0.6 ns in each domain at the slow corner, with that
                                                   corner's extraction, over every
                                                   register and SRAM clock pin, and the clock-path
                                                   slew at every tree pin in each mode and corner
                                                   where the constraints limit it
   check-topmetal2   scripts/check_topmetal2.py    no shape on TopMetal2 in the GDS
   check-outline     scripts/check_outline.tcl     aspect 1.4, 53% at the start, final utilization
   scan-shift        scripts/scan_chains.py,       random bits through every chain of the final
                     tests/scan_shift_tb.sv        netlist, with cells from Liberty
   reset-x           tests/reset_x_tb.sv           no control output unknown after reset, four states,
                                                   on the final netlist; ``make reset-x-r113`` and
                                                   ``reset-x-r115`` run it on the RTL of the copies
                                                   in CI (``tests/reset_x/reset_x_rtl.mk``)
   handoff           scripts/check_handoff*.tcl    every port in the LEF and the three timing models,
                                                   SPEF by corner against sign-off's, and each mode
                                                   file alone in a fresh timer session
   reset-timing      scripts/reset_timing.tcl      recovery and removal of every reset tree by domain,
                                                   mode and corner, timed against one period from the
                                                   synchronizer and without exceptions
   clock-mux-pins    scripts/clock_mux_pins.tcl    every data pin beside a clock comes from a port that
                                                   each mode holds by case analysis
   check-spares      scripts/check_spares.py       releases 1.1 and 1.2 (``check-spares-eco2``): every
                                                   spare of ``flow/eco_spares.txt`` placed in its
                                                   cluster, inputs on the cluster's ties, outputs
                                                   without a load, no spare flop on a clock
   formal            formal/rbuf_owed.sby,         release 1.2's counters and owed count, by
                     formal/csr_counters.sby       k-induction (``make formal``, also in CI)
   ================  ============================  ====================================================

11. Release 1.1 ECO
===================

Release 1.1 is made on release 1.0's routed database by the stages
below, each a make target that saves its database, so that a change
restarts at the stage that it touches. ``make eco`` runs them all from
committed files, and ``make signoff`` runs them after release 1.0.

.. table:: ECO stages

   ===============================  ===========================  =============================================
   Stage                            Script                       Output
   ===============================  ===========================  =============================================
   patched sources                  scripts/eco_design.py        ``build/sense_dob/eco/src``, with the patches
                                                                 of ``eco/release_1_1`` applied
   synthesis of the new RTL         tools/synth.tcl              ``eco/synth/sense_dob.v``, 1.0's settings
   start identity                   ``sha256sum --check``        release 1.0's database, DEF and netlist equal
                                                                 ``eco/release_1_1/start.sha256``
   cones                            scripts/eco_cones.py         ``eco/work/cones.tcl``
   patch, clock leaf, scan, spares  flow/eco_patch.tcl,          ``eco_1_patch.odb``, ``patch.txt``
                                    flow/eco_spares.tcl
   patch check                      sign-off equiv check         the placed patch equals the new netlist
   repair and global routing        flow/eco_repair.tcl          ``eco_2_grt.odb``
   detailed routing and fill        flow/eco_route.tcl           ``eco_3_route.odb``, ``6_1_fill.odb``
   final report and GDS             the flow's own steps         ``eco/final/sense_dob.{def,v,gds,spef}``
   ===============================  ===========================  =============================================

No tool computes a functional patch, so the cones are found by
simulation. The netlist of release 1.0's database and the new
synthesized netlist are simulated with 32,768 random patterns, the same
value for every register output, port and macro output of the same name
in both, with part of the patterns biased towards zeros or ones so that
carry chains and wide decodes toggle. Every net then has a signature of
its function. An endpoint (a register, clock gate or macro input, or an
output port) whose signature differs between the two, or that only the
new netlist has, is changed. Clock pins are left out of that comparison,
because the layout's clock gates are cloned under new names, and are
proved by the patch check. The changed endpoints are the D pins of
``csr_irq`` and read-data bits 0 and 7, and the new registers are
IRQ_STATUS and IRQ_ENABLE bit 7 and write-data bit 7. Behind each, the new
netlist's gates are copied down to nets whose function the database
already has, and such a net is taken from the driver nearest to the
changed registers. A net whose value toggles in fewer than 64 patterns is
copied rather than matched, because two rare decodes can agree on every
pattern and still differ. The first trial matched such a decode to a
constant, and the equivalence check found it.

The patch script makes the copied gates, the three registers as scan
flops, a port buffer for ``csr_wdata[7]``, which release 1.0 does not
read, and tie cells. The new registers join the clk_cfg tree through a
new leaf buffer and matching buffer of the tree's own cells, on the level
net that has room and is nearest, so they hang behind the same clock gate
as the other configuration registers. They join the scan chain behind a
register of the same tree, between it and its successor. The gates that
the changed endpoints no longer reach are swept. Every cell of release
1.0 is locked while the new cells and the spare clusters are legalized.

The placed patch is proved equal to the new synthesized netlist by the
sign-off command's equiv check on its DEF before anything is routed, and
``make eco-patch-fault`` shows that check failing when one copied NAND
gate is made a NOR gate. Repair may then size the patch's own cells and
buffer the nets that the patch touched. Every other cell and net is held
with dont_touch, so the rest keeps release 1.0's timing. The wires of the
nets whose pins changed are removed, global routing runs incrementally,
and detailed routing finishes the open nets. The fill and the flow's own
final steps follow.

12. Release 1.2 ECO
===================

Release 1.2 is made on release 1.1's routed database. The patch is found
as in release 1.1, with one step more: before cones are copied, the
script looks for nets that the new logic only qualifies. A new net whose
function is new, but which equals a layout net's while the new registers
hold their reset value, can take over that net's loads. The move is kept
where every endpoint behind those loads then matches the new netlist and
no other changes. Endpoints left over are corrected from their old value
with one or two nearby nets where that works (the new ID bits), and two
layout nets nearby give a gate where they can (resubstitution). This
takes the patch from 111 copied gates to 18.

.. table:: Release 1.2 ECO stages

   ===============================  ===========================  =============================================
   Stage                            Script                       Output
   ===============================  ===========================  =============================================
   patched sources                  scripts/eco_design.py        ``build/sense_dob/eco2/src``, with the
                                                                 patches of ``eco/release_1_1`` and
                                                                 ``eco/release_1_2`` applied
   synthesis of the new RTL         tools/synth.tcl              ``eco2/synth/sense_dob.v``, 1.0's settings
   start identity                   ``sha256sum --check``        release 1.1's database, DEF and netlist equal
                                                                 ``eco/release_1_2/start.sha256``
   rewiring and cones               scripts/eco_rewire.py        ``eco2/work/rewire.{json,tcl}``
   patch, clock leaf, scan          flow/eco2_base.tcl           ``eco2/base/eco2_1_base.odb``, ``patch.txt``
   patch check                      sign-off equiv check         the placed patch equals the new netlist
   repair and global routing        flow/eco2_repair.tcl         ``eco_2_grt.odb``
   detailed routing and fill        flow/eco_route.tcl           ``6_1_fill.odb``
   final report and GDS             the flow's own steps         ``eco2/final/sense_dob.{def,v,gds,spef}``
   ===============================  ===========================  =============================================

The new registers hang on a new leaf of the core's gated tree at the same
depth as the read buffer's event registers, and join the scan chain
behind a register of that tree. Repair can shift a held cell by a site to
make room, so the repair script puts every release 1.1 cell back before
the new buffers are legalized.

``make eco2-metal`` builds the metal-only trial of section 9.3 of the
specification up to its fill database, with these stages after the
rewiring: a routing probe (``flow/eco2_route.tcl`` with every spare pin
on its tie) that lists the spares whose pins the router cannot reach with
the other nets held; the mapping of the patch onto spare types and the
assignment of each gate to a spare (``scripts/eco_spare_map.py``), which
splits each new register's cone on its late input and builds the early
halves anew; the connection of the spares (``flow/eco2_patch.tcl``) and
its equiv check; the cut-back of each touched net's old wiring to the
held layers (``scripts/eco_prune.py``); and routing of the touched nets
in a scratch database where every other net is fixed wiring, with a tap
on each island of kept wiring (``flow/eco2_route.tcl``), spliced back
into the DEF (``scripts/eco_splice.py``).

13. Release 1.3 layout
======================

Release 1.3 (``make r13``, ``flow/release_1_3.mk``) runs the stock flow on
release 1.2's resynthesized netlist as a flow variant of its own
(``r13``), with ``flow/config_1_3.mk``: release 1.0's settings, release
1.2's die and core as given areas, and these hooks, in flow order.

.. table:: Release 1.3 hooks

   =========================  ==================================================================
   Hook                       Steps
   =========================  ==================================================================
   ``pre_cts_1_3.tcl``        the clock trees of ``clock_tree_1_3.tcl``
   ``post_cts_1_3.tcl``       every port's buffer kept from repair, release 1.0's balancing,
                              port buffers and repair (``post_cts.tcl``), then the clk_cfg
                              branch to the median clk_core arrival
   ``pre_grt_1_3.tcl``        release 1.0's corner RC, the spare set of ``spares_1_3.txt``
                              placed and legalized, the Metal2 and Metal3 keep-outs over the
                              clusters
   ``fastroute_1_3.tcl``      release 1.0's layers and capacity, clock nets that reach no
                              register on Metal4 and Metal5
   ``post_grt_1_3.tcl``       the repair of the limits and failing paths in place of the stock
                              one (``SKIP_INCREMENTAL_REPAIR``), power recovery with 0.1 ns of
                              setup kept, hold repair, shared ties (``share_ties.tcl``), inputs
                              buffered again, incremental global routing
   =========================  ==================================================================

``doc/spec.rst``, section 10, gives the cause of each change and what it
gave, and the trials that did not serve. Each stage of the variant is
saved as the stock flow's database, and make redoes a stage when the
content of its scripts changes. The run from floorplan to GDS takes about
three minutes on eight threads, so every trial was judged on a whole
layout, by ``make check-clock-tree RELEASE=1.3`` and a sign-off run.

14. Release 1.4 layout
======================

Release 1.4, the 160 MHz grade (``make r14``, ``flow/release_1_4.mk``),
runs release 1.3's flow on the same netlist as a flow variant of its own
(``r14``), with ``flow/config_1_4.mk``: release 1.3's settings,
``CORE_PERIOD`` = 6.25 in the environment of every stage, which the
constraints read (section 6 and ``doc/spec.rst``, section 11.2), and these
hooks in place of or before release 1.3's.

.. table:: Release 1.4 hooks

   =========================  ==================================================================
   Hook                       Steps
   =========================  ==================================================================
   ``pre_gp_1_4.tcl``         every register whose data input an SRAM data output drives
                              directly to that pin, one row beyond the macro's halo, held FIRM
                              (``sram_capture.tcl``)
   ``post_gp_1_4.tcl``        those registers freed, then release 1.0's scan stitch by location
   ``pre_cts_1_4.tcl``        release 1.3's trees with each macro clock pin on a buffer at its
                              tree's tap (``macro_clock_tap``), and the balancing target of
                              each SRAM port 0.1 ns ahead of its read registers
                              (``macro_capture_lead``, read by ``post_cts.tcl``)
   =========================  ==================================================================

Both switches default to release 1.3's behaviour, and release 1.3 rebuilt
with them in place gives the same DEF, netlist, SDC and SPEF as before
(the GDS carries its writing date). ``make paths RELEASE=N
PATHS_PERIOD=P`` times a release's sign-off layout at any core period
and sorts the endpoints below ``PATHS_SLACK`` by path class
(``scripts/failing_paths.tcl``); it judges nothing and is not a sign-off
script. The design description of the grade (``make r14-design``) is
release 1.2's with clk_core at 6.25 ns, since the sign-off bench runs take
that period as ``+period_ns``. ``doc/spec.rst``, section 11, gives the
cause of each change and what it gave.

15. Release 1.5 layout
======================

Release 1.5, the smaller outline (``make r15``, ``flow/release_1_5.mk``),
runs release 1.3's flow on the same netlist as a flow variant of its own
(``r15``), at 140 MHz, with ``flow/config_1_5.mk``: release 1.3's settings
and the changes below.

.. table:: Release 1.5 settings

   ==============================  ==================================================================
   Setting                         Value and reason
   ==============================  ==================================================================
   ``CORE_UTILIZATION``            62, with the aspect and margin of release 1.0; the flow sizes the
                                   core from the start netlist (``DIE_AREA`` and ``CORE_AREA`` unset)
   ``MACRO_PLACEMENT_TCL``         ``flow/macros_1_5.tcl``: the column, strip, band and tracker pair
                                   sized for the smaller core, the checks that stop the floorplan
                                   where the rep2 queue or a strap does not fit, soft blockages over
                                   the channels and the clock-entry slot
   ``MACRO_PLACE_HALO``            7.56 7.56, the macros' own halo, in place of the stock 40 um ring
                                   of soft blockage around every macro
   ``PLACE_DENSITY``               0.73, just above the start's 71% of the placer's free area; the
                                   timing-driven buffering and the swelling raise it to 0.75
   ``GLOBAL_PLACEMENT_ARGS``       ``-routability_target_rc_metric 0.9``: the placer swells cells in
                                   congested places until the routing demand is 90% of capacity
   ==============================  ==================================================================

The pins (``flow/pins.tcl``), the grid (``flow/pdn.tcl``), the clock trees
and every hook after placement are release 1.3's. ``make check-floorplan-r15``
holds release 1.5's placed design to the floorplan and scan targets with
the start utilization at 62%, and CI runs it. ``make
congestion-picture-r15`` writes the global-route stage as DEF, routes it
globally in OpenROAD with the same layers and adjustments, and draws the
heat map (``scripts/congestion_picture.tcl``, ``scripts/congestion_map.py``).
``make power-sources RELEASE=1.5`` writes release 1.5's feed points
(``signoff/power_sources_1_5.toml``). ``doc/spec.rst``, section 12, gives
the floorplan, the trials and what each change gave.

16. Release 1.6 ECO
===================

Release 1.6 is made by the stages of ``flow/release_1_6.mk`` on release
1.5's routed database, which the flow rebuilds and the start check holds
to release 1.5's sums (``eco/release_1_6/start.sha256``). The steps are
these, each writing its own file under ``build/sense_dob/r16/work``.

.. table:: Release 1.6 ECO stages

   ===================================  ======================================================
   Stage                                Result
   ===================================  ======================================================
   start check (``start.ok``)           release 1.5's database, DEF and netlist by hash
   cone search (``rewire.json``)        changed endpoints, new registers and the gates to
                                        build, each layout net proved equal to the new
                                        netlist's on every assignment of its sources
   spare map (``map.json``,             each gate on spare types, each given a reachable
   ``assignment.txt``)                  spare, each flop a clock leaf with room that arrives
                                        by 2.62 ns
   patch (``r16_1_patch.odb``)          the spares connected, each new flop in a scan chain
   patch check                          the sign-off command's equiv check on the patch's DEF
   held DEF (``r16_1_held.def``)        old wiring: cut back to Via3 and above on nets that
                                        lose pins, kept whole on nets that only gain pins
   routing (``route/``)                 the touched nets on Metal2 and Metal3, every other net
                                        held as fixed wiring
   splice and load (``6_1_fill.odb``)   the routed nets in the held DEF, then the flow's
                                        report and GDS steps as variant r16
   ===================================  ======================================================

A net that only gains pins keeps its old wiring, and the router draws a
branch from each new pin to a tap on the nearest Metal2 or Metal3 point
of that wiring. For the routing, such a net keeps only its new pins, so
the router reports each old pin beside its own net's wiring as a short;
``scripts/eco_route_violations.py`` sets those aside and fails on any
other violation. In the spliced DEF the old wiring comes first and the
branches after it, so that the extraction finds each branch joined. A
first routing of every touched net below Via3 re-routed the clock leaf
that took the new core-domain flop and made it 0.133 ns later, past the
insertion target, which is why nets that only gain pins keep their
wiring.

``make r16-patch-fault`` shows the patch check failing on a map with a
NAND gate placed on a NOR spare, and ``make r16-start-fault`` the start
check failing on a changed DEF. ``make r16-bench-on-r15`` runs release
1.6's bench on release 1.5's RTL and must see it fail.

17. Release 1.7 layout
======================

Release 1.7 is laid out by ``flow/release_1_7.mk`` as the variant r17,
from its own synthesis of the patched copy with the deeper macros, in
release 1.3's die and pins. Its settings are ``flow/config_1_7.mk``,
which start from release 1.5's (made for a start utilization of 62%) and
change the macros, the die and these steps.

.. table:: Steps of release 1.7

   ==============================  ============================================================
   Step                            Script and purpose
   ==============================  ============================================================
   macro placement                 ``flow/macros_1_7.tcl``: floorplan B of spec section 14.8,
                                   found by query, with the strips and the band sized from the
                                   units' registers and checked against the replica queues'
                                   need
   capture registers               ``flow/pre_gp_1_7.tcl``: release 1.4's registers at the SRAM
                                   output pins through global placement, except the lower
                                   tracker macro's, which global placement puts beside its
                                   channel
   clock trees                     ``flow/pre_cts_1_7.tcl``: release 1.3's trees with release
                                   1.4's macro clock tap, the tap at the centre of the leaf
                                   drivers and each level buffer drawn toward its driver
   SRAM macro list                 ``SRAM_MACROS``, which the layout flow, the scripts, the
                                   synthesis and the simulators read; releases 1.0 to 1.6 keep
                                   their two macros by default
   ==============================  ============================================================

A channel between stacked macros is reached by the clock only through its
mouths, since Metal4 is blocked over the macros and Metal5 runs along
them. The lower tracker macro's 60 capture registers, held at its pins in
the middle of a 784 um channel, arrived up to 2.82 ns, past the insertion
target, so they are left to global placement, which puts them beside the
channel; the tracker's read leaves 0.96 ns for the longer wire. A trial
that gave the channels a side of their own in the tree added a level and
took the latest pin to 2.84 ns, and was dropped. The top levels of the
tree grouped the east edge's loads under one buffer at its centre, which
sent the southeast corner's clock north and back: drawing each level
buffer toward its driver, within its loads' bounding box, took the
latest clk_core pin from 2.761 to 2.590 ns.

``make check-floorplan-r17`` holds the placed design to the floorplan
and scan targets at 62.3%, ``make congestion-picture-r17`` draws the
congestion at global routing (``runs/congestion_1_7.png``), and ``make
r17-bench-on-r16`` runs release 1.7's bench on release 1.6's RTL, which
must fail. ``make signoff-release RELEASE=1.7`` builds release 1.3's
final DEF for the frozen check in a make of its own, with release 1.3's
macros.

18. Release 1.8 ECO
===================

Release 1.8 is made by the stages of ``flow/release_1_8.mk`` on release
1.6's routed database, which the start check holds to release 1.6's sums
(``eco/release_1_8/start.sha256``). The stages are release 1.6's, with
four changes.

.. table:: Release 1.8 ECO stages beyond release 1.6's

   ===================================  ======================================================
   Stage                                Change
   ===================================  ======================================================
   cone search (``rewire.json``)        reads a view of release 1.6's netlist in which each
                                        spare flop of release 1.6 has its register's name and
                                        its scan multiplexer's functional input on D
                                        (``scripts/eco_register_view.py``); a reconnected pin
                                        behind buffers that drive it alone moves to the first
                                        buffer's input (``scripts/eco_reuse_buffers.py``)
   spare map (``map.json``)             leaves out the spares that release 1.6 took, whose
                                        inputs no tie cell drives, weighs the pins that a new
                                        register's output takes over, moves each flop with its
                                        scan multiplexer, and lets a NAND2, NOR2, AOI21 or
                                        OAI21 with inputs joined stand in for an inverter, a
                                        NOR2 or a NAND2
   routing (``route/``)                 keep-out blockages two tracks wide on Metal2 and Metal3
                                        over the data nets of the worst paths of each check
                                        (``protect/``, ``r18_1_kept.def``), for the routing
                                        alone; the router's violations of held nets under them
                                        are set aside before the check of its report
   slack comparison (``slacks/``)       every endpoint's slack in both modes at every corner
                                        against release 1.6's, and the patch's endpoints
   ===================================  ======================================================

The patch is the cone of the nets whose pins or wiring it changed, and
``scripts/endpoint_slacks.tcl`` marks every endpoint whose data or clock
path can pass one of them. ``scripts/slack_compare.py`` holds the worst
slack of each check outside the patch within 1 ps of release 1.6's and
lists every endpoint outside it whose own slack moved by more, which a
new wire's coupling to its neighbours can cause. ``make
r18-slack-compare-fault`` shows it failing on a moved and a missing
endpoint, ``make r18-lef-compare-fault`` the abstract comparison failing
on a moved pin shape, ``make r18-patch-fault`` and ``make
r18-start-fault`` the patch and start checks failing as for release 1.6,
and ``make r18-bench-on-r16`` release 1.8's bench failing on release
1.6's RTL.

19. Release 1.9 layout
======================

Release 1.9 is laid out anew from its synthesized netlist by the stages
of ``flow/release_1_9.mk``, which are release 1.5's with release 1.5's
scripts and settings (``flow/config_1_9.mk`` includes
``flow/config_1_5.mk``). The chip keeps release 1.8's outline and
signal pins, so the die and core are release 1.5's, given by
``DIE_AREA`` and ``CORE_AREA`` rather than by a utilization, and
``flow/pins.tcl`` places the same pins at the same places. The fill
queues raise the start utilization in that core from 62.2% to 65.4%,
which the outline check holds (``R19_UTILIZATION``).

Three changes follow from the larger netlist.

.. table:: Release 1.9 layout stages beyond release 1.5's

   ====================================  ======================================================
   Stage                                 Change
   ====================================  ======================================================
   macros (``flow/macros_1_5.tcl``)      the strip beside the two-port column is sized at
                                         release 1.5's 62% (``MACRO_UTILIZATION``) and held
                                         where the slot at the west edge keeps a TopMetal1
                                         strap of each supply: 186.3 um held, 233.2 um wanted,
                                         so the strip's cells spill west into the band
   scan (``flow/scan_chains.tcl``)       the chains split 14 and 2 between the trees as
                                         ``constraints/func.sdc`` times the scan ports, where
                                         the flop counts alone would give 13 and 3, so the two
                                         clk_mem chains grow longer
   hold ECO (``flow/eco_hold_1_9.tcl``)  on the routed layout, each configuration output
                                         whose shift-mode hold slack at the fast corner lies
                                         below 0.05 ns on the layout tool's extraction gets a
                                         delay cell (``sg13g2_dlygate4sd1_1``) ahead of its
                                         port buffer, placed with every other cell locked and
                                         routed alone; the result is the fill database of the
                                         variant ``r19_hold``, which the stock steps report and
                                         stream
   ====================================  ======================================================

The configuration outputs miss hold in shift mode because clk_scan
reaches the configuration registers through the clk_cfg branch, which
``flow/post_cts_1_3.tcl`` balances to the median clk_core arrival on the
placement's estimate, about 0.17 ns before the registers whose arrival
the port budgets count from. Fourteen outputs met hold by less than
0.05 ns, the worst at -0.019 ns as sign-off read it, and the ECO mends
them without touching the tree.

20. Release 1.10 layout
=======================

Release 1.10 is laid out anew from its synthesized netlist by the stages,
scripts and settings of release 1.9 (``flow/release_1_10.mk``, with
``flow/config_1_9.mk`` and the hold ECO ``flow/eco_hold_1_9.tcl``), in
release 1.5's die and core and with the same signal pins. The netlist
fills 65.4% of the core at the start (``R110_UTILIZATION``). A one-off
listing of every pin shape of release 1.9's and release 1.10's final
layouts is equal, the names of the nets on the scan outputs aside.

The scan stitch (``flow/scan_chains.tcl``) gives each scan output a
buffer of its own. The placement's repair removes the synthesis buffers of
the scan outputs before the chains are stitched, and an output joined
straight to its chain's last flop then shares that net with the flop's
other loads, which the port-buffer rule forbids. Where the port has no
buffer left, the stitch places a ``sg13g2_buf_2`` beside its pin, keeps it
from the repairs and connects its supplies. Release 1.9's layout met the
rule only because a repair buffer for load stood between each scan output
and its flop.

The hold ECO's margin and cells are release 1.9's. On release 1.10's
routed layout it found 84 outputs below 0.05 ns in shift mode at the fast
corner, the configuration outputs among them and 53 of the memory port's
write data and address, the worst at -0.020 ns, and each got a delay cell
ahead of its port buffer.

21. Release 1.11 layout
=======================

Release 1.11 is laid out by ``flow/release_1_11.mk`` as the variant
r111, from release 1.10's copy synthesized with the flow constraints at
6.25 ns (``make r111-synth``), in release 1.3's die and pins. Its settings
are ``flow/config_1_11.mk``, which are release 1.4's (``flow/config_1_4.mk``:
the SRAM capture registers at the macro pins and each macro clock at its
tree's tap, 0.1 ns ahead of its capture registers) with release 1.7's
clock-tree placement (``flow/pre_cts_1_7.tcl``: the tap at the centre of
the leaf drivers and each level buffer drawn toward its driver). With
release 1.4's tree alone the latest clk_core pin arrived at 2.739 ns,
past the insertion limit, and release 1.7's placement brought it to about
2.5 ns. The hold ECO is release 1.10's, and the start utilization in the
frozen core is 56.1% (``R111_UTILIZATION``). Every sub-make of the
release takes the grade's period from ``CORE_PERIOD``, which
``RELEASE=1.11`` exports.

22. Release 1.12 layout
=======================

Release 1.12 is laid out by ``flow/release_1_12.mk`` as the variant
r112, from its own synthesis of the patched copy with the deeper macros,
with release 1.7's stages and scripts (``flow/config_1_12.mk`` includes
``flow/config_1_7.mk``) in release 1.3's die and pins, and release 1.10's
hold ECO. The start utilization in the frozen core is 65.1%
(``R112_UTILIZATION``), against release 1.7's 62.3%.

One step differs from release 1.7's. The tree script groups the clock
pins of free-running registers by side and count alone, and in release
1.7's floorplan a group of eight then held four tracker registers west of
the macro column and four registers of the request crossing and write
buffer east of it, about 1,000 um apart, whose leaf reached 195 ps of
slew. Where a layout sets ``PLAIN_LEAF_SPAN_UM``, the groups of those pins
are split by span as the leaves of the register banks are, and release
1.12 sets 250 um, the span up to which a ``sg13g2_buf_8`` leaf serves. The
other layouts do not set it and are unchanged.

23. Releases 1.13 to 1.15 layout
================================

Each release with eight completion slots is laid out anew with the
stages and settings of the release that it replaces, as a variant of its
own, from its own synthesis.

.. table:: Layouts of releases 1.13 to 1.15

   =======  ===================  ===========================  ======================  ===========
   Release  Make file            Settings                     Die and pins            Start
   =======  ===================  ===========================  ======================  ===========
   1.13     release_1_13.mk      config_1_11.mk, at 6.25 ns   release 1.3's (frozen)  56.2%
   1.14     release_1_14.mk      config_1_9.mk                release 1.5's outline   65.7%
   1.15     release_1_15.mk      config_1_12.mk               release 1.3's (frozen)  65.3%
   =======  ===================  ===========================  ======================  ===========

On the layout tool's extraction of each routed layout every
configuration output meets hold in shift mode at the fast corner by more
than release 1.10's margin of 0.05 ns, so release 1.10's hold ECO is not
run. The final views of releases 1.14 and 1.15 are the routed layouts'
own. In release 1.13's one leaf of sg13g2_buf_2 brought eight write
buffer capture registers to 2.706 ns at the slow corner, past the
insertion limit of 2.7 ns, while every other clock pin arrived by 2.663
ns. Its clock ECO (``flow/eco_clock_1_13.tcl``, ``make r113-clock``)
reads the slow corner's hand-off extraction of the routed layout, makes
each leaf whose pins arrive later than 2.68 ns the next larger buffer,
legalizes it with every other cell locked and routes its nets again. It
made that one leaf sg13g2_buf_4, without displacement and with no
routing violation, and the stock steps report and stream the result as
the variant r113_clock. The start
utilization is the outline check's target (``R113_UTILIZATION`` to
``R115_UTILIZATION``). Every sub-make of release 1.13 takes the grade's
period from ``CORE_PERIOD``, which ``RELEASE=1.13`` exports.

24. Not done
============

The kit's extra DRC rules and its density rules are not part of the
sign-off run (the extra rules ran once as a probe, without a marker), and
the GDS carries no fill, which the chip adds. The
static drop is read with ideal supplies at the crossings of the
TopMetal1 straps with TopMetal2 lines 300 um apart
(``signoff/power_sources.toml``), and the drop of the chip's own grid is
not included.

The metal-only trial of release 1.2 stops at its fill database and was
judged by sign-off runs of single checks (frozen, equiv, slack and
others), not by a whole run to GDS. Its routing probe names the spares
without access only as far as the router stops on them, so a spare that
the probe passes may still be shut in by wiring that a later fix adds.
The base-layer ECO's router may move nets that the patch did not touch,
as release 1.1's did. The frozen figure nets_rerouted is 77 in run 11,
and ``scripts/layer_changes.py`` finds the wiring of 77 nets changed on
Metal2, so no more nets moved than that figure shows.

Release 1.3's spare keep-outs are capacity cuts of global routing, not
hard blockages, since the clusters' own ties must reach their pins on
Metal2; the probe, not the cut, tells which pins stay reachable. The
ties that release 1.3 shares at the SRAM pins stand beside the macro
edge without a check of coupling onto those static nets, which the layout
tool's repairs weigh on signal nets only.

Release 1.4 closes with 0.093 ns of setup slack on the SRAM read and
0.017 ns of hold slack in shift mode at the fast corner (run 13). Its
macro clock offsets are set on estimated wires after the clock step and
are not adjusted again after routing.

Release 1.5's congestion picture is OpenROAD's global route of the
placement, not the layout tool's, which reports only the gcell edges
over their adjusted capacity (10 in the final layout, each with free
tracks, and none in OpenROAD's route). The density and extra DRC rules,
pulse widths with routed delays and removal on port-released resets stay
unchecked for release 1.5 as for the others.

Release 1.6's spare map weighs wire lengths, not timing, and its late
paths are judged only by the sign-off run after routing. Its touched nets
are routed with every other net held, so the router cannot make room by
moving a neighbour, and a net that loses pins keeps its old wiring on
Via3 and above as dangling stubs, which the antenna and DRC checks of the
sign-off run judge with the rest.

Release 1.7's floorplans were judged at global routing by the layout
tool's overflow report and the placement of the units, and only
floorplan B was routed. Its spare set is release 1.3's, placed by
cluster; the clock leaves beside each cluster were not given room for its
spare flops, which release 1.6's record asked of the next layout, and the
clk_cfg branch keeps release 1.3's construction, without the changes of
spec section 12.9.

Release 1.9's signal pins are compared with release 1.5's floorplan by a
one-off listing of the pin shapes, not by a [frozen] check of its
sign-off configuration, which would need release 1.5's layout in the
build: the signal pins are equal, and two TopMetal1 supply pins moved
with the straps over the strip. The hold ECO's margin is set on the
layout tool's extraction, and its effect is judged by the sign-off run
alone. Release 1.9's spare set is release 1.3's, placed by cluster as in
release 1.5, without clock-leaf room reserved beside the clusters.

Release 1.10's pins are compared with release 1.9's in the same way. The
hold ECO's reading differs from sign-off's by up to 0.085 ns in shift
mode at the configuration outputs, partly because it takes the port
budgets' reference before it reads the parasitics, so its margin of 0.05
ns delays more outputs than sign-off would see below it: 84 in release
1.10, 2 in release 1.11 and 163 in release 1.12. Releases 1.11 to 1.15
share release 1.3's spare set and its placement by cluster, without
clock-leaf room reserved beside the clusters. The hold in shift mode at
the configuration outputs of releases 1.13 to 1.15 is judged by the
sign-off run alone.
