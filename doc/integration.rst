===================================
Sense-DOB chip integration notes
===================================

Sense-DOB is delivered as one hard block, ``sense_dob``, with its GDS, LEF,
Liberty views, netlist, parasitics and constraints. This note lists what the
chip around it must provide and what it may rely on. Port and register
details are in the Sense-DOB interface reference.

1. Clocks
=========

The block needs the clocks below at its southwest corner.

.. table:: Clocks at the block boundary

   =========  =========  ====================================================
   Port       Period     Requirement
   =========  =========  ====================================================
   clk_core   7.142 ns   from the chip clock unit, the same clock as the
                         replicas' AXI ports
   clk_mem    8.000 ns   from the memory fabric, asynchronous to clk_core
   clk_scan   40.0 ns    from the test controller, used only with test_mode
   =========  =========  ====================================================

Either functional clock may run slower than rated, in any ratio, and each
reset must then be held for at least nine clk_core and eight clk_mem
cycles.

test_mode selects each domain's clock in a test multiplexer that has no
clock gating check, so it must be static: the test controller changes it
only while clk_core, clk_mem and clk_scan are held.

clk_cfg is made inside the block. The AXI4-Lite fabric must run on the
divide-by-2 of clk_core whose rising edge follows the core cycle in which
``cfg_phase`` is high. ``cfg_phase`` keeps toggling while the block's core
clock is stopped, so the fabric stays in phase across a stop.

The chip must meet the port budgets below outside the block. They are
the specification's, counted from the mean clock arrival at the block's
port registers, and the block meets its side of each in func mode at every
corner. In shift mode every functional port has 10.0 ns outside against
clk_scan.

.. table:: Port budgets outside the block, func mode

   ==================================  ==========  =================  ==================
   Ports                               Clock       Input max / min    Output max / min
   ==================================  ==========  =================  ==================
   rep0\_ to rep2\_ (replica AXI)      clk_core    3.2 / 0.5 ns       3.2 / 0.0 ns
   lock_resync_ack, lock_resync_req    clk_core    3.2 / 0.5 ns       3.2 / 0.0 ns
   cfg_phase, stop_core_ack            clk_core    \-                 3.2 / 0.0 ns
   mem\_ (memory AXI)                  clk_mem     3.2 / 0.5 ns       3.2 / 0.0 ns
   stop_mem_ack                        clk_mem     \-                 3.2 / 0.0 ns
   csr\_ (AXI4-Lite)                   clk_cfg     7.8 / 0.5 ns       7.8 / 0.0 ns
   ==================================  ==========  =================  ==================

The resets and stop requests are asynchronous. Each reaches its
synchronizer within one period of its domain.

The block's own trees take each clock from its port to the registers.
The chip balances its clock tree against the insertion delays below,
which are the clock-tree arcs of the hand-off timing models, each written
from its own corner's parasitics (rising edge, the smallest input
transition of their tables, without derates).

.. table:: Clock insertion delay inside the block

   ========  ====================  ====================  ====================
   Clock     Slow, min to max      Typical, min to max   Fast, min to max
   ========  ====================  ====================  ====================
   clk_core  2.24 to 2.50 ns       1.41 to 1.62 ns       0.96 to 1.10 ns
   clk_mem   2.03 to 2.20 ns       1.32 to 1.42 ns       0.91 to 0.99 ns
   ========  ====================  ====================  ====================

The block's own clock-tree check (``scripts/check_clock_tree.tcl``, run by
``make check-clock-tree``) judges the specification's limits of 2.7 ns
insertion and 0.6 ns skew at the slow corner, on the slow corner's
hand-off parasitics, and reads larger figures than the models for the
reasons below. Run 08 timed the flow's own nominal extraction instead,
which the table keeps for comparison.

.. table:: Slow-corner insertion delay and skew of the clock-tree check

   ==========  ==================  ========================  ========================
   Domain      Models (max)        Check, run 09, slow SPEF  Check, run 08, nominal
   ==========  ==================  ========================  ========================
   clk_core    2.50 ns             2.648 / 0.272 ns          2.581 / 0.278 ns
   clk_mem     2.20 ns             2.334 / 0.176 ns          2.333 / 0.295 ns
   ==========  ==================  ========================  ========================

