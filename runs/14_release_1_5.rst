=============================================
Run 14: release 1.5, the smaller outline
=============================================

Release 1.5 is release 1.2's function at 140 MHz laid out anew in a
smaller outline, at 62% utilization at the start instead of 53%, with
release 1.3's ports and each pin's edge and order (``doc/spec.rst``,
section 12). The run that this record names is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit 527af02, from an
empty build folder: releases 1.0 to 1.4 as before, release 1.5 by ``make
r15``, then the sign-off command and the project's own scripts on each,
in one go. The trials that led to release 1.5's settings ran on the
working tree before it (section 4).

1. The clean-clone run
======================

``make signoff`` completed in one go: it exited 0 after 8,561 s (2 h 23
min) on eight threads, started at 08:04 with 92 GB free, and printed
``build folder at the end: 25G``. A log of free space and build size each
minute gives a largest build of 25 GB and a least free space of 60 GB.
By the times of each release's last file (its reset timing table),
releases 1.0 to 1.5 took 25, 24, 25, 23, 23 and 21 minutes in order. For
its first 25 minutes the run shared the machine with a CI run of commit
12b4a11, a ``--release`` run and a ``make paths`` run on the working
tree, so release 1.0's time is longer than it would be alone.

2. Releases 1.0 to 1.4
======================

``make signoff`` rebuilt releases 1.0 to 1.4 from committed files, byte
for byte: final DEF sums 163891e0... (1.0), 2dd12052... (1.1),
b02301b8... (1.2), 9a87d49f... (1.3) and e6fec02e... (1.4), and the
netlists of releases 1.3 and 1.4 0472d467... and 622aeb7c..., as in run
13. Releases 1.0, 1.1, 1.2 and 1.4 ended ``SIGNOFF PASS`` (29, 31, 31 and
31 checks), and release 1.3 ``SIGNOFF OPEN`` with 30 checks passed and
its placed-instance goal open, as before; every own script of each
passed, and ``runs/signoff.csv`` kept every figure of releases 1.0 to
1.5. The outline and floorplan checks now take the start utilization
from the environment, 53% unless set, and the stop-restart test prints a
rate line; neither changed a result of the earlier releases.

Release 1.5 came out with the final DEF sum 755796b5... and netlist
c8037834..., those of the working tree's layout that the trials ended
with; the reordering of ``flow/config_1_5.mk`` after commit 527af02 gave
the same two files again on the working tree.

3. Outline and floorplan
========================

The start netlist is release 1.2's resynthesized netlist: 823,888 um2 of
standard cells and 676,577 um2 of macros. At 62% and an aspect of 1.4 the
flow made the core 1,840.32 x 1,311.66 um, and the outline check reads
62.2% at the start (``make check-outline RELEASE=1.5``). The same check
with the target at 0.62 rejects release 1.3's final DEF (``FAIL
utilization: start utilization 0.532, target 0.62``).

.. table:: Outline and floorplan beside release 1.3's

   ===================================  =======================  =======================
   Figure                               Release 1.3              Release 1.5
   ===================================  =======================  =======================
   die                                  2,004.20 x 1,435.89 um   1,855.81 x 1,329.90 um
   die area                             2,877,811 um2            2,468,043 um2
   core                                 1,988.64 x 1,417.50 um   1,840.32 x 1,311.66 um
   utilization at the start, final      53.2%, 63.3%             62.2%, 73.8%
   two-port column, x                   1,069.52 um              968.30 um
   channel between facing pins          70 um                    70 um
   east strip                           224.0 um                 176.9 um
   band above the column                347.9 um                 242.0 um
   tracker pair, x                      110.82, 542.58 um        104.94, 536.70 um
   slot at the west edge                95.6 um                  89.7 um
   soft blockages                       stock 40 um ring around  channels and the west
                                        every macro, channel     slot
                                        mouths
   spares' share of the free area at    0.66%                    1.10%
   global routing
   ===================================  =======================  =======================

4. Trials at global routing
===========================

