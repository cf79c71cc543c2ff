==================================================
Run 16: release 1.7, a 512-word write buffer
==================================================

Release 1.7 is release 1.6's function with a write buffer of 512 words on
the kit's deeper macros, laid out anew in release 1.3's die and pins
(``doc/spec.rst``, section 14). Its plan was reviewed before its RTL
(``doc/design_review.rst``, D17-1 to D17-4 and R17-1 to R17-7). The
trials of this record ran on the working tree, each from the stage that
changed; the final layout of commit c8f3b24 was then signed off there,
and rebuilt and signed off by ``make signoff`` on two clean clones of
that commit (section 8).

1. Memories and records
=======================

The write buffer is three RM_IHPSG13_2P_512x32 macros and the tracker two
RM_IHPSG13_1P_256x64 macros, whose rows hold two completion records and
one read record through bit masks; the read buffer is unchanged. The
completion ring is 1,024 records with a room of 1,021, so that the
buffer's own full flag binds: test=deep_fill counts 543 W beats on each
replica port with the write channel stalled (282 on release 1.6's RTL).
The first synthesis holds 828,120 um2 of cells and 927,111 um2 of
macros, 62.3% of release 1.3's core.

2. Floorplans at global routing
===============================

Each floorplan was placed, given its clock trees and routed globally,
about 75 s a trial on eight threads, and judged by the layout tool's
report of gcell edges over their adjusted capacity, its congestion
report's hot regions, and the repair's slack at global routing.

.. table:: Floorplan trials

   =====  ========================================  ==============  =============  ==========================================
   Trial  Arrangement                               Overflow        Setup at GRT   Cause and next step
   =====  ========================================  ==============  =============  ==========================================
   A1     east column of wbuf0 to wbuf2 and rbuf0,  1,441 tracks    met after      854 of the overflow at the tracker pair's
          rbuf1 and rbuf2 beside it, the tracker    on 722 edges    repair         channel mouths (two macros' 400 pins in
          macros facing across 50 um                                               one channel), the rest where the two upper
                                                                                   channels meet
   A2     trackers both facing north, a 100 um      4,815 on 1,730  met after      the corridor drew the centre's north to
          corridor between the columns                              repair         south wiring, vertical overflow in it
   A3     columns two halos apart, upper channel    635 on 308      met after      the merge window placed half north and
          90 um                                                     repair         half south of the macro wall, its halves
                                                                                   wired through the gap
   B1     write buffer column east, read buffer     604 on 512      met after      the configuration strip of 54 um beside
          column west above the trackers                            repair         the read column, and the tracker pins
                                                                                   under it
   B2     150 um configuration strip, 70 um over    3 on 3          met after      taken to routing
          the upper tracker                                         repair
   =====  ========================================  ==============  =============  ==========================================

Floorplan A put both buffers into a macro wall across the middle of the
core, between the replica queues under the north edge and the window's
drain into the write buffer. Floorplan B leaves the centre open from the
south edge to the north band, as release 1.3's single column did. The
congestion of the final layout at global routing is drawn in
``runs/congestion_1_7.png`` (OpenROAD's global route of the same
placement: no gcell over 100%, total overflow 0).

.. image:: congestion_1_7.png

3. Clock trees
==============

B2 routed with clk_core at 2.824 ns of insertion and 0.635 ns of skew,
both over the targets, at 30 capture registers of the lower tracker
macro in the middle of its 784 um channel, which the clock reaches only
through the mouths. The trials below followed.

.. table:: Clock trials on floorplan B (slow corner, own check)

   ========================================================  ==============  ==============  ===========================
   Trial                                                     clk_core        clk_mem         Latest pins
   ========================================================  ==============  ==============  ===========================
   B2, release 1.4's tree and macro tap                      2.824 / 0.635   2.410 / 0.439   lower tracker's capture
                                                                                             registers in its channel
   channels a side of their own at every level (B3)          2.835 / 0.528   2.414 / 0.414   one level more, the
                                                                                             window's drain registers
   channels a side of their own at the first level (B4)      2.975 / 0.761   2.763 / 0.666   both channels' registers
   B2, lower tracker's capture registers left to placement   2.773 / 0.562   2.433 / 0.466   registers at the southeast
   (B5)                                                                                      corner's pocket
   B5, tap at the centre of the leaf drivers (B6)            2.761 / 0.630   2.476 / 0.428   the same pocket
   B6, level buffers drawn toward their drivers (B7)         2.590 / 0.536   2.325 / 0.375   within the targets
   B7, lower tracker's registers at its pins again (B8)      2.611 / 0.658   2.397 / 0.422   skew over, at the channel
   ========================================================  ==============  ==============  ===========================

The figures are insertion / skew in ns. In B6 the latest path ran from
the tap at (997, 718) to a top-level buffer at (1676, 896), at the centre
of the east edge's loads, then back south to (1485, 284) and west to the
pocket between the trackers and the write buffer column; drawing each
level buffer, from the top down, to the point of its loads' box nearest
its driver removed the turn back. B7's settings are the release's
(``flow/pre_gp_1_7.tcl``, ``flow/pre_cts_1_7.tcl``).

``make skew-trace RELEASE=1.7`` traced the final layout's clk_core
domain (``runs/notes/clk_cfg_skew_1_7.txt``). Its skew of 0.512 ns runs
from read buffer macro rbuf2's B_CLK at 2.102 ns, which the macro tap and
the balancing set 0.1 ns ahead of its capture registers by design, to a
tracker capture register at 2.614 ns. Among registers the early end is
the clk_cfg branch: its earliest leaf arrives at 2.144 ns, and its mean
lies 0.116 ns below clk_core's on the extraction, against 0.061 ns on the
layout tool's estimate, on which the balancing brought its latest pin to
the clk_core median. Extraction lowered clk_cfg's leaves more than
clk_core's (its leaf wires took 0.71 of their estimated capacitance).

4. The proof's fault and the power goal
========================================

The first sign-off of B7 passed every check but the power goal, 86.487
mW against 85.7 mW. The goal adds the macros' difference from the kit's
Liberty on the same accesses, counted from the clock pins' access
energy; the tracker macros took 10.97 mW against the 9.61 mW so
estimated, because their 48 mask pins and the data pins toggled at every
record write (0.23 and 0.10 pJ a rise and a fall at each pin). The proof
of release 1.7 found meanwhile that a word accepted just before a core
stop is published after a memory reset during the stop (``doc/
verification.rst``, section 12.1), which the RTL now prevents. The layout
was rebuilt with each change.

.. table:: Power attempts on the sign-off workload

   =============================================================  ============  =================
   RTL                                                            Tracker       Block
   =============================================================  ============  =================
   field on index bit 1, mask and data pins to zero without a     10.97 mW      86.487 mW (over)
   write
   mask and data pins held without a write                        10.24 mW      85.898 mW (over)
   field on index bit 9, so that a macro's mask changes once a    9.33 mW       84.237 mW
   lap, and the publication fix
   =============================================================  ============  =================

The goal, set before the runs, stays at 85.7 mW. The power breakdown of
the second attempt (``make breakdown RELEASE=1.7``) gave 34.30 mW of
macros against release 1.3's 23.36 mW and 51.60 mW of cells against
50.30 mW, 1.30 mW more, in registers' clocks and data (115 registers
more) and logic.