The check takes the latest late arrival at every register and SRAM clock
pin of the domain (clk_cfg's registers count to clk_core) and the spread
of those arrivals as skew. It applies the 5% late derate of the
constraints, which adds about 0.12 ns at this depth, and drives the clock
port through the constraints' sg13g2_buf_4, which adds about 0.02 ns. The
models carry neither, since the model writer leaves derates out and the
models are written without port drivers. The flow's nominal extraction,
written by the layout tool with its own settings, has 3.8% more
capacitance than sign-off's nominal extraction and less resistance (1.10
against 1.28 kohm on the largest net, net13468), so run 08 read the
clk_core insertion 0.067 ns lower. Both sets of figures are within the
limits.

2. Resets
=========

Both resets are asynchronous, active low, and must be held for at least
64 ns at the rated clocks (section 1 gives the length for slower ones).
``rst_mem_n`` must also reset the memory fabric: the block owes no
response on the memory port after it, and a fabric that answered a request
from before the reset would be matched to a later one. ``rst_core_n`` resets
the core and configuration logic. The block keeps its replica ports closed
after either reset until the other side is back and, after a core reset,
until the memory side has drained every response owed to earlier requests.

Each reset releases through a two-flop synchronizer of its own domain, and
the release reaches every register of the domain within one cycle.
Recovery and removal are timed inside the block without exceptions on the
reset trees (``make reset-timing``). Each reset may be asserted alone, in
traffic, with the other domain running or stopped, and the block's ports
accept nothing while the logic behind them is in reset.

3. Clock stops
==============

``stop_core_req`` and ``stop_mem_req`` are asynchronous levels. The block
answers each with its acknowledge once the domain has finished every
handshake in progress and its root gate is closed. The requester must keep
the request high until the acknowledge rises, and must then wait for the
acknowledge to fall after it lowers the request before it counts the domain
as running. The two requests may be raised together or in either order.
Each domain stops whether the other domain's clock runs or not.

A reset of the domain during its stop lowers the acknowledge, and the
domain stops again if it still sees the request. A request lowered just
after the reset's release may therefore see one more acknowledge, which
rises within six cycles of the domain's clock after the request has fallen
and then falls again.

4. Lockstep controller
======================

``lock_resync_req[i]`` rises when replica i is flagged and stays high until
``lock_resync_ack[i]`` rises. The controller raises the acknowledge once the
replica has been resynchronized, and lowers it after the request has
fallen. All three replicas must then present identical requests, since
the block reopens all three ports in the same cycle.

A disagreement reaches ``lock_resync_req`` within five core cycles,
counted from the handshake of the disagreeing beat and leaving out the
cycles in which it waits behind older requests of its queue. A replica
that is late by one cycle with a lone AR or with an AW is waited for and
not flagged. Its AR is accepted one cycle after the others', and its AW
holds WREADY low on every port for that cycle. A replica later or silent
is flagged, with ``lock_resync_req`` high in cycle 5, counting the other
replicas' handshake as cycle 1, and the others go on without it. A
replica flagged while the others wait for it, or while they wait for a
request of its own, is left out and the others go on; only a
disagreement of the two that remain is then fatal.

An AR that the other replicas present in the same cycle as a W beat is
waited for until ARREADY is high again, normally in cycle 3. A replica
that presents ARVALID in cycle 2 and whose AR is taken then is one cycle
late and is not flagged. One silent or later raises ``lock_resync_req``
in cycle 5. A replica one cycle late with both the W beat and the AR is
flagged, because the common ready cannot take its pair a cycle after the
others' (spec section 16.4).

5. Physical
===========

The replica ports are on the north edge (rep0 west, rep2 east), the memory
port on the east edge, the configuration, lockstep and test ports on the
west edge, and the clocks and resets at the southwest corner. Signals use
Metal1 to Metal5. The supply pins are the TopMetal1 straps, and TopMetal2 is
left free for the chip's own grid.

The block's grid is listed below. The standard-cell rows take their
supply from Metal1 rails joined directly to the TopMetal1 straps, and the
SRAMs from Metal5 straps over them, joined to their Metal4 pins and to
TopMetal1.