Each trial ran from the floorplan to global routing on the working tree at
eight threads (about a minute); trials 5 and 6 were routed and run through
the sign-off command. The layer usage is that of the first full global
route, the edges are those over their adjusted capacity (each with free
tracks, which the router reports apart from overflow) after the first
route and after the last repair, and the slack is the repair's worst setup
slack at global routing, against its margin of 0.1 ns.

.. table:: Global routing by trial

   =====  ======  ======  ======  ======  ============  =========  =========
   Trial  Metal2  Metal3  Metal4  Metal5  Edges over    Tightest   Setup
                                          (first,       gcell      slack
                                          last)
   =====  ======  ======  ======  ======  ============  =========  =========
   1      43.4%   46.4%   30.2%   28.3%   15, 15        109%       +0.135 ns
   2      45.1%   44.4%   32.0%   27.4%   1072, 962     111%       +0.114 ns
   3      45.1%   46.6%   30.9%   29.1%   28, 24        108%       +0.123 ns
   4      45.1%   46.7%   31.6%   28.9%   31, 42        113%       +0.118 ns
   5      44.9%   46.4%   31.4%   28.9%   46, 14        109%       +0.213 ns
   6      44.8%   46.6%   31.2%   28.5%   10, 10        103%       +0.129 ns
   =====  ======  ======  ======  ======  ============  =========  =========

No endpoint failed setup or hold at global routing in any trial, so the
failing-path table by class was empty at each; ``doc/spec.rst``, section
12.7, gives each trial's change and cause. In short: trial 1 kept the
stock 40 um ring, which took 254,000 um2 (15%) of the placer's free area
and left congestion in the merge window and at the north edge; trial 2 cut
the ring and the channels filled with logic (566 of the 698 edges of its
congestion report lie in them); trial 3 blocked the channels softly, and
the narrow slots beside the tracker macros filled; trial 4 blocked the
slots too, and the merge window alone stayed congested (42 edges); trial 5
aimed the placer's swelling at 90% of the routing capacity (14 edges) and
passed every sign-off check but the record, with 1.74% of IR drop on VDD
in the western slot, where the clock roots stand and which no VDD strap
crossed (the worst instances were clk_mem_free_0_balance_buffer_10 and its
neighbours at 1.179 V); trial 6 moved the tracker pair against the column,
leaving one 89.7 um slot with a strap of each supply (0.17%).

The final layout's 10 edges lie in the merge window (four), under rep1's
pins at the north edge (four), at the north-west corner of the column
(one) and between the window and the north queues (one); the detailed
router ended with no violation.

5. Congestion at global routing
===============================