5. Result
=========

The working tree's sign-off of the final layout (final DEF 225ce0c1...,
netlist 9aa46a73...) passed 31 checks, every own script and the goals,
and was stopped by the machine's memory limit during the planted faults,
while two clean-clone runs shared the machine. The clean clone of
section 8 rebuilt the same DEF and netlist and ended ``SIGNOFF PASS``
with 31 checks (``runs/signoff_excerpt_1_7.txt``); the figures below are
that run's, and the SRAM classes are from the working tree's database of
the same layout.

.. table:: Release 1.7 against its targets

   ==================================================  ==========================  =============================
   Figure                                              Release 1.7, run 16         Target
   ==================================================  ==========================  =============================
   setup slack, func, slow / typical / fast            +0.461 / +1.784 /           at least 0
                                                       +2.487 ns
   setup slack, shift, slow                            +24.74 ns                   at least 0
   hold slack, fast corner, func / shift               +0.073 / +0.068 ns          at least 0
   clk_core insertion and skew, slow                   2.614 and 0.512 ns          at most 2.7 and 0.6
   clk_mem insertion and skew, slow                    2.422 and 0.478 ns          at most 2.7 and 0.6
   recovery / removal, core domain, func, slow         +1.585 / +1.223 ns          at least 0
   recovery / removal, memory domain, func, slow       +1.776 / +1.731 ns          at least 0
   reset pins timed                                    1,480 (1,472 on the trees)  every one
   IR drop, VDD / VSS                                  0.109% / 0.070%             at most 3%
   clock slew at register clock pins, typical          114.4 ps                    at most 150 ps
   port skew, func, slow (worst clock)                 0.240 ns (clk_mem)          at most 0.5 ns
   power_mw                                            84.24 mW                    at most 85.7 (goal)
   cell_area_um2                                       about 1,116,350 um2         at most 1,134,600 (goal)
   start utilization, final utilization                62.4%, 72.5%                62.3% within half a point
   frozen against release 1.3                          ports, pins, pin order,     unchanged
                                                       outline
   DRC, LVS, antennas                                  clean, clean, 0             clean
   stop-restart, final netlist                         17,680 cycles, 200 stops,   200 stops, 20 resets, no
                                                       20 resets, 7,141 beats, 0   violation
                                                       violations on 917 monitors
   logic cells (buffers and ties aside), synthesis     35,880                      about 32,000, at most 48,000
   placed instances, spares, ties and fill apart       49,511                      recorded
   ==================================================  ==========================  =============================