.. table:: Block supply grid

   ==========  =============================  ===================================
   Layer       Shapes                         Role
   ==========  =============================  ===================================
   Metal1      0.44 um follow-pin rails       standard-cell supply
   Metal5      1.60 um straps, 30.24 um       over the SRAMs only, joined to their
               pitch                          Metal4 pins
   TopMetal1   4.00 um vertical straps,       supply pins of the block
               75.60 um pitch
   TopMetal2   none                           left to the chip
   ==========  =============================  ===================================

The chip's grid joins every TopMetal1 strap from TopMetal2 lines across the
block no more than 300 um apart, the first within 150 um of the south edge.
The block's static IR drop is judged with the supplies fed only at those
crossings (``signoff/power_sources.toml``, written by
``scripts/power_sources.py`` from the final DEF); the drop of the chip's
own grid comes on top and shares the 3% budget.

The GDS carries no metal or active fill. The chip's fill step adds it, and
the kit's density rules are checked on the chip.

6. Hand-off views
=================

The chip receives the views that ``make handoff RELEASE=N`` writes into
the folder of its release (section 9). Every file with a corner in its
name belongs to that corner alone.

.. table:: Hand-off views

   ========================  ==================================================
   File                      Content
   ========================  ==================================================
   sense_dob.gds             final layout
   sense_dob.lef             abstract with signal pins, supply pins and
                             obstructions
   sense_dob.v               final netlist with the antenna diodes, without
                             fill cells
   sense_dob_slow.spef       parasitics, slow corner (capacitance x1.12)
   sense_dob_typ.spef        parasitics, typical corner (nominal)
   sense_dob_fast.spef       parasitics, fast corner (capacitance x0.88)
   sense_dob_slow.lib        timing model, 1.08 V and 125 C
   sense_dob_typ.lib         timing model, 1.20 V and 25 C
   sense_dob_fast.lib        timing model, 1.32 V and -40 C (SRAM views at
                             -55 C)
   sense_dob_func_slow.sdc   func mode constraints, slow corner
   sense_dob_func_typ.sdc    func mode constraints, typical corner
   sense_dob_func_fast.sdc   func mode constraints, fast corner
   sense_dob_shift_slow.sdc  shift mode constraints, slow corner
   sense_dob_shift_typ.sdc   shift mode constraints, typical corner
   sense_dob_shift_fast.sdc  shift mode constraints, fast corner
   ========================  ==================================================

The models relate the configuration port to clk_core, so the chip times
the csr\_ paths over two clk_core periods, from and to the edges on which
its divide-by-2 clock rises, with hold at the launching edge.

6.1 Parasitics
--------------

The three SPEF files come from one extraction of the final DEF with the
kit's OpenRCX rules and the technology LEF's via resistance, as the
sign-off command extracts it. The capacitance, ground and coupling alike,
is then scaled by 1.12 for the slow corner and by 0.88 for the fast one,
and the resistance is kept. The netlist is written in the same session.
It keeps the 37 antenna diodes that the flow's own netlist leaves out
with the other physical cells, so that every pin in the SPEF files has
its instance. Each timing model is written in a session of its own from
the SPEF and constraints of its corner.

``make handoff`` compares each file with the sign-off run's SPEF of the
same corner. The comparison below is that of run 09, whose layout is run
08's.

.. table:: Hand-off SPEF against sign-off's, run 09

   =======  ======  ===========  ===========  =================  =====================
   Corner   Nets    Total        Sign-off     Largest net gap    net13468 (largest)
   =======  ======  ===========  ===========  =================  =====================
   slow     53,483  605.7586 pF  605.7586 pF  0.000001 pF        0.485783 / 0.485782 pF
   typ      53,483  540.8559 pF  540.8559 pF  0.000000 pF        0.433734 / 0.433734 pF
   fast     53,483  475.9532 pF  475.9532 pF  0.000001 pF        0.381686 / 0.381686 pF
   =======  ======  ===========  ===========  =================  =====================

The clock port nets agree to the printed digit as well (clk_core 1.072,
0.957 and 0.842 fF at slow, typical and fast). The check fails when the
total differs by more than 0.1% or any net by more than 1% and 0.5 fF.

6.2 Mode constraints
--------------------