``make congestion-picture-r15`` writes the final layout's global-route
stage as DEF and routes it globally again in OpenROAD with the same
layers and adjustments; that route reports no overflow (Metal2 56.4%,
Metal3 58.1%, Metal4 26.6%, Metal5 28.1% of its own capacity, which
counts the adjustments differently from the layout tool's). Its heat map
is ``runs/congestion_1_5.png``: each gcell's usage, blue below 50%, green
to yellow to red from 50% to 100%, white above (none), with the macros in
grey. The merge window in the west half and the rows under the north
edge are the warmest, as the layout tool's edges show.

6. Failing paths by class at the end
====================================

``make paths RELEASE=1.5 PATHS_PERIOD=7.142 PATHS_SLACK=100`` on the
sign-off layout gives each class's worst slack (``runs/paths_1_5.txt``);
no endpoint misses at any corner. Release 1.3's figures come from the
same target on this run's release 1.3 sign-off layout.

.. table:: Worst setup slack by class at 7.142 ns, func mode

   ================  =========  ===========  ===========  ===========  ===========
   Class             Endpoints  Release 1.3  Release 1.5  Release 1.5  Release 1.5
                                slow         slow         typical      fast
   ================  =========  ===========  ===========  ===========  ===========
   SRAM read         229        +0.418 ns    +0.508 ns    +3.205 ns    +4.580 ns
   vote-then-merge   5,952      +0.510 ns    +0.545 ns    +3.150 ns    +4.541 ns
   port              5,560      +0.503 ns    +0.572 ns    +1.840 ns    +2.532 ns
   other             13,078     +0.669 ns    +0.681 ns    +3.091 ns    +4.455 ns
   crossing          303        +1.351 ns    +1.322 ns    +3.572 ns    +4.837 ns
   reset release     1,445      +1.093 ns    +1.396 ns    +3.577 ns    +4.681 ns
   ================  =========  ===========  ===========  ===========  ===========

The endpoint counts are release 1.5's at the slow corner. Every class
but the crossings gained a little in the smaller core; the SRAM read
binds in both.

7. Clock trees
==============

``make check-clock-tree RELEASE=1.5`` (slow corner, func mode, own check,
every register and macro clock pin)::

   domain core   10543 clock pins  insertion 2.664 ns  skew 0.501 ns
       earliest u_csr.aw_word[7]$_DFFE_PP_/CLK, latest u_rep1.g_entry[3].entry_q[34]$_DFF_P_/CLK
   domain mem     1038 clock pins  insertion 2.357 ns  skew 0.299 ns
       earliest u_rbuf.write_ptr[5]$_DFF_PN0_/CLK, latest u_mem_mgr.beat_check[6]$_DFF_P_/CLK

.. table:: Clock-tree figures

   ============================================  ==============  ==============
   Figure                                        Release 1.3     Release 1.5
   ============================================  ==============  ==============
   clk_core insertion, skew (own check)          2.687, 0.421    2.664, 0.501
   clk_mem insertion, skew (own check)           2.362, 0.294    2.357, 0.299
   clock gates                                   887             886
   clock tree buffers                            1,958           1,948
   clock slew at register pins, typical          120.0 ps        112.3 ps
   port skew                                     0.377 ns        0.375 ns
   ============================================  ==============  ==============

The trees are release 1.3's scripts on the new floorplan
(``runs/clock_tree_1_5.svg``). clk_core's skew rose by 80 ps, between the
configuration registers at the west edge and the rep1 queue under the
north edge. As in release 1.3, the earliest pins are the clk_cfg branch,
which the balancing after the clock step brings to the median clk_core
arrival on estimated wires. By the sign-off run's mean arrivals at the
slow corner, clk_cfg now ends 0.172 ns before clk_core (2.185 against
2.357 ns), where release 1.3's ended 0.090 ns before (2.275 against
2.365 ns); the latest clk_core pins moved by less than 25 ps. The branch
is not balanced again after routing, and why its routed delay fell
short of the estimate by more in the smaller core was not traced
further.

The later trace of ``make skew-trace RELEASE=1.5`` (``doc/spec.rst``,
section 12.9, ``runs/notes/clk_cfg_skew_1_5.txt``) corrects two points
above. The early end of the skew is a tie at 2.163 ns between the
earliest clk_cfg pin and one clk_core pin, ``u_rep2.ar_prot[0]``, which
a leaf of its own clocks. The branch's routed delay did not fall further
short of its estimate than in release 1.3: the estimate costs both
releases 0.044 ns, and the balancing chain's 0.10 ns steps stopped
0.033 ns early here against 0.039 ns late there.

8. IR drop
==========

The sign-off run's static drop, fed at the crossings of TopMetal2 lines
300 um apart with the TopMetal1 straps (``signoff/power_sources_1_5.toml``):

.. table:: Worst static IR drop per rail

   ======  =====================  =====================  =====================
   Rail    Release 1.3            Release 1.5, trial 5   Release 1.5
   ======  =====================  =====================  =====================
   VDD     1.895 mV, 0.158%       20.85 mV, 1.74%        2.035 mV, 0.17%
   VSS     0.95 mV, 0.08%         1.26 mV, 0.10%         0.99 mV, 0.08%
   ======  =====================  =====================  =====================

The plan's estimate was 0.19% on VDD (release 1.3's drop scaled by the
ratio of the die areas); the limit is 3% on each rail.

9. Power and area, releases 1.3 and 1.5
=======================================

``make breakdown RELEASE=1.5`` (``runs/breakdown_1_5.txt``) beside release
1.3's of run 12 (``runs/breakdown_1_3.txt``), both at 140 MHz on the same
workload:

.. table:: Power on the sign-off workload, typical corner (mW)

   ===========================  ============  ============
   Class                        Release 1.3   Release 1.5
   ===========================  ============  ============
   clock gates                  2.42          2.41
   clock buffers                4.24          4.02
   clock nets                   6.74          6.49
   register clock pins          19.13         19.13
   registers' data              11.02         11.25
   logic                        3.25          3.27
   repair buffers               2.90          2.57
   hold buffers                 0.29          0.29
   port buffers                 0.31          0.26
   SRAM macros                  23.36         23.37
   leakage                      0.01          0.01
   total                        73.66         73.07
   ===========================  ============  ============

.. table:: Instances and area by origin

   ===============================  ==================  ==================
   Origin                           Release 1.3         Release 1.5
   ===============================  ==================  ==================
   registers                        11,567, 735,030     11,567, 735,108
   logic gates                      22,268, 220,199     22,689, 224,282
   gates remapped by repair         675, 6,938          283, 2,859
   clock gates                      887, 27,359         886, 27,328
   clock tree buffers               1,958, 24,821       1,948, 23,647
   repair buffers                   7,971, 56,415       7,751, 54,241
   hold buffers                     782, 10,063         799, 10,202
   port buffers                     1,193, 8,814        1,194, 8,820
   ties                             1,823, 13,231       1,774, 12,875
   antenna diodes                   19, 103             11, 60
   placed, spares and fill apart    49,143, 1,102,974   48,902, 1,099,423
   spares and their ties            412, 4,705          412, 4,705
   placed, fill apart               49,555, 1,107,678   49,314, 1,104,128
   ===============================  ==================  ==================

Cells and area are given as count, um2. The smaller core shortened the
wires (3.48 m of signal wire against 3.76 m), which took 0.47 mW from the
clock buffers and nets and 220 repair buffers from the repairs. The
netlist's gates and those remapped by repair are 22,943 together against
22,972; repair remapped fewer of them (283 against 675).

10. Sign-off of release 1.5
===========================

In this run ``signoff run signoff/sense_dob_r15.toml --record`` ended
``SIGNOFF PASS`` (31 checks passed, the record written) in both modes at
every corner, the die-area, power and area goals among its goals, and
every own script passed: the clock-tree check, TopMetal2, the outline
check at 62%, the scan shift through every chain, the four-state run from
reset, the clock multiplexer pins, the spare check, the hand-off views and
their checks, and the reset timing (``runs/signoff_excerpt_1_5.txt``).
``signoff run --release`` on the same clone then ended ``SIGNOFF PASS``
with 32 checks passed, the record (20 figures) among them, and nothing
open (``runs/release_1_5_excerpt.txt``).

The frozen check compares release 1.5 with release 1.3's final DEF and
keeps the ports and each pin's edge and order; the pin shapes and the
outline are not kept, since the smaller outline moves them by design.
The hand-off LEF (``make handoff RELEASE=1.5``) gives ``SIZE 1855.81 BY
1329.9`` and 1,265 signal pins, and the hand-off checks pass with every
mode and corner within 0.005 ns of sign-off.

The spare probe (``make r15-probe``, ``runs/spare_probe_1_5.txt``) on the
final layout reached every spare input; 9 spare outputs of 318 have no
access point on Metal2 and Metal3 with every other net held, against
release 1.3's 12. The stop-restart run on the final netlist
(``runs/stop_restart_1_5_excerpt.txt``) gave release 1.3's counts: 17,680
cycles, 200 clock stops, 20 single-domain resets, 7,141 beats checked
with none lost, duplicated or corrupted, 0.452 beats a memory cycle, and
no pulse violation on 886 monitors.

No violation was left after detailed routing, so the project's ECO stage
had nothing to mend and did not run on release 1.5.

11. Not run, or open
====================

- The congestion picture is OpenROAD's global route of the placement;
  the layout tool draws no map, and its own route of the final layout
  left 10 gcell edges over their adjusted capacity, each with free tracks.
- The growth of clk_core's skew is traced to the clk_cfg branch, not to
  the reason that its routed delay fell further short of its estimate.
- The stop-restart test still counts its schedule in core cycles and
  sets no floor on beats per memory cycle (``doc/verification.rst``,
  section 10).
- As for the earlier releases: the kit's density and extra DRC rules,
  pulse widths with routed delays and removal on port-released resets
  were not run.