The SRAM reads by class, from ``make paths RELEASE=1.7`` on the sign-off
run's database and extraction (every endpoint timed from a macro's clock
pin), are these.

.. table:: SRAM read paths, func mode, worst setup slack

   =======================  ========  ===========  ===========  ===========
   Read                     Capture   Slow         Typical      Fast
   =======================  ========  ===========  ===========  ===========
   write buffer (96 bits)   clk_mem   +0.461 ns    +3.411 ns    +5.076 ns
   tracker (120 bits)       clk_core  +0.730 ns    +3.238 ns    +4.643 ns
   read buffer (85 bits)    clk_core  +1.032 ns    +3.505 ns    +4.762 ns
   =======================  ========  ===========  ===========  ===========

The write buffer's read is the block's worst path at the slow corner::

   2.2386 ^ u_wbuf_ram1.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   9.1868 ^ u_wbuf_ram1.u_macro/B_DOUT[25] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   9.1889 ^ u_wbuf.capture_data[57]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   10.0645 ^ u_wbuf.capture_data[57]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.2400    9.8245   clock uncertainty
    0.1398    9.9643   clock reconvergence pessimism
   -0.3141    9.6502   library setup time
              0.4613   slack (MET)

Its macro clock, through the tap, arrives 0.03 ns after the capture
register's once the pessimism of their common path is removed, against
0.29 to 0.31 ns in releases 1.3 and 1.5, and the slack is 0.14 ns above
the budget of spec section 14.2, which assumed no lead.

.. image:: layout_1_7.png

``runs/layout_1_7.png`` shows the final layout and
``runs/clock_tree_1_7.svg`` its trunks and tree levels.

6. Bench, proofs and stop-restart
=================================