The committed constraints count each port budget from the mean arrival of
its clock at the block's registers, through a procedure of the sign-off
command. The hand-off files need no such procedure. Each is written by the
layout tool for one mode and one corner, on that corner's libraries and
parasitics, with every constraint written out by name and each budget
turned into a number.

The arrival of a clock is measured on its rising-edge registers, without
the SRAMs and the registers whose outputs carry a clock. For each
register the midpoint of its early and late arrival is taken, and the
register whose midpoint lies nearest the mean of them all stands for the
clock, as in the sign-off run. Its early arrival is added to the -min
input delays and its late arrival to the -max input delays, and the same
arrivals are taken off the output delays. A generated clock's arrival is
counted from its own source (the output of the clk_cfg gate), since a
timing tool adds the latency up to there itself. The arrivals below are
written at the head of each file.

.. table:: Clock arrival in the hand-off constraints

   ======  ========  ========  ==============  ==============  ==============
   Mode    Clock     Corner    Mean (ns)       Early (ns)      Late (ns)
   ======  ========  ========  ==============  ==============  ==============
   func    clk_core  slow      2.4068          2.2865          2.5272
   func    clk_mem   slow      2.1248          2.0177          2.2301
   func    clk_cfg   slow      2.2819          1.6439          1.8170
   func    clk_core  typ       1.5538          1.4762          1.6315
   func    clk_mem   typ       1.3798          1.3070          1.4446
   func    clk_cfg   typ       1.4401          1.0358          1.1448
   func    clk_core  fast      1.0606          1.0075          1.1136
   func    clk_mem   fast      0.9514          0.9038          0.9989
   func    clk_cfg   fast      0.9755          0.7081          0.7826
   shift   clk_scan  slow      2.5003          2.3753          2.6253
   shift   clk_scan  typ       1.6116          1.5310          1.6922
   shift   clk_scan  fast      1.1007          1.0456          1.1557
   ======  ========  ========  ==============  ==============  ==============

The mean counts from the clock port, and the early and late arrivals of
clk_cfg from its gate, whose own latency is 0.548, 0.348 and 0.229 ns at
the three corners. The layout tool's timer reads the arrivals up to
0.6 ps apart from the sign-off command's, so for clk_core at every corner
and for clk_scan it picks another register than the sign-off run, among
registers whose arrivals lie within a picosecond of each other. The
budgets then differ from the sign-off run's by less than 1 ps. A file
holds only for the corner in its name. The files set on-chip variation analysis and keep the
constraints' 5% derates, port drivers and loads. Each exception's reason
stands beside it in the committed constraints (``constraints/``), which
the written files do not repeat.

6.3 Timing of the hand-off files
--------------------------------

``make handoff`` times every mode at every corner in a fresh ``sta``
session that reads the hand-off netlist, the SPEF of the corner, the
kit's cell Liberty and SRAM Liberty of that corner and the hand-off SDC,
and nothing else. The session enables recovery, removal and clock-gating
checks, as sign-off does. The check fails on any warning or error of the
timer, an input without input delay or an output without output delay,
an unconstrained endpoint or any other finding of check_setup, a loaded
net without parasitics, or a worst
setup or hold slack more than 5 ps from the sign-off run's figure for
that mode and corner (``build/signoff/sense_dob/report.json``, which must
name the handed-off DEF among its inputs). The files carry sign-off's
derates, uncertainties, loads and parasitics, so the slack differs only
by the arrivals that the layout tool reads (at most 0.7 ps in run 09). A
missing figure fails.
The clock ports of the other mode (clk_scan in func, clk_core and clk_mem
in shift) have no input delay and pass, because no timed path starts at
them.

The worst slacks below are those of run 09's layout with the files that
the layout tool writes, from ``make handoff`` after run 09.

.. table:: Worst slack of the hand-off files against sign-off, ns

   ======  ======  =========  =========  ==========  ========  ========  ==========
   Mode    Corner  Setup      Sign-off   Difference  Hold      Sign-off  Difference
   ======  ======  =========  =========  ==========  ========  ========  ==========
   func    slow    0.413658   0.413659   -0.000001   0.321063  0.321062  +0.000001
   func    typ     1.761463   1.761005   +0.000458   0.187704  0.187704  0.000000
   func    fast    2.474896   2.474764   +0.000132   0.099802  0.099803  -0.000001
   shift   slow    24.409243  24.409681  -0.000438   0.167998  0.168692  -0.000694
   shift   typ     26.050137  26.049946  +0.000191   0.086518  0.086595  -0.000077
   shift   fast    26.993050  26.993007  +0.000043   0.043758  0.043873  -0.000115
   ======  ======  =========  =========  ==========  ========  ========  ==========

``make handoff-fault`` shows the checks rejecting planted faults: the
func file of the slow corner without the input delays of rep0_awvalid,
timed on the nominal parasitics against a copy of the sign-off report
without that mode and corner's hold figure (``tests/cases/handoff_sdc_bad``),
the nominal SPEF given as the slow corner's (``tests/cases/handoff_spef_bad``),
and a LEF and a fast model each without one pin (``tests/cases/handoff_bad``).

7. What the timing models leave out
===================================

The Liberty models cover func mode at one corner each. They hold setup and
hold arcs on the inputs, clock-to-output arcs on the outputs and the
clock-tree delays of clk_core and clk_mem. They leave out the following,
which the chip must take from elsewhere or need not time:

- shift mode, which the chip times from the netlist, the SPEF and the shift
  constraints of its corner;
- test_mode, scan_en and clk_scan, which have no arcs;
- the inputs that the logic does not read (csr_wdata[30:8], and
  csr_wdata[7] in release 1.0 only, the two low
  address bits of csr_araddr and csr_awaddr, and the replicas' WLAST) and
  the memory port's tied outputs (AWLEN, AWSIZE, AWBURST, AWID, WSTRB,
  WLAST and the three low bits of AWADDR);
- hold arcs on the resets and stop requests, which are asynchronous and
  have setup arcs from their one-period bounds only;
- derates on the clock-to-output and clock-tree delays, so that the
  chip's own derates apply to them (the setup and hold arcs include the
  5% derates);
- the crossings between clk_core and clk_mem, which end at registers
  inside the block.

The SRAM views of the fast model are the kit's -55 C views, the coldest
that the kit gives, at 1.32 V.

8. Stop-restart results
=======================

The requirements' stop-restart run puts sustained traffic through the
block within 40,000 cycles, with 200 clock stops and 20 single-domain
resets taken at idle, and checks that no beat is lost, duplicated or
corrupted and that no gated clock breaks the minimum pulse width. It ran
four-state on the final netlist of each offered release, with a pulse
monitor on every clock root and on each clock gate (``make
stop-restart-netlist``, seed 1).

.. table:: Stop-restart runs on the final netlists

   =======  ========================  =========  ============  ========  ==========
   Release  Run                       Cycles     Beats         Monitors  Violations
   =======  ========================  =========  ============  ========  ==========
   1.14     23                        17,786     7,072         986       0
   1.13     22, clk_core at 6.25 ns   18,402     6,372         1,035     0
   1.15     24                        17,786     7,072         992       0
   =======  ========================  =========  ============  ========  ==========

Each run took 200 stops (128 of the core domain and 114 of the memory
domain, 42 of them joint) and 20 resets of 64 to 189 ns. The shortest
pulses are half a period of each clock, so no gate cut a pulse short. The
run uses the cells' functional models without routed delays, and the
minimum pulse widths with routed delays are checked statically by the
sign-off run.

9. Releases and grades
======================

Three releases are offered to chips. Each has the mends of the
specification's sections 16 and 17, the eight completion slots of
section 20 (function revision 7) and its own layout, signed off by its
own run.

.. table:: Releases offered

   =======  ===========  ========  ===================  ============  ========================  ================================
   Release  ID           Grade     clk_core / clk_cfg   Write buffer  Die                       Views
   =======  ===========  ========  ===================  ============  ========================  ================================
   1.14     0x5D0B0107   140 MHz   7.142 / 14.284 ns    256 words     1,855.81 x 1,329.90 um    ``build/sense_dob/r114/handoff``
   1.13     0x5D0B0107   160 MHz   6.25 / 12.5 ns       256 words     2,004.20 x 1,435.89 um    ``build/sense_dob/r113/handoff``
   1.15     0x5D0B0117   140 MHz   7.142 / 14.284 ns    512 words     2,004.20 x 1,435.89 um    ``build/sense_dob/r115/handoff``
   =======  ===========  ========  ===================  ============  ========================  ================================