Release 1.7's bench passes its twelve sign-off runs and make sim's three
more; test=deep_fill counts 543 words, and on release 1.6's RTL 282.
Coverage is 99.4% of lines and 99.3% of branches, and 28 of 30 mutants
are caught, 20 of 20 in control logic, with release 1.0's two survivors.
The 27 planted faults each fail the bench. The proofs pass by
k-induction and their eight faults each fail (``doc/verification.rst``,
section 12). The stop-restart run on the final netlist gave release
1.6's counts (``runs/stop_restart_1_7_excerpt.txt``).

7. Hand-off
===========

``make handoff RELEASE=1.7`` wrote the views: the LEF abstract with
release 1.3's size and its 1,267 pins, and three Liberty views of 1,265
pins with 720 setup, 716 hold and 480 clock-to-output arcs each. The
views' ports match the netlist and every corner's SPEF the sign-off
extraction.

8. Clean-clone runs
===================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on two clean clones
of commit c8f3b24, each from an empty build folder, because one go over
eight releases (about 3 h 20 min by run 15's pace) would not have left
room in the session's six hours for the work before it. The two ran side
by side from 19:48, alone on the machine apart from a CI run in their
first 40 minutes. A first pair, started at 19:00 beside the working
tree's sign-off and a stop-restart run, was stopped after its routing
rule checks timed out under a load average near 47 and the working
tree's run was stopped by the memory limit; its results are not used.

.. table:: The two clean-clone runs of commit c8f3b24

   =========================  ============================  ============================
   Figure                     Run A                         Run B
   =========================  ============================  ============================
   releases                   1.0, 1.1, 1.2, 1.3, 1.4       1.5, 1.6, 1.7 (and release
                                                            1.3's DEF for 1.7's frozen
                                                            check)
   ``SIGNOFF_RELEASES``       "1.0 1.1 1.2 1.3 1.4"         "1.5 1.6 1.7"
   wall time                  2 h 02 min                    1 h 23 min
   build folder at the end    21 GB                         16 GB
   exit                       0                             0
   =========================  ============================  ============================

The least free space beside the two build folders was 24 GB. Releases
1.0 to 1.6 were rebuilt byte for byte, with run 15's final DEF sums:
163891e0... (1.0), 2dd12052... (1.1), b02301b8... (1.2), 9a87d49f...
(1.3), e6fec02e... (1.4), 755796b5... (1.5) and b8044d61... (1.6). Each
ended with its earlier verdict: ``SIGNOFF PASS`` for releases 1.0, 1.1,
1.2, 1.4, 1.5 and 1.6 (29, 31, 31, 31, 31 and 31 checks) and ``SIGNOFF
OPEN`` for release 1.3 on its placed-instance goal, and every own script
of each passed. ``runs/signoff.csv`` came out with every row of releases
1.0 to 1.6 unchanged. Release 1.7 rebuilt the working tree's final DEF
(225ce0c1...) and netlist (9aa46a73...) and ended ``SIGNOFF PASS`` with
31 checks, every own script passing (``runs/signoff_excerpt_1_7.txt``),
and its rows were added to ``runs/signoff.csv``. ``signoff run
signoff/sense_dob_r17.toml --release`` then ended ``SIGNOFF PASS`` with 32
checks and nothing open (``runs/release_1_7_excerpt.txt``). The commits
after c8f3b24 change documents, proofs, CI steps, pictures and the
congestion pictures' recipe, not the
flow of any release.

9. Not done or open
===================

The spare set is release 1.3's, placed by cluster after the clock step;
the clock trees reserve no leaf with room beside the clusters, which
release 1.6's record asked of the next layout, because a leaf near most
clusters would hold no clk_cfg register until a fix, and the clk_cfg
branch keeps release 1.3's construction without the changes of spec
section 12.9. The density and
extra DRC rules, pulse widths with routed delays and removal on
port-released resets are not run, as for every release. The bound of
581 outstanding records is derived, not proved.