clk_mem (8.0 ns) and clk_scan (40 ns) are the same in every release.
Each release's views are written by ``make handoff RELEASE=N`` into the
folder above and belong to that release alone. Release 1.13's mode
constraints carry ``create_clock -period 6.250000`` on clk_core, and its
timing models were written from them, so a chip that runs the core clock
at 160 MHz takes release 1.13's views. The clock unit must not give the
block a shorter period than that of its grade. Sections 1 to 8 were
written for the 140 MHz grade; where they give a figure in core periods,
release 1.13 takes 6.25 ns for it.

Releases 1.0 to 1.12 are no longer offered, and these notes give no
rules for them. Each carries faults that the offered releases mend:
releases 1.0 to 1.8 those of the specification's section 16.1, release
1.9 that of section 17.1, and every one of them the four completion
slots of section 20.1, with which a stream of single-beat writes can
settle at 931 MB/s (release 1.11) or 815 MB/s (releases 1.10 and 1.12).
A chip that
holds one of them takes the offered release of the same outline in its
place, with the same wiring to the block.

.. table:: Offered release for each release no longer offered

   ==========================  ==================================================
   Release no longer offered   Offered release in its place
   ==========================  ==================================================
   1.5, 1.6, 1.8 to 1.10       1.14, with the same die, core, signal pins and pin
                               order
   1.4, 1.11                   1.13, with the same die, core, pins and pin order
   1.7, 1.12                   1.15, with the same die, core, pins and pin order
   1.0 to 1.3                  1.13 or 1.15, with the same die, core, pins and
                               pin order
   ==========================  ==================================================

10. The two outlines
====================

Release 1.14 has the smaller outline, for the smaller member of the
processor family: its die is 1,855.81 x 1,329.90 um (2,468,043 um2),
against 2,004.20 x 1,435.89 um (2,877,811 um2) for releases 1.13 and
1.15. Both have the same ports, and each pin stays on its edge and in its
order along the edge: the replica ports on the north edge, rep0 to rep2
from west to east in AXI channel order, the memory port on the east edge
with its read channels in the north half, the configuration,
resynchronization, stop and test ports on the west edge, and the clocks
and resets at the southwest corner. The pins stand at other places, spread
over the shorter edges by the same rule, so the chip's wiring to the block
keeps its order but not its coordinates between the two outlines, and
neither drops into the other.

The supply pins are the TopMetal1 straps at the same pitch (75.6 um) and
offset from the core's west edge, 24 VDD and 25 VSS straps over the
smaller core. The feed points that the IR-drop figure assumes are
TopMetal2 lines 300 um apart across them in both outlines
(``signoff/power_sources_1_5.toml`` for release 1.14,
``signoff/power_sources.toml`` for releases 1.13 and 1.15). Everything in
sections 1 to 8 that is not a coordinate holds for both outlines.

11. Function and ID by release
==============================

Software reads the release from ID. The function, ID, outline and grade
of every release are listed below, the releases no longer offered
included, so that software can tell them apart.

.. table:: Function and ID by release

   =======  ===========  =============================================  ========================  ========
   Release  ID           Function beyond release 1.0                    Die                       Grade
   =======  ===========  =============================================  ========================  ========
   1.0      0x5D0B0100   none                                           2,004.20 x 1,435.89 um    140 MHz
   1.1      0x5D0B0101   COUNT_SAT (IRQ_STATUS and IRQ_ENABLE bit 7)    2,004.20 x 1,435.89 um    140 MHz
   1.2      0x5D0B0102   as 1.1, each corrected codeword counted        2,004.20 x 1,435.89 um    140 MHz
   1.3      0x5D0B0102   as 1.2                                         2,004.20 x 1,435.89 um    140 MHz
   1.4      0x5D0B0102   as 1.2                                         2,004.20 x 1,435.89 um    160 MHz
   1.5      0x5D0B0102   as 1.2                                         1,855.81 x 1,329.90 um    140 MHz
   1.6      0x5D0B0103   as 1.2, ERR_INFO bit 30 OVERFLOW               1,855.81 x 1,329.90 um    140 MHz
   1.7      0x5D0B0113   as 1.6, write buffer of 512 words              2,004.20 x 1,435.89 um    140 MHz
   1.8      0x5D0B0104   as 1.6, stale-word fix of the write stage      1,855.81 x 1,329.90 um    140 MHz
   1.9      0x5D0B0105   as 1.8, flow-control mends                     1,855.81 x 1,329.90 um    140 MHz
   1.10     0x5D0B0106   as 1.9, the vote's waits                       1,855.81 x 1,329.90 um    140 MHz
   1.11     0x5D0B0106   as 1.10                                        2,004.20 x 1,435.89 um    160 MHz
   1.12     0x5D0B0116   as 1.10, write buffer of 512 words             2,004.20 x 1,435.89 um    140 MHz
   1.13     0x5D0B0107   as 1.10, eight completion record slots         2,004.20 x 1,435.89 um    160 MHz
   1.14     0x5D0B0107   as 1.13                                        1,855.81 x 1,329.90 um    140 MHz
   1.15     0x5D0B0117   as 1.12, eight completion record slots         2,004.20 x 1,435.89 um    140 MHz
   =======  ===========  =============================================  ========================  ========

ID bits [7:4] give the write buffer's depth (0x1 for 512 words) and bits
[3:0] the function revision, so software that sizes a DMA burst reads the
depth from ID. The port list, the timing models' arcs and the constraints
are the same for every offered release, clk_core's period aside.

12. Release 1.15, the 512-word grade
====================================

A driver that sizes a DMA burst for a fabric that stalls its write
channel can count on 512 buffered words in release 1.15, and on 543 W
beats taken on each replica port before WREADY falls with 16-beat bursts.
A read, or a fill of a partial write, waits behind every word handed to
the buffer before it: at most 577 words, or 516 behind a full buffer with
the write channel stalled. Its wait in cycles is bounded only for an
always-ready memory port, as those words at one a clk_mem cycle plus the
last B latency. A read that waits is issued however many writes complete
meanwhile, so release 1.15 asks nothing of the fabric's ARREADY or of the
replicas' RREADY beyond section 1.

13. Differences from the releases replaced
==========================================

A chip that moves from a release no longer offered to the offered release
in its place sees these differences, each from the specification's
section given. The function of the offered releases is release 1.10's
with eight completion slots, and with the write buffer of 512 words in
release 1.15.

* A replica silent or late on AW is flagged, and a late or silent replica
  reaches ``lock_resync_req`` in cycle 5 of the other replicas' handshake
  (section 4; specification 16.2 and 16.4).
* A replica one cycle late with a lone AR is not flagged, and ARs are taken
  one a core cycle (specification 16.4).
* A replica flagged while the vote waits for the others, for a head, an
  open burst or an AR taken with a W beat, is left out and the others go
  on; release 1.9 stopped the block with a fatal error when the flagged
  replica's own AR was awaited (specification 17).
* The B and R channels are independent: a partial write completes while
  the replicas hold RREADY low, and a read returns while they hold BREADY
  low with every write tag in use (specification 16.3 and 16.6).
* A read or fill is issued however many writes complete while it waits
  (specification 16.7).
* An uncorrectable read buffer control field raises ``csr_irq`` with the
  interrupt enables at their reset values (specification 16.5).
* A core reset alone may meet read traffic without a stale or partial AR
  on the memory port (specification 16.8).
* A memory reset while the core clock is stopped leaves no stale word in
  the write buffer (specification 15), and ERR_INFO bit 30 gives OVERFLOW
  (interface reference, section 8); releases 1.0 to 1.5 have neither, and
  release 1.6 has OVERFLOW alone.
* A B response leaves one core cycle later, and a read or fill reaches the
  memory port one core cycle later, than in releases 1.0 to 1.8
  (specification 16.10).
* A stream of single-beat full-strobe writes is sustained at one a
  clk_mem cycle at each grade, where the four completion slots of
  releases 1.0 to 1.12 could let it settle at 931 MB/s (release 1.11) or
  815 MB/s (releases 1.10 and 1.12) (specification 20).
