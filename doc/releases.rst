===========================
Sense-DOB release history
===========================

Sense-DOB has sixteen releases. Release 1.0 is the block built from the
frozen RTL. Releases 1.1 and 1.2 change the register map and the counters
as ECOs on the routed database of the release before. Releases 1.3, 1.4
and 1.5 keep release 1.2's function and lay it out anew, for power and
area, for the 160 MHz grade and for a smaller outline. Release 1.6 adds
ERR_INFO's OVERFLOW bit to release 1.5 in metal only. Release 1.7 is
release 1.6's function with a 512-word write buffer, and release 1.8 is
release 1.6 with the stale-word fix, in metal only. Release 1.9 mends
release 1.8's flow control, vote timing, fatal interrupt and request
crossing, and is laid out anew in release 1.5's outline. Release 1.10
mends the vote's waits of release 1.9, and releases 1.11 and 1.12 are
its 160 MHz grade and its 512-word grade in release 1.3's die. Releases
1.13, 1.14 and 1.15 give those three grades eight completion record
slots, so that single-beat writes are sustained at one a memory cycle,
and are the releases offered to chips. Each release keeps its own
sign-off configuration. ``make signoff`` rebuilds releases 1.13 to 1.15
from a clean checkout, releases 1.0 to 1.8 are rebuilt by ``make
signoff`` at commit e05d292, release 1.9 at commit c13da3b, and releases
1.10 to 1.12 at commit 6a621df.

1. Releases
===========

The releases are listed below with the commit of their layout, their run
record and the verdict of the sign-off command.

.. table:: Releases

   =======  ===========================================  =======  ===============================  ===================================
   Release  Content                                      Commit   Run record                       Verdict
   =======  ===========================================  =======  ===============================  ===================================
   1.0      the frozen RTL of commit bd7ac01, 140 MHz    fcf2b4a  ``runs/09_confirming_run.rst``   ``SIGNOFF PASS`` (29 checks),
                                                                                                   under ``--release`` 30 checks
   1.1      COUNT_SAT, ID 0x5D0B0101, a functional ECO   d7bc34a  ``runs/10_release_1_1_eco.rst``  ``SIGNOFF PASS`` (31 checks),
            on release 1.0                                                                         under ``--release`` 32 checks
   1.2      each corrected codeword counted, ID          ff57fce  ``runs/11_release_1_2_eco.rst``  ``SIGNOFF PASS`` (31 checks),
            0x5D0B0102, a base-layer ECO on release 1.1                                            under ``--release`` 32 checks
   1.3      release 1.2's function laid out anew for     04c324b  ``runs/12_release_1_3.rst``      ``SIGNOFF OPEN`` (30 checks
            power and area                                                                         passed), the placed-instance goal
                                                                                                   open, under ``--release``
                                                                                                   ``SIGNOFF FAIL`` on that goal alone
   1.4      release 1.2's function at 160 MHz            06d41c4  ``runs/13_release_1_4.rst``      ``SIGNOFF PASS`` (31 checks),
            (clk_core at 6.25 ns)                                                                  under ``--release`` 32 checks
   1.5      release 1.2's function at 140 MHz in the     527af02  ``runs/14_release_1_5.rst``      ``SIGNOFF PASS`` (31 checks),
            smaller outline                                                                        under ``--release`` 32 checks
   1.6      release 1.5 with OVERFLOW, ID 0x5D0B0103, a  9677858  ``runs/15_release_1_6.rst``      ``SIGNOFF PASS`` (31 checks),
            metal-only ECO on release 1.5                                                          under ``--release`` 32 checks
   1.7      release 1.6's function with a 512-word       c8f3b24  ``runs/16_release_1_7.rst``      ``SIGNOFF PASS`` (31 checks),
            write buffer, ID 0x5D0B0113                                                            under ``--release`` 32 checks
   1.8      release 1.6 with the stale-word fix, ID      a503ec6  ``runs/17_release_1_8.rst``      ``SIGNOFF PASS`` (31 checks),
            0x5D0B0104, a metal-only ECO on release 1.6                                            under ``--release`` 32 checks
   1.9      release 1.8 with the flow-control mends, ID  3fb97e5  ``runs/18_release_1_9.rst``      ``SIGNOFF PASS`` (30 checks),
            0x5D0B0105, laid out anew in release 1.5's                                             under ``--release`` 31 checks
            outline
   1.10     release 1.9 with the vote's waits mended,    c2935d7  ``runs/19_release_1_10.rst``     ``SIGNOFF PASS`` (30 checks),
            ID 0x5D0B0106, laid out anew in release                                                under ``--release`` 31 checks
            1.5's outline
   1.11     release 1.10's function at 160 MHz in        d0f371e  ``runs/20_release_1_11.rst``     ``SIGNOFF PASS`` (31 checks),
            release 1.3's die                                                                      under ``--release`` 32 checks
   1.12     release 1.10's function with a 512-word      5812d6c  ``runs/21_release_1_12.rst``     ``SIGNOFF PASS`` (31 checks),
            write buffer, ID 0x5D0B0116, in release                                                under ``--release`` 32 checks
            1.3's die
   1.13     release 1.10's function with eight           f0e5501  ``runs/22_release_1_13.rst``     ``SIGNOFF PASS`` (31 checks),
                                                                                                   under ``--release`` 32 checks
            completion slots, ID 0x5D0B0107, at 160
            MHz in release 1.3's die
   1.14     release 1.13's function at 140 MHz in        f577c39  ``runs/23_release_1_14.rst``     ``SIGNOFF PASS`` (30 checks),
            release 1.5's outline                                                                  under ``--release`` 31 checks
   1.15     release 1.12's function with eight           f577c39  ``runs/24_release_1_15.rst``     ``SIGNOFF PASS`` (31 checks),
                                                                                                   under ``--release`` 32 checks
            completion slots, ID 0x5D0B0117, in
            release 1.3's die
   =======  ===========================================  =======  ===============================  ===================================

Releases 1.13, 1.14 and 1.15 (sections 16 to 18) are the releases
offered to chips. Runs 22 to 24 laid them out and signed them off, and
runs 25 to 27 signed the same layouts off again once their benches held
a core reset while a configuration response waits
(``runs/25_releases_1_13_to_1_15_reset_case.rst``), each by its own
run of ``make signoff-release`` with ``SIGNOFF_FLAGS=--record``: release 1.14 for the
140 MHz grade in the smaller outline, release 1.13 for the 160 MHz grade
and release 1.15 for the 512-word write buffer, both in release 1.3's
die and with its pins. Releases 1.0 to 1.12 are no longer offered, since
each carries faults that these mend (``doc/integration.rst``, section 9).
Releases 1.10, 1.11 and 1.12 (sections 13 to 15), signed off by runs 19
to 21, fetch completion records at most four ahead, with which a stream
of single-beat writes can settle at 931 MB/s (release 1.11) or 815 MB/s
(releases 1.10 and 1.12).

Release 1.9 (section 12) is the 140 MHz grade in the smaller outline:
release 1.8's function with the mends of spec section 16, in release
1.5's die and with its signal pins. Run 18, ``make signoff-release
RELEASE=1.9 THREADS=8 SIGNOFF_FLAGS=--record`` on the working tree at
commit 3fb97e5 and ``make signoff THREADS=8`` on a clean clone of it,
signed it off, and ``signoff run --release`` ended ``SIGNOFF PASS`` with
31 checks and nothing open; the clean clone's layout is the working
tree's byte for byte (``runs/18_release_1_9.rst``).

Releases 1.0 to 1.8 below are as run 17 left them at commit e05d292. The
block is **signed off** in eight of them, and release 1.3 is built and
checked with one target open. Release 1.8 (section 11), release 1.6
with the fix of a stale word that a memory reset during a core stop could
publish, made in metal only, is the 140 MHz grade in the smaller outline
(die 14.2% smaller than release 1.0's). Release 1.7 (section 10) has the
same fix with a 512-word write buffer in release 1.3's die. Release 1.4
is the 160 MHz grade and carries the fault, as releases 1.0 to 1.6 do
(``doc/integration.rst``, sections 12 and 13). Releases 1.0 to 1.8 carry
the faults that release 1.9 mends (``doc/integration.rst``, section 14).

Run 17, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on two clean
clones of commit a503ec6 from empty build folders, which split the
releases (1.0 to 1.4 in 2 h 28 min, 1.5 to 1.8 in 2 h 16 min, each
leaving a build folder of 21 GB), rebuilt releases 1.0 to 1.7 byte for
byte with their earlier verdicts and built release 1.8, which ended
``SIGNOFF PASS`` (31 checks) with every own script passing; ``signoff
run --release`` on release 1.8 ended ``SIGNOFF PASS`` with 32 checks and
nothing open (``runs/17_release_1_8.rst``).

Run 15, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 9677858 from an empty build folder, ran in one go in 2 h 56 min
and left a build folder of 30 GB. It rebuilt releases 1.0 to 1.5 byte for
byte with their earlier verdicts and built release 1.6, which ended
``SIGNOFF PASS`` (31 checks) with every own script passing; ``signoff run
--release`` on release 1.6 ended ``SIGNOFF PASS`` with 32 checks and
nothing open (``runs/15_release_1_6.rst``).

Run 14, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 527af02 from an empty build folder, ran in one go in 2 h 23 min
and left a build folder of 25 GB. It rebuilt releases 1.0 to 1.4 byte for
byte and ended ``SIGNOFF PASS`` for 1.0, 1.1, 1.2 and 1.4 (29, 31, 31 and
31 checks) and ``SIGNOFF OPEN`` for 1.3, as in runs 12 and 13. It also
built release 1.5, which ended ``SIGNOFF PASS`` (31 checks) with every own
script passing, and ``signoff run --release`` on release 1.5 ended
``SIGNOFF PASS`` with 32 checks and nothing open. Run 13 had made release
1.4 the same way (``runs/13_release_1_4.rst``). Run 12 had stopped when
the disk filled during release 1.2's sign-off, so ``make signoff`` now
refuses to start with less than 30 GB free (``runs/13_release_1_4.rst``,
section 1).

Release 1.3, a new layout of release 1.2's function for power and area,
passes 30 checks, power (73.66 mW against 75.1) and area (1,107,678 um2
against 1,113,900) among them, and its placed-instance target (49,143
against 47,380) stays open in ``signoff/pending``. Release 1.2 was
planned as a metal-only ECO and is a base-layer ECO (section 5).

2. Targets and results
======================

The targets are the requirements', and each figure names the run that made
it. Run 09 is the confirming run of commit fcf2b4a, whose layout is run
08's, and its figures are release 1.0's. Release 1.1's come from run 10,
its sign-off run, its own scripts and ``make sim-eco``, and release 1.2's
from run 11 and ``make sim-eco2``, release 1.3's from run 12 (its
sign-off run, own scripts and the stop-restart run on its netlist), and
release 1.4's, at 6.25 ns, from run 13 (the same), and release 1.5's
from run 14 (the same). "frozen" marks what the frozen check held to the
release before. "Bench" figures come from the sign-off command's bench in
that run and from ``make sim`` on the same commit. Runs are recorded under
``runs/`` (table in ``runs/table.rst``). The table below gives every
target with the figures of each release.

.. table:: Targets and results by release

   =============================================================  =================  ============================  ===================  ================  ================  ================  ================  ================
   Target                                                         Required           Release 1.0                   Run                  Release 1.1, run  Release 1.2, run  Release 1.3, run  Release 1.4 (160  Release 1.5
                                                                                                                                        10                11                12                MHz), run 13      (smaller
                                                                                                                                                                                                                outline), run 14
   =============================================================  =================  ============================  ===================  ================  ================  ================  ================  ================
   Sustained full-strobe writes, memory port                      at least 1000      1000 MB/s                     09 (bench,           1000 MB/s         1000 MB/s         1000 MB/s         1000 MB/s (bench  1000 MB/s
                                                                  MB/s                                             test=workload)                                                             at 6.25 ns)
   Single-beat writes, memory port                                1000 MB/s          1000 MB/s                     09 (bench,           1000 MB/s         1000 MB/s         1000 MB/s         1000 MB/s         1000 MB/s
                                                                                                                   test=single_stream)
   Agreeing beat, port handshake to write-buffer SRAM write       at most 7 core     6 (5 with no late replica)    ``make sim`` on      6 (5 with no      6 (5 with no      as 1.2 (same      as 1.2 in core    as 1.2 (same
                                                                  cycles,                                          fcf2b4a, test=vote   late replica),    late replica),    RTL, ``make       cycles (same      RTL, ``make
                                                                  back-pressure                                                         ``make sim-eco``  ``make            sim-eco2``)       RTL; the latency  sim-eco2``)
                                                                  aside                                                                                   sim-eco2``                          monitors' bench
                                                                                                                                                                                              ran at 6.25 ns
                                                                                                                                                                                              in sign-off)
   Disagreement to ``lock_resync_req``                            at most 5 core     5 (goal                       09 (bench), ``make   5                 5                 5                 5                 5
                                                                  cycles             ``bench_max_resync_cycles``)  sim``
   Logic cells (buffers and ties aside)                           about 32,000, at   35,129 (36,727 synthesized    09                   35,597 in the     35,623 in the     35,623, release   35,623, release   35,623, release
                                                                  most 48,000        cells, 52,567 placed                               resynthesized     resynthesized     1.2's             1.2's             1.2's
                                                                                     instances)                                         netlist; the      netlist; the      resynthesized     resynthesized     resynthesized
                                                                                                                                        layout gained 39  layout gained 22  netlist (49,555   netlist (51,112   netlist (49,314
                                                                                                                                        gates and 3       cells by the      placed instances  placed instances  placed instances
                                                                                                                                        registers and     patch and 29 by   with 318 spare    with 318 spare    with 318 spare
                                                                                                                                        lost 11 gates     repair, less 6    cells and 94      cells and 94      cells and 94
                                                                                                                                        (52,954 placed    that repair took  ties; 49,143      ties; 50,700      ties; 48,902
                                                                                                                                        instances with    out, and lost 1   without)          without)          without)
                                                                                                                                        350 spare cells   gate (52,998
                                                                                                                                        and ties)         placed
                                                                                                                                                          instances)
   Queue depth                                                    6 to 10, planned   10                            01                   10                10                10                10                10
                                                                  at 8
   Setup uncertainty, 3% of each period                           0.214 / 0.240 /    0.215 / 0.240 / 0.429 /       09 (sdc check)       as 1.0            as 1.0            as 1.0            0.215 / 0.240 /   as 1.0
                                                                  0.429 / 1.200 ns   1.200 ns on clk_core /                                                                                   0.429 / 1.200
                                                                                     clk_mem / clk_cfg / clk_scan                                                                             ns: 3% of 6.25
                                                                                                                                                                                              and 12.5 ns lies
                                                                                                                                                                                              below the locked
                                                                                                                                                                                              floors, which
                                                                                                                                                                                              bind
   Hold uncertainty                                               50 ps              50 ps on every clock          09 (sdc check)       as 1.0            as 1.0            as 1.0            as 1.0            as 1.0
   On-chip variation                                              5%                 derates 0.95 early, 1.05      09 (sdc check)       as 1.0            as 1.0            as 1.0            as 1.0            as 1.0
                                                                                     late
   Replica port budget                                            3.2 ns (45%)       3.2 ns in and out against     09 (sdc check)       as 1.0            as 1.0            as 1.0            3.2 ns: 45% of    as 1.0
                                                                                     clk_core (0.5 ns input                                                                                   6.25 ns is 2.81,
                                                                                     minimum)                                                                                                 the locked 3.2
                                                                                                                                                                                              binds
   Memory port budget                                             3.2 ns (40%)       3.2 ns in and out against     09 (sdc check)       as 1.0            as 1.0            as 1.0            as 1.0 (clk_mem   as 1.0
                                                                                     clk_mem (0.5 ns input                                                                                    unchanged)
                                                                                     minimum)
   AXI4-Lite budget                                               7.8 ns (55%)       7.8 ns in and out against     09 (sdc check)       as 1.0            as 1.0            as 1.0            7.8 ns: 55% of    as 1.0
                                                                                     clk_cfg (0.5 ns input                                                                                    12.5 ns is
                                                                                     minimum)                                                                                                 6.875, the
                                                                                                                                                                                              locked 7.8 binds
   Setup slack at placement, clk_core / clk_mem / clk_cfg         no worse than      -0.16 / +0.14 / +2.22 ns      03                   not placed again  not placed again  placed anew; not  placed anew;      placed anew;
                                                                  -0.36 / -0.40 /                                                                                           measured at       judged after the  judged at global
                                                                  -0.71 ns                                                                                                  placement,        clock step on     routing, where
                                                                                                                                                                            trials judged to  estimated wires,  the repair's
                                                                                                                                                                            GDS               worst +0.066 ns   worst slack was
                                                                                                                                                                                              (SRAM read)       +0.114 to +0.213
                                                                                                                                                                                                                ns in six trials
   Setup slack, routed, func, slow / typical / fast               at least 0         +0.414 / +1.761 / +2.475 ns   09                   +0.409 / +1.761   +0.409 / +1.761   +0.418 / +1.787   +0.093 / +1.215   +0.508 / +1.840
                                                                                                                                        / +2.475 ns       / +2.475 ns       / +2.492 ns       / +1.759 ns at    / +2.532 ns
                                                                                                                                                                                              6.25 ns
   Setup slack, routed, shift, slow corner                        at least 0         +24.41 ns                     09                   +24.41 ns         +24.41 ns         +24.54 ns         +24.84 ns         +24.83 ns
   Hold slack, routed, fast corner, func / shift                  at least 0         +0.100 / +0.044 ns            09                   +0.100 / +0.044   +0.100 / +0.044   +0.083 / +0.035   +0.078 / +0.017   +0.089 / +0.028
                                                                                                                                        ns                ns                ns                ns                ns
   Recovery / removal, clk_core and clk_cfg, func, slow / fast    at least 0         +1.238 / +1.758 ns, +4.634 /  09 (``make           +1.237 / +1.759   +1.236 / +1.759   +1.093 / +1.617   +0.831 / +1.505   +1.396 / +1.611
                                                                                     +0.687 ns                     reset-timing``)      ns, +4.634 /      ns, +4.633 /      ns, +4.658 /      ns, +3.930 /      ns, +4.681 /
                                                                                                                                        +0.687 ns         +0.687 ns         +0.525 ns         +0.547 ns         +0.535 ns
   Recovery / removal, clk_mem, func, slow / fast                 at least 0         +1.752 / +2.028 ns, +5.305 /  09 (``make           +1.752 / +2.028   +1.752 / +2.028   +1.411 / +1.524   +1.462 / +1.460   +2.860 / +1.159
                                                                                     +0.732 ns                     reset-timing``)      ns, +5.305 /      ns, +5.305 /      ns, +5.290 /      ns, +5.358 /      ns, +5.897 /
                                                                                                                                        +0.732 ns         +0.732 ns         +0.535 ns         +0.504 ns         +0.392 ns
   Recovery, shift (synchronizers bypassed), slow, core / memory  at least 0         +34.79 / +34.25 ns, removal   09 (``make           +34.79 / +34.25   +34.79 / +34.25   +34.00 / +34.89   +34.73 / +33.79   +35.27 / +35.46
                                                                                     not checked (asynchronous     reset-timing``)      ns                ns                ns                ns                ns
                                                                                     ports, hold waived)
   Reset release in one cycle                                     every tree within  recovery timed from the       09 (``make           as 1.0, on 1,451  as 1.0, on the    as 1.0, on 1,453  recovery timed    as 1.3, on 1,453
                                                                  one period         synchronizer's edge to the    reset-timing``)      reset pins        two new           reset pins        over one period,  reset pins
                                                                                     next, 7.142 ns (clk_core)                                            registers too                       6.25 ns
                                                                                     and 8.000 ns (clk_mem), no                                                                               (clk_core) and
                                                                                     exception on any of the                                                                                  8.000 ns
                                                                                     1,449 reset pins                                                                                         (clk_mem), on
                                                                                                                                                                                              1,453 reset pins
   Clock insertion delay, slow corner, clk_core / clk_mem         at most 2.7 ns     2.648 / 2.334 ns              09 (``make           2.648 / 2.334 ns  2.648 / 2.334 ns  2.687 / 2.362 ns  2.669 / 2.361 ns  2.664 / 2.357 ns
                                                                                                                   check-clock-tree``)
   Clock skew, slow corner, clk_core / clk_mem                    at most 0.6 ns     0.272 / 0.176 ns              09 (``make           0.267 / 0.176 ns  0.267 / 0.176 ns  0.421 / 0.294 ns  0.401 / 0.274     0.501 / 0.299 ns
                                                                                                                   check-clock-tree``)                                                        ns, the macros'
                                                                                                                                                                                              clock pins
                                                                                                                                                                                              included
   Port skew                                                      at most 0.5 ns     0.318 ns (clk_scan), 0.115    09                   0.318 ns          0.319 ns          0.377 ns          0.311 ns          0.375 ns
                                                                                     ns (clk_core)                                      (clk_scan)        (clk_scan)
   Clock slew at register clock pins, typical corner              at most 150 ps     95.5 ps                       09                   95.5 ps           95.5 ps           120.0 ps          136.0 ps          112.3 ps
   Core aspect ratio                                              1.4                1.403 (core 1,988.64 x        09 (``make           1.403 (frozen)    1.403 (frozen)    1.403 (frozen     1.403 (frozen     1.403 (core
                                                                                     1,417.50 um)                  check-outline``)                                         outline)          outline)          1,840.32 x
                                                                                                                                                                                                                1,311.66 um)
   Utilization at the start of placement                          53%                53.1% (65.4% final)           09 (``make           not placed again  not placed again  53.2% from        53.2% from        62.2% from
                                                                                                                   check-outline``)     (65.6% final)     (65.6% final)     release 1.2's     release 1.2's     release 1.2's
                                                                                                                                                                            netlist (63.3%    netlist (63.8%    netlist at the
                                                                                                                                                                            final)            final)            62% target
                                                                                                                                                                                                                (73.8% final)
   Die area (locked goal)                                         at most 2,880,000  2,877,811 um2                 09 (goals)           2,877,811 um2     2,877,811 um2     2,877,811 um2     2,877,811 um2     2,468,043 um2,
                                                                  um2                                                                   (frozen)          (frozen)          (frozen)          (frozen)          under its own
                                                                                                                                                                                                                goal of
                                                                                                                                                                                                                2,468,100
   Pin sides                                                      replica ports      as required, with the stop,   09 (``make           unchanged         unchanged         unchanged         unchanged         release 1.3's
                                                                  north, memory      phase and test ports at the   check-floorplan``)   (frozen pins and  (frozen pins and  (frozen pins and  (frozen pins and  edges and pin
                                                                  port east,         south end of the west edge                         pin order)        pin order)        pin order)        pin order)        order (frozen),
                                                                  AXI4-Lite and                                                                                                                                 new places on
                                                                  resynchronization                                                                                                                             the shorter
                                                                  west, clocks and                                                                                                                              edges
                                                                  resets southwest
   Signal layers                                                  Metal1 to Metal5   no net above Metal5, wire on  09 (routing check)   no net above      no net above      no net above      no net above      no net above
                                                                                     Metal2 to Metal5                                   Metal5            Metal5            Metal5            Metal5            Metal5
   Power grid layers                                              Metal5 and         Metal1 rails joined to        09 (routing, grid,   unchanged,        unchanged,        release 1.0's     release 1.0's     release 1.0's
                                                                  TopMetal1,         TopMetal1 straps over the     ``make               nothing on        nothing on        grid, nothing on  grid, nothing on  grid on the new
                                                                  TopMetal2 left to  standard cells, Metal5        check-topmetal2``)   TopMetal2         TopMetal2         TopMetal2         TopMetal2         core, nothing on
                                                                  the chip           straps over the SRAMs only,                                                                                                TopMetal2
                                                                                     nothing on TopMetal2
   Static IR drop, fed at 300 um TopMetal2 crossings              at most 3%         0.195% (VDD), 0.081% (VSS)    09                   0.195% (VDD)      0.195% (VDD)      0.158% (VDD)      0.164% (VDD)      0.17% (VDD),
                                                                                                                                                                                                                0.08% (VSS)
   DRC, LVS, antennas, router violations                          clean              clean, clean, 0, 0            09                   clean, clean, 0,  clean, clean, 0,  clean, clean, 0,  clean, clean, 0,  clean, clean, 0,
                                                                                                                                        0                 0                 0                 0                 0
   Reset minimum length, alone and together                       64 ns each         tested at 64 ns alone and     09 (bench, gatesim)  as 1.0, on the    as 1.0, on the    as 1.2, on the    as 1.2, at 6.25   as 1.2, on the
                                                                                     together in mid-traffic                            RTL and the new   RTL and the new   new netlists      ns (bench and     new netlists
                                                                                     (test=resets, 2 seeds), and                        netlists          netlists          (gatesim)         gatesim)          (gatesim)
                                                                                     from three random starts on
                                                                                     the synthesized and final
                                                                                     netlists
   Stop-restart run                                               within 40,000      17,680 cycles, 200 stops, 20  final netlist of     17,680 cycles,    17,680 cycles,    17,680 cycles,    18,285 cycles at  17,680 cycles,
                                                                  cycles, 200        resets (64.0 to 189.0 ns),    run 09               200 stops, 20     200 stops, 20     200 stops, 20     6.25 ns, 200      200 stops, 20
                                                                  stops, 20 resets,  7,141 beats checked, 0 pulse                       resets, 7,141     resets, 7,141     resets, 7,141     stops, 20         resets, 7,141
                                                                  nothing lost, no   violations on 1,248 gate                           beats, 0 pulse    beats, 0 pulse    beats, 0 pulse    resets, 6,270     beats (0.452 a
                                                                  short pulse        monitors                                           violations on     violations on     violations on     beats, 0 pulse    memory cycle), 0
                                                                                                                                        1,248 monitors,   1,248 monitors,   887 monitors, on  violations on     pulse violations
                                                                                                                                        on the final      on the final      the final         932 monitors, on  on 886 monitors,
                                                                                                                                        netlist           netlist           netlist           the final         on the final
                                                                                                                                                                                              netlist           netlist
   Line and branch coverage                                       at least 90%       99.3% and 98.7%               09                   99.3% and 99.3%   99.3% and 99.3%   99.3% and 99.3%   99.3% and 99.3%   99.3% and 99.3%
   Mutants caught                                                 85% of 30, 70% of  93.3%, 100%                   09                   93.3%, 100%       93.3%, 100%       93.3%, 100%       93.3%, 100%       93.3%, 100%
                                                                  20 in control
   Hand-off constraints alone in a fresh timer                    every port         all modes and corners,        09 layout (``make    all modes and     all modes and     all modes and     all modes and     all modes and
                                                                  constrained,       within 0.0007 ns              handoff``)           corners, within   corners, within   corners, within   corners at 6.25   corners, within
                                                                  slack as                                                              0.005 ns          0.005 ns          0.005 ns          ns, within 0.005  0.005 ns
                                                                  sign-off's                                                                                                                  ns
   =============================================================  =================  ============================  ===================  ================  ================  ================  ================  ================


3. Release 1.0
==============

Version 1.0 of the block is the layout and figures of run 09 (commit
fcf2b4a, RTL of commit bd7ac01). ``signoff run signoff/sense_dob.toml
--release`` on that layout ended ``SIGNOFF PASS`` with 30 checks passed, the
recorded figures among them, and nothing open
(``runs/release_excerpt.txt``). At a release of over 10,000 cells the
sign-off command leaves the kit's extra DRC rules out, and counts the
design bench alone for coverage and mutants.

Run 09 ran ``make signoff`` on commit fcf2b4a from an empty build folder
at eight threads: synthesis, layout to GDS, the whole sign-off run
(``SIGNOFF PASS``, 29 checks passed and none open, the die-area goal among
its three goals, figures recorded in ``runs/signoff.csv``) and every one
of the project's own sign-off scripts passed. Its layout is identical to
run 08's (same DEF and netlist), and ``runs/09_confirming_run.rst``
records it. ``signoff/pending`` was empty then. The locked cell count of
64,000 is a ceiling on the synthesized netlist, twice the requirements'
estimate of 32,000, and the configuration holds the netlist to 48,000
cells. The outline joined the locked limits at RTL freeze as a goal on
the die area (at most 2,880,000 um2).

**RTL freeze** is declared at commit bd7ac01, whose RTL is that of runs 06
to 09. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. The outline froze
with it: die 2,004.20 x 1,435.89 um, core 1,988.64 x 1,417.50 um, 53.1%
utilization at the start of placement.

The hand-off views are rebuilt from a clean checkout by ``make signoff``
(which runs ``make handoff`` after the sign-off command) or by ``make
handoff`` once the layout exists. They are written into
``build/sense_dob/handoff``, and ``doc/integration.rst`` describes them.
The views are listed below.

.. table:: Hand-off views

   =============  ===============================================================================================
   View           Files
   =============  ===============================================================================================
   Layout         ``sense_dob.gds``
   Abstract       ``sense_dob.lef`` (pins, obstructions, supply pins on TopMetal1)
   Netlist        ``sense_dob.v``
   Parasitics     ``sense_dob_slow.spef``, ``sense_dob_typ.spef``, ``sense_dob_fast.spef``
   Timing models  ``sense_dob_slow.lib``, ``sense_dob_typ.lib``, ``sense_dob_fast.lib``
   Constraints    ``sense_dob_func_CORNER.sdc`` and ``sense_dob_shift_CORNER.sdc`` for each corner, reading no
                  other file
   =============  ===============================================================================================

Release 1.0's routed layout of run 09 is shown below, and its clock tree
is ``runs/clock_tree.svg``.

.. figure:: ../runs/layout.png

   Release 1.0, routed layout of run 09

Closed: every target of the requirements in the table of section 2, the
sign-off run and the project's own sign-off scripts, the stop-restart
run on the final netlist, and the hand-off views with their checks.

Not run, or open, with the reason:

- The kit's density rules, because the GDS carries no fill and the chip
  adds it.
- The kit's extra DRC rules in the release run, which leaves them out at
  this size. They ran once as a probe on run 07's GDS and found no marker,
  and a stricter antenna deck found none on run 08's, both outside
  ``make signoff`` (``runs/08_leaf_groups.rst``).
- Pulse widths in a simulation with routed delays. The stop-restart run
  uses the cells' functional models, and the sign-off command checks the
  Liberty minimum pulse widths statically.
- Removal on the reset paths that start at a port (the shift mode and
  the eight watch registers), since the ports are asynchronous and their
  hold checks are waived. Recovery is timed on them.
- The two surviving mutants (``doc/verification.rst``, section 4), which
  change nothing that the interface reference specifies.
- The internal latency and reset-watch monitors run in the four-state
  runs and the sign-off command's coverage check, but not in its mutant
  check or on netlists, where there is nothing to bind them to.

4. Release 1.1
==============

Release 1.1 is release 1.0 with one change to the register map, made as a
functional ECO on release 1.0's routed database. A review of the register
map found that ERR_CORR_COUNT, ERR_UNC_COUNT and the three RESYNC_COUNT
bytes saturate silently (finding RM-1 in ``doc/design_review.rst``), so
IRQ_STATUS bit 7, COUNT_SAT (W1C), is now set whenever a counter drops an
event, IRQ_ENABLE bit 7 (reset 0) enables it onto ``csr_irq``, and ID reads
0x5D0B0101, whose lowest byte is the revision. ``doc/interface.rst``,
section 8, gives the fields and the same-cycle outcomes. Its layout and
figures are those of run 10 (commit d7bc34a), recorded in
``runs/10_release_1_1_eco.rst``.

Release 1.0's sources and scripts stay as they were, so the flow still
rebuilds release 1.0 byte for byte. The RTL and bench changes are the
patches in ``eco/release_1_1/``, which make applies to a copy of the
sources under ``build/sense_dob/eco/src``. From a clean checkout, the
targets below build the releases.

.. table:: Build targets at release 1.1

   ============================  ================================================================================
   Command                       Builds
   ============================  ================================================================================
   ``make final``                release 1.0: synthesis, layout and GDS from ``rtl/``, in
                                 ``build/sense_dob/final``
   ``make eco``                  release 1.1: the patched copy, its synthesis, the check that release 1.0's
                                 database, DEF and netlist match ``eco/release_1_1/start.sha256``, the patch
                                 (``flow/eco_patch.tcl``) with its equivalence check, repair of the touched nets,
                                 incremental routing, fill and GDS, in ``build/sense_dob/eco/final``
   ``make signoff``              both, each with the whole sign-off run and the project's own checks
   ``make handoff RELEASE=1.1``  release 1.1's hand-off views in ``build/sense_dob/eco/handoff``
   ============================  ================================================================================

``signoff run signoff/sense_dob_eco.toml`` is release 1.1's sign-off. It
includes the same locked limits, and its ``[frozen]`` table starts from
release 1.0's final DEF and keeps ports, pins, pin order, outline,
placement and the clock trees. Its exceptions are the eleven gates that
the patch removes, the three new registers with their clock branch, and
the 25 spare flops, which the clock-tree comparison counts as new sinks
although their clocks are tied low.

In run 10 the sign-off command ended ``SIGNOFF PASS`` on release 1.1 with
31 checks passed, frozen, equiv, rtl, the goals and three planted faults
of the new logic among them, in both modes and at every corner, and every
own script passed: clock trees, reset timing, outline, TopMetal2, scan
shift, the four-state run from reset, the clock multiplexer pins, the
spare check and the hand-off views. ``signoff run
signoff/sense_dob_eco.toml --release`` then passed with 32 checks, the
record among them, and nothing open (``runs/release_1_1_excerpt.txt``,
``runs/signoff_excerpt_1_1.txt``). The stop-restart run on release 1.1's
final netlist gave release 1.0's counts
(``runs/stop_restart_1_1_excerpt.txt``). The figures of the ECO are
listed below.

.. table:: ECO figures of release 1.1

   =============  ===============================================================================================
   ECO figure     Value
   =============  ===============================================================================================
   cells_added    398 (46 by the patch, 2 by repair, 270 spares and 80 ties)
   cells_removed  11
   cells_resized  0
   cells_moved    0
   nets_rerouted  338
   spare cells    270 in 11 clusters at the configuration registers, voter, merge window and memory manager, with
                  80 ties (``doc/spec.rst``, section 8.3)
   scan           the new registers in chain 0 (752 to 755 flops), every chain shifts
   =============  ===============================================================================================

Every ECO target of ``doc/spec.rst``, section 8.2, was met; the run record
gives each figure beside its target. Release 1.1's hand-off views are the
same set of files as release 1.0's, written by ``make handoff RELEASE=1.1``.

Not run, or open, with the reason:

- The items not run for release 1.0 (density and extra DRC rules, pulse
  widths with routed delays, removal on port-released reset paths) stand
  for release 1.1 too.
- The mutant check's draw falls nowhere in the new logic; three faults of
  it are planted in the sign-off configuration and fail the bench.
- A collector window that crosses a counter's maximum from below is not
  tested at a known count, and a read beat with two corrected fields
  counts once in the RTL and twice in the model, which the interface
  reference leaves open (``doc/verification.rst``, section 5).
- The bench drops test=mixed with seed 3 for test=count_sat, because the
  sign-off command takes at most twelve runs.

5. Release 1.2
==============

Release 1.2 is release 1.1 with one change to the counters, made as a
base-layer ECO on release 1.1's routed database. Release 1.1's
verification found that a read beat with a corrected data word and a
corrected control field counted once in ERR_CORR_COUNT, though they are
two codewords and ERR_UNC_COUNT counts a beat with both uncorrectable
twice (finding RM-2 in ``doc/design_review.rst``). ERR_CORR_COUNT now
counts each corrected codeword: the read buffer owes the second count and
settles it in a cycle without a corrected event, launching no read while
one is owed, so a stream of such beats loses nothing. IRQ_STATUS bit 2
and ERR_INFO behave as in release 1.1, and ID reads 0x5D0B0102.
``doc/interface.rst``, section 8, gives when each count shows. Its layout
and figures are those of run 11 (commit ff57fce), recorded in
``runs/11_release_1_2_eco.rst``.

**It is not metal-only.** The fix was first built on release 1.1's spare
cells, changing five masks (Metal1 to Metal3, Via1 and Via2) with every
other net held, and it passed the frozen check with those layers open.
It missed setup by 0.976 ns, because the owed count needs two flags that
are computed at the decoder output, and the nearest spare lies 480 um
from it; the taps slowed existing paths too. So release 1.2 is made in
new cells with release 1.1's method, and changes the base layers under
them and Metal1 to Metal5 with Via1 to Via4; TopMetal1, TopMetal2 and
the supply grid are unchanged. ``doc/spec.rst``, section 9, gives the shape
weighed, the shortfall, the mask plan and the revised spare plan.

Releases 1.0 and 1.1 stay rebuildable from their own sources and
patches. The RTL and bench changes of release 1.2 are the patches in
``eco/release_1_2/``, applied after release 1.1's to a copy under
``build/sense_dob/eco2/src``. From a clean checkout, the targets below
build the releases.

.. table:: Build targets at release 1.2

   ============================  ================================================================================
   Command                       Builds
   ============================  ================================================================================
   ``make final``                release 1.0, in ``build/sense_dob/final``
   ``make eco``                  release 1.1, in ``build/sense_dob/eco/final``
   ``make eco2``                 release 1.2: the patched copy, its synthesis, the check that release 1.1's
                                 database, DEF and netlist match ``eco/release_1_2/start.sha256``, the rewired
                                 patch (``scripts/eco_rewire.py``, ``flow/eco2_base.tcl``) with its equivalence
                                 check, repair, routing, fill and GDS, in ``build/sense_dob/eco2/final``
   ``make eco2-metal``           the metal-only trial, up to its fill database (not signed off)
   ``make signoff``              all releases (four since release 1.3), each with the whole sign-off run and the
                                 project's own checks
   ``make handoff RELEASE=1.2``  release 1.2's hand-off views in ``build/sense_dob/eco2/handoff``
   ============================  ================================================================================

``signoff run signoff/sense_dob_eco2.toml`` is release 1.2's sign-off. It
includes the same locked limits, and its ``[frozen]`` table starts from
release 1.1's final DEF and keeps ports, pins, pin order, outline,
placement and the clock trees. Its exceptions are the old driver of
read-data bit 1, which the patch leaves without a load, and the two new
registers with their clock branch.

In run 11 the sign-off command ended ``SIGNOFF PASS`` on release 1.2 with
31 checks passed, frozen, equiv, rtl, the goals and seven planted faults
of the new logic among them, in both modes and at every corner, and every
own script passed: clock trees, reset timing, outline, TopMetal2, scan
shift, the four-state run from reset, the clock multiplexer pins, the
spare check and the hand-off views. Releases 1.0 and 1.1 were rebuilt
byte for byte in the same run and passed as before (29 and 31 checks).
``signoff run signoff/sense_dob_eco2.toml --release`` then passed with
32 checks, the record among them (``runs/release_1_2_excerpt.txt``,
``runs/signoff_excerpt_1_2.txt``).
Against release 1.1, setup slack fell by at most 0.5 ps and hold slack by
at most 0.2 ps at any mode and corner, and the patch's own endpoints have
+0.641 ns of setup (slow) and +0.156 ns of hold (fast). The stop-restart
run on release 1.2's final netlist gave the counts of releases 1.0 and
1.1 (``runs/stop_restart_1_2_excerpt.txt``). The figures of the ECO are
listed below.

.. table:: ECO figures of release 1.2

   =============  ===============================================================================================
   ECO figure     Value
   =============  ===============================================================================================
   cells_added    45 (22 by the patch, 29 by repair, 6 copied gates taken out by repair)
   cells_removed  1 (the old driver of read-data bit 1)
   cells_resized  0
   cells_moved    0
   nets_rerouted  77
   masks changed  the base layers under the new cells, Metal1 to Metal5 and Via1 to Via4; TopVia1 to TopMetal2
                  unchanged (``scripts/layer_changes.py``)
   spare cells    all 270 and their 80 ties of release 1.1 kept, tied and open (``make check-spares-eco2``)
   scan           the new registers in chain 1 (752 to 754 flops), every chain shifts
   =============  ===============================================================================================

Every ECO target of ``doc/spec.rst``, section 9.5, was met; the run record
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
  count; the formal proof covers it (``doc/verification.rst``, sections 6
  and 7).
- Launches paused by an owed count delay later read data by two to six
  core cycles; no bench run measures that delay against a limit, since
  the requirements give none for it.

6. Release 1.3
==============

Release 1.3 is release 1.2's function laid out anew, from the floorplan
to the GDS, for less power and area, in release 1.2's die and core outline
with its pins and pin order, so that the chip takes it in place of
release 1.2. Its netlist is release 1.2's resynthesized netlist: the RTL,
the bench and the model are release 1.2's, ID reads 0x5D0B0102, and
release 1.3 is told apart by its sums and hand-off views. The bench is
held fixed by the lock (``tb/``, the model and the bench patches of releases
1.1 and 1.2 have equal copies there). Its layout and figures are those of
run 12 (commit 04c324b), recorded in ``runs/12_release_1_3.rst``.

**What changed and why.** ``make breakdown RELEASE=1.2`` split release
1.2's 83.46 mW and 52,648 instances by class (``doc/spec.rst``, section
10.2): the clock tree took 22.55 mW, because release 1.0's tree cloned each
bank's clock gate beside every group of eight registers (1,248 gates, all
sinks of the free-running tree); 3,208 ties, half of them one a pin at the
SRAMs; and 9,674 repair buffers. Release 1.3 (``flow/config_1_3.mk``):

- hangs up to four leaves on each clock gate, cloning a gate only where
  its bank has more leaves or its net would pass 32 fF, with leaves sized
  by their spread and the first level on sg13g2_buf_8
  (``flow/clock_tree_1_3.tcl``); the trunks, levels and gate nets route on
  Metal4 and Metal5 and the clk_core trunks buffer every 1,400 um, which
  won back the time that lighter drivers cost;
- shares the ties of SRAM pins after the last repair, eight within 40 um
  (``flow/share_ties.tcl``);
- repairs only failing paths at global routing, then recovers power on
  paths with slack (``flow/post_grt_1_3.tcl``, ``tools/grt_repair_1_3.tcl``);
- places the revised spare set, with two clusters at the read buffer's
  decoder output and Metal2 and Metal3 routing kept off the clusters
  (``flow/pre_grt_1_3.tcl``, ``flow/spares_1_3.txt``).

The figures of both releases are compared below.

.. table:: Release 1.3 against release 1.2

   ===================================================  ======================  ======================  ======================
   Figure                                               Release 1.2, run 11     Release 1.3, run 12     Target
   ===================================================  ======================  ======================  ======================
   power_mw (sign-off workload, typical corner)         83.46 mW                73.66 mW (-11.7%)       at most 75.1
   clock tree power (gates, buffers, nets)              22.55 mW                13.40 mW
   cell_area_um2                                        1,172,540 um2           1,107,678 um2 (-5.5%)   at most 1,113,900
   placed instances, spares, their ties and fill apart  52,648                  49,143 (-6.7%)          at most 47,380:
                                                                                                        **missed**
   clock gates, clock tree buffers                      1,248, 2,262            887, 1,958
   repair buffers, hold buffers, ties                   9,674, 852, 3,208       7,971, 782, 1,823
   clock gating efficiency                              71.0%                   71.0%
   spares and ties                                      270 and 80 in 11        318 and 94 in 13        revised plan
                                                        clusters                clusters
   ===================================================  ======================  ======================  ======================

Release 1.3 is built and checked by the targets below.

.. table:: Build targets of release 1.3

   ====================================  ========================================================================
   Command                               Builds
   ====================================  ========================================================================
   ``make r13``                          release 1.3: release 1.2's patched copy and its synthesis, then the
                                         layout variant ``r13`` from floorplan to GDS, in
                                         ``build/sense_dob/r13/final``
   ``make signoff``                      all releases (four at release 1.3, five since release 1.4), each with
                                         the whole sign-off run and the project's own checks
   ``make signoff-release RELEASE=1.3``  release 1.3 alone, the same way
   ``make handoff RELEASE=1.3``          release 1.3's hand-off views in ``build/sense_dob/r13/handoff``
   ``make breakdown RELEASE=1.3``        power, instances and area by class, after the sign-off run
   ``make r13-probe``                    the pin-access probe on release 1.3's placed spares
   ====================================  ========================================================================

``signoff run signoff/sense_dob_r13.toml`` is release 1.3's sign-off. It
includes the same locked limits, the power, area and instance targets as
goals, and a ``[frozen]`` table that starts from release 1.2's final DEF and
keeps ports, pins, pin order and outline (placement and clock trees are
new). equiv and rtl compare against release 1.2's resynthesized netlist.

In run 12 the sign-off command ended ``SIGNOFF OPEN`` on release 1.3: 30
checks passed, frozen, equiv, rtl, gatesim, the power and area goals and
the seven planted faults among them, in both modes and at every corner,
and one is open, the placed-instance goal. Every own script passed:
clock trees (clk_core 2.687 ns insertion and 0.421 ns skew, clk_mem 2.362
and 0.294 ns), reset timing, outline, TopMetal2, scan shift, the
four-state run from reset, the clock multiplexer pins, the spare check and
the hand-off views (``runs/signoff_excerpt_1_3.txt``). ``signoff run
signoff/sense_dob_r13.toml --release``, where nothing may be open, ends
``SIGNOFF FAIL`` with 31 checks passed, the record among them, and the
goals check failing on that goal alone (``runs/release_1_3_excerpt.txt``).
The stop-restart run on release 1.3's final netlist gave release 1.2's
counts with no pulse violation (``runs/stop_restart_1_3_excerpt.txt``),
and the spare probe found 12 spare
outputs of 318 without access and every input reachable
(``runs/spare_probe_1_3.txt``). The breakdowns of both releases are
``runs/breakdown_1_2.txt`` and ``runs/breakdown_1_3.txt``.

Release 1.3's routed layout of run 12 is shown below, and its clock tree
is ``runs/clock_tree_1_3.svg``.

.. figure:: ../runs/layout_1_3.png

   Release 1.3, routed layout of run 12

Not run, or open, with the reason:

- **Placed instances** are 49,143 against the target of 47,380
  (``signoff/pending``): the registers, logic gates and port buffers are the
  netlist's, and the 7,971 repair buffers left are set by the kit's fan-out
  limit of 8 and the slew limits at placement. Three further attempts
  (placement's buffers left out, flop-reset ties shared, synthesis buffers
  removed) did not lower it (``doc/spec.rst``, section 10.5). So
  ``signoff run --release`` on release 1.3 ends ``SIGNOFF FAIL`` on that goal
  alone.
- The RTL is unchanged: the clock gating efficiency stays 71.0%, and the
  register clock pins take a quarter of the power (``doc/spec.rst``,
  section 10.4).
- 12 spare outputs of 318 have no router access in the probe; every spare
  input has. The keep-outs are capacity cuts of global routing, not hard
  blockages.
- The items not run for release 1.0 (density and extra DRC rules, pulse
  widths with routed delays, removal on port-released reset paths) stand
  for release 1.3 too.

7. Release 1.4
==============

Release 1.4 is the 160 MHz speed grade: release 1.2's function (ID
0x5D0B0102, release 1.2's resynthesized netlist, as release 1.3's) laid
out anew from release 1.3's flow and closed with clk_core at 6.25 ns, in
the die, core outline, pins and pin order of releases 1.2 and 1.3, so that
the chip takes it in their place. The bench, the model and the bench
patches are the locked ones. Its layout and figures are those of run 13
(commit 06d41c4), recorded in ``runs/13_release_1_4.rst``. The clock
periods of both grades are given below.

.. table:: Clock periods by grade

   =====================  ===================  =================
   Clock                  Releases 1.0 to 1.3  Release 1.4
   =====================  ===================  =================
   clk_core               7.142 ns (140 MHz)   6.25 ns (160 MHz)
   clk_cfg (divide-by-2)  14.284 ns            12.5 ns (80 MHz)
   clk_mem                8.0 ns (125 MHz)     8.0 ns
   clk_scan               40 ns (25 MHz)       40 ns
   =====================  ===================  =================

One set of constraint files serves both grades: ``constraints/functional.sdc``
takes the clk_core period from ``CORE_PERIOD`` in the environment, 7.142 ns
where it is unset, so releases 1.0 to 1.3 read exactly as before. Release
1.4's layout, its sign-off modes (``signoff/sense_dob_r14.toml``) and every
make run with ``RELEASE=1.4`` set it to 6.25. The locked uncertainty floors
(0.215 and 0.429 ns) and port budgets (3.2 and 7.8 ns) lie above 3% and
the requirements' shares at the new periods, and they bind
(``doc/spec.rst``, section 11.2).

**What failed and what fixed it.** Release 1.3's layout timed at 6.25 ns
(``make paths RELEASE=1.3 PATHS_PERIOD=6.25``) missed setup at 369 endpoints,
all at the slow corner: the SRAM read (-0.474 ns, 77 endpoints), the
vote-then-merge loop (-0.382 ns, 165), port paths (-0.338 ns, 57) and
others (-0.223 ns, 70); crossings and reset release met. Release 1.4
(``flow/config_1_4.mk``):

- runs every repair and the power recovery at 6.25 ns, which closes the
  loop, port and other paths, whose cells release 1.3's power recovery had
  downsized; the logic and the RTL are unchanged;
- places every register that takes an SRAM's read data at the macro's
  output pin and holds it there through global placement, so that no
  buffer stands between (``flow/sram_capture.tcl``);
- hangs each macro's clock at its tree's tap and delays it to 0.1 ns
  ahead of the registers that take its read data (``flow/clock_tree_1_3.tcl``
  with ``macro_clock_tap``, ``flow/post_cts.tcl`` with ``macro_capture_lead``),
  where release 1.3's macro clocks came 0.29 ns after them.

The figures of release 1.4 are compared with release 1.3's below.

.. table:: Release 1.4 against release 1.3

   ===================================================  ======================  ======================  ======================
   Figure                                               Release 1.3, run 12     Release 1.4, run 13     Target
                                                        (140 MHz)               (160 MHz)
   ===================================================  ======================  ======================  ======================
   clk_core period                                      7.142 ns                6.25 ns                 at most 6.25 (goal)
   setup slack, func, slow / typical / fast             +0.418 / +1.787 /       +0.093 / +1.215 /       at least 0
                                                        +2.492 ns               +1.759 ns
   hold slack, fast corner, func / shift                +0.083 / +0.035 ns      +0.078 / +0.017 ns      at least 0
   worst class at 6.25 ns                               SRAM read, -0.474 ns    SRAM read, +0.093 ns
   clk_core insertion and skew                          2.687 and 0.421 ns      2.669 and 0.401 ns      at most 2.7 and 0.6
   clk_mem insertion and skew                           2.362 and 0.294 ns      2.361 and 0.274 ns      at most 2.7 and 0.6
   recovery, clk_core, slow                             +1.093 ns in 7.142      +0.831 ns in 6.25       at least 0 in one
                                                                                                        period
   power_mw (sign-off workload)                         73.66 mW                75.71 mW                at most 83.45 (goal)
   cell_area_um2                                        1,107,678 um2           1,123,034 um2           at most 1,163,000
                                                                                                        (goal)
   placed instances, spares, their ties and fill apart  49,143                  50,700                  recorded
   repair, hold buffers, ties                           7,971, 782, 1,823       9,131, 895, 1,835
   clock gates, clock tree buffers                      887, 1,958              932, 1,962
   stop-restart run                                     17,680 cycles, 0        18,285 cycles at 6.25
                                                        violations              ns, 0 violations
   ===================================================  ======================  ======================  ======================

Both grades are built and checked by the targets below.

.. table:: Build targets at release 1.4

   =========================================================  ===================================================
   Command                                                    Builds
   =========================================================  ===================================================
   ``make final``, ``make eco``, ``make eco2``, ``make r13``  releases 1.0, 1.1, 1.2 and 1.3 at 140 MHz, in
                                                              ``build/sense_dob/final``, ``eco/final``,
                                                              ``eco2/final`` and ``r13/final``
   ``make r14``                                               release 1.4 at 160 MHz: release 1.2's patched copy
                                                              and its synthesis, then the layout variant ``r14``
                                                              at 6.25 ns from floorplan to GDS, in
                                                              ``build/sense_dob/r14/final``
   ``make r14-design``                                        release 1.4's design description, release 1.2's
                                                              with clk_core at 6.25 ns, which the sign-off bench
                                                              runs take as their period
   ``make signoff``                                           all five releases, each with the whole sign-off run
                                                              and the project's own checks
   ``make signoff-release RELEASE=1.4``                       release 1.4 alone, the same way, every own script
                                                              at the grade's periods
   ``make handoff RELEASE=1.4``                               release 1.4's hand-off views, whose constraints
                                                              carry 6.25 ns, in ``build/sense_dob/r14/handoff``
   ``make breakdown RELEASE=1.4``                             power, instances and area by class and by clock
                                                              domain
   ``make paths RELEASE=1.4``                                 the sign-off layout's endpoints below
                                                              ``PATHS_SLACK`` by path class at ``PATHS_PERIOD``
   =========================================================  ===================================================

``signoff run signoff/sense_dob_r14.toml`` is release 1.4's sign-off. It
includes the locked limits, sets ``CORE_PERIOD`` = 6.25 in both modes, holds
the grade's periods by goals on the recorded figures (period_clk_core_ns
at most 6.25, period_clk_mem_ns at most 8.0, period_clk_scan_ns at most
40), holds power and area by goals, records the placed instances, and has
a ``[frozen]`` table that starts from release 1.3's final DEF and keeps
ports, pins, pin order and outline. equiv and rtl compare against release
1.2's resynthesized netlist. In run 13 it ended ``SIGNOFF PASS`` (31
checks passed, the record written), in both modes at every corner, and
``signoff run --release`` ended ``SIGNOFF PASS`` with 32 checks passed,
the record (20 figures) among them, and nothing open
(``runs/release_1_4_excerpt.txt``). Every own script passed at the
grade's periods (``runs/signoff_excerpt_1_4.txt``). The breakdowns of
releases 1.3 and 1.4 are ``runs/breakdown_1_3.txt`` and
``runs/breakdown_1_4.txt``. Release 1.4's hand-off views
(``build/sense_dob/r14/handoff``) belong to the 160 MHz grade alone: their constraints carry clk_core at 6.25 ns, and the slow timing
model's minimum period on clk_core is 6.160 ns; the views of releases 1.0
to 1.3 belong to the 140 MHz grade (``doc/integration.rst``, section 9).

Release 1.4's routed layout of run 13, the 160 MHz grade in the first
outline, is shown below, and its clock tree is
``runs/clock_tree_1_4.svg``.

.. figure:: ../runs/layout_1_4.png

   Release 1.4, routed layout of run 13

Not run, or open, with the reason:

- Margins are thin: 0.093 ns of setup on the SRAM read, 0.017 ns of hold
  in shift mode at the fast corner. The macro clocks are set on estimated
  wires after the clock step and are not adjusted again after routing.
- The stop-restart run at 6.25 ns checked 6,270 beats against release
  1.3's 7,141 at 7.142 ns, since its schedule counts core cycles while
  the memory clock paces the traffic (traced for release 1.5, section
  8).
- The items not run for release 1.0 (density and extra DRC rules, pulse
  widths with routed delays, removal on port-released reset paths) stand
  for release 1.4 too. Release 1.3's open instance target stays open for
  release 1.3; release 1.4 has no instance goal.

8. Release 1.5
==============

Release 1.5 is the smaller outline, for a smaller member of the processor
family: release 1.2's function (ID 0x5D0B0102, release 1.2's
resynthesized netlist, as releases 1.3 and 1.4 use it) at the 140 MHz
grade, laid out anew at 62% utilization at the start instead of 53%. It
keeps release 1.3's ports, and each pin keeps its edge and its order
along the edge, but the pins stand at new places on the shorter edges.
The bench, the model and the bench patches are the locked ones. Its
layout is that of commit 527af02, rebuilt in run 14
(``runs/14_release_1_5.rst``), and ``doc/spec.rst``, section 12, is its
plan. The outline is compared with release 1.3's below.

.. table:: Outline of release 1.5 against release 1.3

   ===============================================  ========================  ==================================
   Outline                                          Release 1.3               Release 1.5
   ===============================================  ========================  ==================================
   Die                                              2,004.20 x 1,435.89 um,   1,855.81 x 1,329.90 um, 2,468,043
                                                    2,877,811 um2             um2 (-14.2%)
   Core                                             1,988.64 x 1,417.50 um    1,840.32 x 1,311.66 um
   Utilization at the start, final                  53.2%, 63.3%              62.2%, 73.8%
   Two-port column, from the west edge of the core  1,061.8 um                960.6 um
   East strip, band above the column                224.0 um, 347.9 um        176.9 um, 242.0 um
   Tracker pair                                     centred under the window  against the column, an 89.7 um
                                                                              slot at the west edge
   ===============================================  ========================  ==================================

**How it closed.** The floorplan keeps release 1.3's order of the data
flow and derives its sizes again for the smaller core
(``flow/macros_1_5.tcl``). Six trials were judged at global routing
(``doc/spec.rst``, section 12.7):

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

The figures of release 1.5 are compared with release 1.3's below.

.. table:: Release 1.5 against release 1.3

   ======================================================  ======================  ======================  ======================
   Figure                                                  Release 1.3, run 12     Release 1.5, run 14     Target
   ======================================================  ======================  ======================  ======================
   setup slack, func, slow / typical / fast                +0.418 / +1.787 /       +0.508 / +1.840 /       at least 0
                                                           +2.492 ns               +2.532 ns
   hold slack, fast corner, func / shift                   +0.083 / +0.035 ns      +0.089 / +0.028 ns      at least 0
   clk_core insertion and skew                             2.687 and 0.421 ns      2.664 and 0.501 ns      at most 2.7 and 0.6
   clk_mem insertion and skew                              2.362 and 0.294 ns      2.357 and 0.299 ns      at most 2.7 and 0.6
   IR drop, VDD / VSS                                      0.158% (VDD)            0.17% / 0.08%           at most 3%
   global routing, gcell edges over the adjusted capacity  6, each with free       10, each with free      no overflow
                                                           tracks                  tracks
   die_area_um2                                            2,877,811               2,468,043               at most 2,468,100
                                                                                                           (goal)
   power_mw (sign-off workload)                            73.66 mW                73.07 mW                at most 75.1 (goal)
   cell_area_um2                                           1,107,678 um2           1,104,128 um2           at most 1,130,000
                                                                                                           (goal)
   placed instances, spares, their ties and fill apart     49,143                  48,902                  recorded
   repair, hold buffers, ties                              7,971, 782, 1,823       7,751, 799, 1,774
   spare probe, outputs without access                     12                      9, every input reached  at most 12
   stop-restart run                                        17,680 cycles, 7,141    17,680 cycles, 7,141
                                                           beats, 0 violations     beats, 0 violations
   ======================================================  ======================  ======================  ======================

Release 1.5 is built and checked by the targets below.

.. table:: Build targets of release 1.5

   ====================================  ========================================================================
   Command                               Builds
   ====================================  ========================================================================
   ``make r15``                          release 1.5: release 1.2's patched copy and its synthesis, then the
                                         layout variant ``r15`` from floorplan to GDS, in
                                         ``build/sense_dob/r15/final``
   ``make signoff-release RELEASE=1.5``  release 1.5 alone with the sign-off run and every own script
   ``make check-floorplan-r15``          release 1.5's placed design against the floorplan and scan targets at
                                         62% (CI)
   ``make congestion-picture-r15``       ``runs/congestion_1_5.png``, the congestion at global routing
   ``make r15-probe``                    the spare pin-access probe on the final layout
   ``make handoff RELEASE=1.5``          release 1.5's hand-off views, whose LEF has the new size and pins, in
                                         ``build/sense_dob/r15/handoff``
   ====================================  ========================================================================

``signoff run signoff/sense_dob_r15.toml`` is release 1.5's sign-off. It
includes the locked limits and release 1.5's own feed points
(``signoff/power_sources_1_5.toml``), holds the die area, power and area by
goals, records the placed instances, and has a ``[frozen]`` table that
starts from release 1.3's final DEF and keeps ports and pin order; pin
shapes and the outline change by design, and the configuration says so.
equiv and rtl compare against release 1.2's resynthesized netlist. It ends
``SIGNOFF PASS`` (31 checks) in both modes at every corner, and every own
script passes, the outline check at 62% (``runs/signoff_excerpt_1_5.txt``);
``signoff run --release`` ends ``SIGNOFF PASS`` with nothing open
(``runs/release_1_5_excerpt.txt``). The breakdowns are
``runs/breakdown_1_3.txt`` and ``runs/breakdown_1_5.txt``, the class table
``runs/paths_1_5.txt``. The integration notes (``doc/integration.rst``,
section 10) say which views belong to which outline and grade.

The picture below shows release 1.5's routed block of run 14, the smaller
outline (1,855.81 x 1,329.90 um): the six buffer SRAMs in facing pairs near
the east edge (read buffer north), the two tracker SRAMs on the south edge
against the column, and the TopMetal1 supply straps. It is made by ``make
picture LAYOUT_DEF=build/sense_dob/r15/final/sense_dob.def
LAYOUT_PNG=runs/layout_1_5.png``. ``runs/congestion_1_5.png`` is its
congestion at global routing and ``runs/clock_tree_1_5.svg`` its clock
trunks and tree levels.

.. figure:: ../runs/layout_1_5.png

   Release 1.5, routed layout of run 14

The stop-restart run at 6.25 ns (release 1.4) checked fewer beats than at
7.142 ns because its schedule counts core cycles while the memory clock
paces the traffic: it simulated 114,278 ns and 14,284 memory cycles
against 126,267 ns and 15,783, at 0.439 and 0.452 beats a memory cycle
(``doc/verification.rst``, section 10). The traffic was sustained, the feed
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
- Traced after run 14 (``doc/spec.rst``, section 12.9,
  ``runs/notes/clk_cfg_skew_1_5.txt``): the skew's early end is a tie
  between the clk_cfg branch and a lone clk_core leaf, and the branch's
  balancing chain of 0.10 ns steps stopped 0.033 ns early where release
  1.3's stopped 0.039 ns late; the estimate costs both releases 0.044 ns.

9. Release 1.6
==============

Release 1.6 is release 1.5 with ERR_INFO bit 30, OVERFLOW, and ID
0x5D0B0103, made as a metal-only ECO on release 1.5's routed layout with
release 1.5's spare cells. Every cell keeps its place and orientation,
and only wires and vias change, on Metal1 to Metal3 with Via1 and Via2.
Its RTL, bench and model changes are patches after release 1.2's
(``eco/release_1_6``), its plan is ``doc/spec.rst``, section 13, and its
layout is that of commit 9677858, built in run 15
(``runs/15_release_1_6.rst``).

.. table:: Release 1.6 against release 1.5

   ======================================================  ======================  ======================  ======================
   Figure                                                  Release 1.5, run 14     Release 1.6, run 15     Target
   ======================================================  ======================  ======================  ======================
   cells_added, removed, resized, moved                    (new layout)            0, 0, 0, 0              0
   spare cells used, nets rerouted                         (none)                  31, 78                  at most 40, 100
   masks changed                                           (new layout)            Metal1 to Metal3, Via1  those five at most
                                                                                   and Via2
   setup slack, func, slow / typical / fast                +0.508 / +1.840 /       +0.508 / +1.840 /       at least 0
                                                           +2.532 ns               +2.532 ns
   hold slack, fast corner, func / shift                   +0.089 / +0.028 ns      +0.089 / +0.028 ns      at least 0
   the patch's own paths, setup slow / hold fast           (none)                  +3.332 / +0.141 ns      +0.5 / +0.05 ns
   clk_core insertion and skew                             2.664 and 0.501 ns      2.664 and 0.500 ns      at most 2.7 and 0.6
   clk_mem insertion and skew                              2.357 and 0.299 ns      2.357 and 0.299 ns      at most 2.7 and 0.6
   IR drop, VDD                                            0.17%                   0.17%                   at most 3%
   power_mw (sign-off workload)                            73.07 mW                73.09 mW                at most 75.1 (goal)
   cell_area_um2, die_area_um2                             1,104,128, 2,468,043    as release 1.5 (frozen  goals of release 1.5
                                                                                   cells and outline)
   placed instances, spares, their ties and fill apart     48,902                  48,902                  recorded
   stop-restart run                                        17,680 cycles, 7,141    17,680 cycles, 7,141
                                                           beats, 0 violations     beats, 0 violations
   ======================================================  ======================  ======================  ======================

Release 1.6 is built and checked by the targets below.

.. table:: Build targets of release 1.6

   ====================================  ========================================================================
   Command                               Builds
   ====================================  ========================================================================
   ``make r16``                          release 1.6: its patched copy and synthesis, then the ECO stages on
                                         release 1.5's database to GDS, in ``build/sense_dob/r16/final``
   ``make r16-patch-check``              the patch before routing, by the sign-off command's equiv check
   ``make signoff-release RELEASE=1.6``  release 1.6 alone with the sign-off run and every own script
   ``make r16-start-fault``,             the start check, the patch check and the bench seen to fail on a
   ``make r16-patch-fault``,             changed DEF, a NAND gate on a NOR spare and release 1.5's RTL
   ``make r16-bench-on-r15``
   ``make r16-picture``,                 the changed region, the patch's own paths and the changed masks
   ``make r16-patch-paths``,
   ``make r16-masks``
   ``make formal-r16``,                  the proof of OVERFLOW and its planted faults
   ``make formal-fault-r16``
   ``make handoff RELEASE=1.6``          release 1.6's hand-off views, in ``build/sense_dob/r16/handoff``
   ====================================  ========================================================================

``signoff run signoff/sense_dob_r16.toml`` is release 1.6's sign-off. It
includes the locked limits and release 1.5's feed points, holds release
1.5's die, power and area goals, and has a ``[frozen]`` table that starts
from release 1.5's final DEF, keeps its ports, pins, pin order, outline
and base layers, and holds Via3 to TopMetal2 with ``layers``, with no
exception. equiv and rtl compare against release 1.6's resynthesized
netlist. It ends ``SIGNOFF PASS`` (31 checks) in both modes at every
corner, and every own script passes (``runs/signoff_excerpt_1_6.txt``);
``signoff run --release`` ends ``SIGNOFF PASS`` with nothing open
(``runs/release_1_6_excerpt.txt``). The integration notes
(``doc/integration.rst``, section 11) say which views carry which
function and ID.

Not run, or open, with the reason:

- Only 14 of the 217 clk_core leaves had room for another sink, so the
  collector's spare flop sits beside a leaf 547 um from the collector,
  and its data wires are long instead of its clock wire. The spare plan
  of ``doc/spec.rst``, section 8.3, gives no clock leaf room of its own.
- The spare map weighs wire lengths and leaf arrivals, not path timing,
  which the sign-off run judges after routing.
- The items not run for release 1.0 stand for release 1.6 too.

10. Release 1.7
===============

Release 1.7 is release 1.6's function with a write buffer of 512 words
on the kit's deeper macros (three RM_IHPSG13_2P_512x32 for the buffer,
two RM_IHPSG13_1P_256x64 for the tracker), and ID 0x5D0B0113, laid out
anew in release 1.3's die and pins. Its RTL and bench changes are patches
after release 1.6's (``eco/release_1_7``), its plan is ``doc/spec.rst``,
section 14, and its layout is that of commit c8f3b24, built in run 16
(``runs/16_release_1_7.rst``).

.. table:: Release 1.7 against release 1.3 in the same die

   ======================================================  ======================  ======================  ======================
   Figure                                                  Release 1.3, run 12     Release 1.7, run 16     Target
   ======================================================  ======================  ======================  ======================
   write buffer                                            256 words               512 words               512 words
   W beats taken with the write channel stalled            282 (release 1.6's      543                     543, as derived
                                                           RTL)
   setup slack, func, slow / typical / fast                +0.418 ns at slow       +0.461 / +1.784 /       at least 0
                                                                                   +2.487 ns
   hold slack, fast corner, func / shift                   +0.083 / +0.035 ns      +0.073 / +0.068 ns      at least 0
   clk_core insertion and skew                             2.687 and 0.421 ns      2.614 and 0.512 ns      at most 2.7 and 0.6
   clk_mem insertion and skew                              2.362 and 0.294 ns      2.422 and 0.478 ns      at most 2.7 and 0.6
   IR drop, VDD                                            0.158%                  0.11%                   at most 3%
   power_mw (sign-off workload)                            73.66 mW                84.24 mW                at most 85.7 (goal)
   start utilization                                       53.2%                   62.3%                   62.3% within half a
                                                                                                           point
   stop-restart run                                        200 stops, 20 resets,   17,680 cycles, 7,141    no violation
                                                           0 violations            beats, 0 violations
   ======================================================  ======================  ======================  ======================

Release 1.7 is built and checked by the targets below.

.. table:: Build targets of release 1.7

   ====================================  ========================================================================
   Command                               Builds
   ====================================  ========================================================================
   ``make r17``                          release 1.7: its patched copy and synthesis with the deeper macros,
                                         then its layout to GDS, in ``build/sense_dob/r17/final``
   ``make signoff-release RELEASE=1.7``  release 1.7 alone with the sign-off run and every own script
   ``make sim-r17``,                     the bench four-state, and release 1.7's bench on release 1.6's RTL,
   ``make r17-bench-on-r16``             which must fail
   ``make formal-r17``,                  the proofs of the deeper buffer and the record room, and their
   ``make formal-fault-r17``             planted faults
   ``make check-floorplan-r17``,         floorplan B's and the scan targets at 62.3%, and the check seen to
   ``make check-floorplan-r17-fault``    fail on a turned macro and a lifted tracker
   ``make congestion-picture-r17``       the congestion at global routing
   ``make handoff RELEASE=1.7``          release 1.7's hand-off views, in ``build/sense_dob/r17/handoff``
   ====================================  ========================================================================

``signoff run signoff/sense_dob_r17.toml`` is release 1.7's sign-off. It
includes the locked limits and release 1.3's feed points, holds the
goals of spec section 14.10 and the fill count of 543 as a goal, and has
a ``[frozen]`` table that starts from release 1.3's final DEF and keeps
its ports, pins, pin order and outline. The integration notes
(``doc/integration.rst``, section 12) give the views, ID and read wait.

Not run, or open, with the reason:

- The clock trees reserve no leaf with room beside the spare clusters,
  and the clk_cfg branch keeps release 1.3's construction, without the
  changes of spec section 12.9.
- The bound of 581 outstanding completion records is derived, not
  proved; the proofs cover the ring of 1,024.
- The items not run for release 1.0 stand for release 1.7 too.

11. Release 1.8
===============

Release 1.8 is release 1.6 with the write stage's fix of spec section
15, ID 0x5D0B0104, made as a metal-only ECO on release 1.6's routed
layout with the spare cells that release 1.6 left free. Every cell keeps
its place and orientation, and only wires and vias change, on Metal1 to
Metal3 with Via1 and Via2. Its RTL and bench changes are patches after
release 1.6's (``eco/release_1_8``), its plan is ``doc/spec.rst``,
section 15, and its layout is that of commit a503ec6, built in run 17
(``runs/17_release_1_8.rst``).

.. table:: Release 1.8 against release 1.6

   ======================================================  ======================  ======================  ======================
   Figure                                                  Release 1.6, run 15     Release 1.8, run 17     Target
   ======================================================  ======================  ======================  ======================
   cells_added, removed, resized, moved                    0, 0, 0, 0              0, 0, 0, 0              0
   spare cells used, nets rerouted                         31, 78                  13, 42                  at most 40, 100
   masks changed                                           Metal1 to Metal3, Via1  Metal1 to Metal3, Via1  those five at most
                                                           and Via2                and Via2
   setup slack, func, slow / typical / fast                +0.508 / +1.840 /       +0.508 / +1.840 /       at least 0
                                                           +2.532 ns               +2.532 ns
   hold slack, fast corner, func / shift                   +0.089 / +0.028 ns      +0.089 / +0.029 ns      at least 0
   worst slack of each check outside the patch             (start)                 within 0.5 ps of        within 1 ps
                                                                                   release 1.6's
   the patch's own paths, setup slow / hold fast           +3.332 / +0.141 ns      +2.569 / +0.252 ns      met
   clk_core insertion and skew                             2.664 and 0.500 ns      2.664 and 0.500 ns      at most 2.7 and 0.6
   clock slew, typical                                     132.1 ps                132.1 ps                at most 150 ps
   IR drop, VDD                                            0.17%                   0.17%                   at most 3%
   power_mw (sign-off workload)                            73.09 mW                73.11 mW                at most 73.45 (goal)
   stop-restart run                                        17,680 cycles, 7,141    17,680 cycles, 7,141    no violation
                                                           beats, 0 violations     beats, 0 violations
   ======================================================  ======================  ======================  ======================

Release 1.8 is built and checked by the targets below.

.. table:: Build targets of release 1.8

   ====================================  ========================================================================
   Command                               Builds
   ====================================  ========================================================================
   ``make r18``                          release 1.8: its patched copy and synthesis, then the ECO stages on
                                         release 1.6's database to GDS, in ``build/sense_dob/r18/final``
   ``make r18-patch-check``              the patch before routing, by the sign-off command's equiv check
   ``make signoff-release RELEASE=1.8``  release 1.8 alone with the sign-off run and every own script, the
                                         slack and abstract comparisons with release 1.6 among them
   ``make r18-start-fault``,             the start, patch, slack and abstract checks seen to fail
   ``make r18-patch-fault``,
   ``make r18-slack-compare-fault``,
   ``make r18-lef-compare-fault``
   ``make sim-r18``,                     the bench four-state, and release 1.8's bench on release 1.6's RTL,
   ``make r18-bench-on-r16``             which must fail on the stale word
   ``make formal-r18``,                  the write-buffer proof at 256 words, its planted fault and release
   ``make formal-fault-r18``             1.6's copy, which must fail
   ``make r18-picture``,                 the changed region, the patch's own paths and the changed masks
   ``make r18-patch-paths``,
   ``make r18-masks``
   ``make handoff RELEASE=1.8``          release 1.8's hand-off views, in ``build/sense_dob/r18/handoff``
   ====================================  ========================================================================

``signoff run signoff/sense_dob_r18.toml`` is release 1.8's sign-off. It
includes the locked limits and release 1.5's feed points, holds release
1.6's die and area goals, a power goal of 73.45 mW, no cell added,
removed, resized or moved, at most 100 nets rerouted and at least one
closing accept in test=stop_clear, and has a ``[frozen]`` table that
starts from release 1.6's final DEF, keeps its ports, pins, pin order,
outline, placement and base layers, and holds Via3 to TopMetal2 with
``layers``. equiv and rtl compare against release 1.8's resynthesized
netlist. The integration notes (``doc/integration.rst``, section 13) say
which chip takes release 1.8.

Not run, or open, with the reason:

- Only 13 of the 217 clk_core leaves had room for another sink, and the
  one within 500 um of the write stage put the new flop 328 um from it.
- The new wires couple to their neighbours: 1,052 endpoints outside the
  patch moved by more than 1 ps at the slow corner in func mode, the
  largest by 84.9 ps, each still met. The keep-out covers only the paths
  within 10 ps of each check's worst.
- The items not run for release 1.0 stand for release 1.8 too.

12. Release 1.9
===============

Release 1.9 is release 1.8's function with the mends of seven faults of
its flow control, vote timing, fatal interrupt and request crossing, and
of the count of a late or silent read replica, ID 0x5D0B0105. Its RTL and
bench changes are patches after release 1.8's (``eco/release_1_9``), its
plan is ``doc/spec.rst``, section 16, and it is laid out anew in release
1.5's die and core with release 1.5's settings (``doc/flow.rst``, section
19), by run 18 (``runs/18_release_1_9.rst``).

.. table:: Release 1.9 against release 1.8

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.8, run 17         Release 1.9, run 18         Target
   ==========================================  ==========================  ==========================  ======================
   logic cells, synthesized                    34,833                      38,599                      at most 48,000
   placed instances, spares, ties, fill apart  48,902                      52,954                      recorded
   utilization, start / final                  62.2% / 73.8%               65.4% / 79.3%               release 1.5's die
   setup slack, func, slow / typical / fast    +0.508 / +1.840 / +2.532    +0.276 / +1.676 / +2.375    at least 0
   hold slack, fast corner, func / shift       +0.089 / +0.029 ns          +0.080 / +0.049 ns          at least 0
   clk_core insertion and skew                 2.664 and 0.500 ns          2.663 and 0.525 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.357 and 0.299 ns          2.638 and 0.453 ns          at most 2.7 and 0.6
   clock slew, typical                         132.1 ps                    120.1 ps                    at most 150 ps
   IR drop, VDD                                0.17%                       0.21%                       at most 3%
   power_mw (sign-off workload)                73.11 mW                    74.443 mW                   at most 75.1 (goal)
   cell_area_um2                               1,104,128                   1,209,700                   at most 1,233,200
   disagreement to ``lock_resync_req``         6 for a late or silent      5 for every late or silent  at most 5
                                               read replica                replica
   stop-restart run                            17,680 cycles, 7,141        17,147 cycles, 7,188        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

Release 1.9 is built and checked by the targets below.

.. table:: Build targets of release 1.9

   =====================================  ========================================================================
   Command                                Builds
   =====================================  ========================================================================
   ``make r19``                           release 1.9: its patched copy and synthesis, the layout in release 1.5's
                                          outline and the hold ECO, to GDS in ``build/sense_dob/r19/final``
   ``make signoff``                       release 1.9 with the sign-off run and every own script
   ``make sim-r19``,                      the bench four-state, release 1.9's bench on release 1.8's RTL, which
   ``make r19-bench-on-r18``,             must fail in each new case, and the listed misses, which must fail as
   ``make r19-known-misses``              listed
   ``make crossing-race``,                the core reset at a request push, on the request and attribute FIFOs
   ``make crossing-race-attribute``
   ``make -j4 formal-r19``,               release 1.9's proofs and their planted faults
   ``make -j4 formal-fault-r19``
   ``make handoff``                       release 1.9's hand-off views, in ``build/sense_dob/r19/handoff``
   =====================================  ========================================================================

``signoff run signoff/sense_dob_r19.toml`` is release 1.9's sign-off. It
includes the locked limits and release 1.5's feed points, holds release
1.5's die, a power goal of 75.1 mW and a standard-cell area of at most
1,233,200 um2, at least one closing accept in test=stop_clear and a
resynchronization count of at most 5, and plants release 1.8's eighteen
faults and one for each mend. It has no ``[frozen]`` table, since the
layout is new.

Not run, or open, with the reason:

- A replica one cycle late on a W beat and an AR taken in one cycle, or on
  the last W beat of a burst with no AW behind it, is flagged: the common
  ready cannot take its beat a cycle after the others' (spec section
  16.4). ``make r19-known-misses`` holds both as listed misses.
- No check catches a fault of the write buffer's attribute FIFO under a
  core reset at a push, and the request crossing's race proof is bounded
  at 26 steps (``doc/verification.rst``, sections 14.5 and 15.3).
- As for every release: the kit's density and extra DRC rules, pulse
  widths with routed delays and removal on port-released reset paths.
- A replica flagged by a W beat while its own port holds an AR taken with
  that beat stops the block with a fatal error, which release 1.10 mends
  (section 13).

13. Release 1.10
================

Release 1.10 is release 1.9's function with the vote's waits judged
against the replicas admitted when they began, ID 0x5D0B0106. Its RTL and
bench changes are patches after release 1.9's (``eco/release_1_10``), its
plan is ``doc/spec.rst``, section 17, and it is laid out anew with release
1.9's settings in release 1.5's die (``doc/flow.rst``, section 20), by run
19 (``runs/19_release_1_10.rst``).

.. table:: Release 1.10 against release 1.9

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.9, run 18         Release 1.10, run 19        Target
   ==========================================  ==========================  ==========================  ======================
   logic cells, synthesized                    38,599                      38,892                      at most 48,000
   placed instances, spares, ties, fill apart  52,954                      54,083                      recorded
   utilization, start / final                  65.4% / 79.3%               65.4% / 78.4%               release 1.5's die
   setup slack, func, slow / typical / fast    +0.276 / +1.676 / +2.375    +0.139 / +1.580 / +2.376    at least 0
   hold slack, fast corner, func / shift       +0.080 / +0.049 ns          +0.082 / +0.079 ns          at least 0
   clk_core insertion and skew                 2.663 and 0.525 ns          2.635 and 0.544 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.638 and 0.453 ns          2.555 and 0.400 ns          at most 2.7 and 0.6
   clock slew, typical                         120.1 ps                    122.1 ps                    at most 150 ps
   IR drop, VDD                                0.21%                       0.14%                       at most 3%
   power_mw (sign-off workload)                74.443 mW                   74.303 mW                   at most 75.1 (goal)
   cell_area_um2                               1,209,700                   1,215,830                   at most 1,233,200
   stop-restart run                            17,147 cycles, 7,188        17,147 cycles, 7,188        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

``make r110`` builds it, ``make sim-r110``, ``make r110-bench-on-r19`` and
``make r110-known-misses`` run its bench, and ``make -j4 formal-r110``
its proofs. ``signoff run signoff/sense_dob_r110.toml`` holds release
1.9's goals and plants release 1.9's faults and the AR wait judged
against the replicas admitted at its end. Open: release 1.9's listed
misses, no bench case of a head or open-burst wait that a flag
interrupts, and, as for every release, the kit's density and extra DRC
rules, pulse widths with routed delays and removal on port-released reset
paths.

14. Release 1.11
================

Release 1.11 is release 1.10's RTL and function, ID 0x5D0B0106, laid out
anew at 160 MHz (clk_core 6.25 ns, clk_cfg 12.5 ns) in release 1.3's die
and with its pins, in the place of release 1.4 (``doc/spec.rst``, section
18). Its netlist is release 1.10's copy synthesized at 6.25 ns, and its
settings are release 1.4's with release 1.7's tap and level places, by
run 20 (``runs/20_release_1_11.rst``).

.. table:: Release 1.11 against release 1.4

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.4, run 13         Release 1.11, run 20        Target
   ==========================================  ==========================  ==========================  ======================
   logic cells, synthesized                    35,623                      38,560                      at most 48,000
   placed instances, spares, ties, fill apart  50,700                      55,007                      recorded
   utilization, start / final                  53.2% / 63.8%               56.1% / 67.7%               release 1.3's die
   setup slack at 6.25 ns, func, slow /        +0.093 / +1.215 / +1.759    +0.167 / +1.171 / +1.717    at least 0
   typical / fast
   hold slack, fast corner, func / shift       +0.078 / +0.017 ns          +0.090 / +0.063 ns          at least 0
   clk_core insertion and skew                 2.669 and 0.401 ns          2.538 and 0.509 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.361 and 0.274 ns          2.548 and 0.383 ns          at most 2.7 and 0.6
   clock slew, typical                         136.0 ps                    112.9 ps                    at most 150 ps
   IR drop, VDD                                0.164%                      0.15%                       at most 3%
   power_mw (sign-off workload)                75.713 mW                   77.32 mW                    at most 84.95 (goal)
   cell_area_um2                               1,123,030                   1,231,805                   at most 1,257,400
   stop-restart run at 6.25 ns                 18,285 cycles, 6,270        18,529 cycles, 6,377        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

``make r111`` builds it, ``make r111-bench-on-r14`` runs its bench on
release 1.4's RTL, which must fail in 19 cases of the mends, and
``signoff run signoff/sense_dob_r111.toml`` holds release 1.3's die and
pins in its frozen check and the grade's periods among its goals.

15. Release 1.12
================

Release 1.12 is release 1.10's function with release 1.7's write buffer
of 512 words, ID 0x5D0B0116, laid out anew with release 1.7's settings in
release 1.3's die and with its pins, in the place of release 1.7
(``doc/spec.rst``, section 19), by run 21 (``runs/21_release_1_12.rst``).

.. table:: Release 1.12 against release 1.7

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.7, run 16         Release 1.12, run 21        Target
   ==========================================  ==========================  ==========================  ======================
   logic cells, synthesized                    35,880                      38,232                      at most 48,000
   placed instances, spares, ties, fill apart  49,511                      53,882                      recorded
   utilization, start / final                  62.3%                       65.1% / 76.5%               release 1.3's die
   W beats with the write channel stalled      543                         543                         as spec 14.6
   setup slack, func, slow / typical / fast    +0.461 / +1.784 / +2.487    +0.080 / +1.564 / +2.402    at least 0
   hold slack, fast corner, func / shift       +0.073 / +0.068 ns          +0.085 / +0.085 ns          at least 0
   clk_core insertion and skew                 2.614 and 0.512 ns          2.572 and 0.467 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.422 and 0.478 ns          2.501 and 0.454 ns          at most 2.7 and 0.6
   clock slew, typical                         114.4 ps                    114.5 ps                    at most 150 ps
   IR drop, VDD                                0.109%                      0.08%                       at most 3%
   power_mw (sign-off workload)                84.237 mW                   85.543 mW                   at most 87.1 (goal)
   cell_area_um2                               1,116,350                   1,227,948                   at most 1,240,000
   stop-restart run                            17,680 cycles, 7,141        17,147 cycles, 7,188        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

``make r112`` builds it, ``make sim-r112`` and ``make r112-bench-on-r17``
run its bench, the latter on release 1.7's RTL, which must fail in 17
cases of the mends, and ``make -j4 formal-r112`` its proofs at 512
words. ``signoff run signoff/sense_dob_r112.toml`` holds release 1.3's die
and pins in its frozen check, the 543 words exactly, and plants release
1.10's faults and release 1.7's deep-buffer faults.

16. Release 1.13
================

Release 1.13 is release 1.10's function with eight completion record
slots in the tracker, ID 0x5D0B0107, laid out anew at 160 MHz (clk_core
6.25 ns, clk_cfg 12.5 ns) with release 1.11's settings in release 1.3's
die and with its pins, in the place of releases 1.4 and 1.11
(``doc/spec.rst``, section 20). Its RTL and bench changes are patches
after release 1.10's (``eco/release_1_13``), its netlist is that copy
synthesized at 6.25 ns, and a clock ECO enlarges the one leaf that left
its registers past the insertion limit (``doc/flow.rst``, section 23), by
run 22 (``runs/22_release_1_13.rst``).

.. table:: Release 1.13 against release 1.11

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.11, run 20        Release 1.13, run 22        Target
   ==========================================  ==========================  ==========================  ======================
   single-beat writes, sustained stream        931 MB/s                    1000 MB/s in every phase    1000 MB/s
   logic cells, synthesized                    38,560                      38,819                      at most 48,000
   placed instances, spares, ties, fill apart  55,007                      55,495                      recorded
   utilization, start / final                  56.1% / 67.7%               56.2% / 68.0%               release 1.3's die
   setup slack at 6.25 ns, func, slow /        +0.167 / +1.171 / +1.717    +0.003 / +1.142 / +1.746    at least 0
   typical / fast
   hold slack, fast corner, func / shift       +0.090 / +0.063 ns          +0.083 / +0.073 ns          at least 0
   clk_core insertion and skew                 2.538 and 0.509 ns          2.570 and 0.472 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.548 and 0.383 ns          2.684 and 0.362 ns          at most 2.7 and 0.6
   clock slew, typical                         112.9 ps                    128.4 ps                    at most 150 ps
   IR drop, VDD                                0.15%                       0.17%                       at most 3%
   power_mw (sign-off workload)                77.32 mW                    77.523 mW                   at most 84.95 (goal)
   cell_area_um2                               1,231,805                   1,240,772                   at most 1,263,700
   stop-restart run at 6.25 ns                 18,529 cycles, 6,377        18,402 cycles, 6,372        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

``make r113`` builds it, ``make sim-r113`` runs its bench at 6.25 ns,
``make r113-bench-on-r111`` runs that bench on release 1.11's RTL, which
must fail in every phase of the sustained stream, and ``make -j4
formal-r113`` its proofs. ``signoff run signoff/sense_dob_r113.toml``
holds release 1.3's die and pins in its frozen check and the grade's
periods among its goals, and plants release 1.10's faults, the
four-slot fetch and ``csr_bvalid`` and ``csr_rvalid`` each left out of
the core reset. Run 25 signed the same layout off again with the bench
that resets the core while a configuration response waits
(``doc/verification.rst``, section 18.3).

17. Release 1.14
================

Release 1.14 is release 1.13's RTL and function at 140 MHz, laid out
anew with release 1.10's settings in release 1.5's die, with release
1.10's pins, in the place of release 1.10 (``doc/spec.rst``, section 20),
by run 23 (``runs/23_release_1_14.rst``).

.. table:: Release 1.14 against release 1.10

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.10, run 19        Release 1.14, run 23        Target
   ==========================================  ==========================  ==========================  ======================
   single-beat writes, sustained stream        815 MB/s after the B step   1000 MB/s in every phase    1000 MB/s
                                               (four-state)
   logic cells, synthesized                    38,892                      38,262                      at most 48,000
   placed instances, spares, ties, fill apart  54,083                      53,521                      recorded
   utilization, start / final                  65.4% / 78.4%               65.7% / 78.7%               release 1.5's die
   setup slack, func, slow / typical / fast    +0.139 / +1.580 / +2.376    +0.259 / +1.616 / +2.344    at least 0
   hold slack, fast corner, func / shift       +0.082 / +0.079 ns          +0.075 / +0.045 ns          at least 0
   clk_core insertion and skew                 2.635 and 0.544 ns          2.663 and 0.509 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.555 and 0.400 ns          2.508 and 0.278 ns          at most 2.7 and 0.6
   clock slew, typical                         122.1 ps                    122.9 ps                    at most 150 ps
   IR drop, VDD                                0.14%                       0.15%                       at most 3%
   power_mw (sign-off workload)                74.303 mW                   74.636 mW                   at most 75.1 (goal)
   cell_area_um2                               1,215,830                   1,222,737                   at most 1,243,200
   stop-restart run                            17,147 cycles, 7,188        17,786 cycles, 7,072        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

``make r114`` builds it, ``make sim-r114``, ``make r114-bench-on-r110``
and ``make r113-known-misses`` run its bench, the second on release
1.10's RTL four-state, and ``make -j4 formal-r113`` its proofs.
``signoff run signoff/sense_dob_r114.toml`` holds release 1.10's goals,
the area grown by the slots, and plants release 1.10's faults and the
two faults of the configuration port's reset. Run 26 signed the same
layout off again with that bench.

18. Release 1.15
================

Release 1.15 is release 1.12's function with eight completion record
slots, ID 0x5D0B0117, laid out anew with release 1.12's settings in
release 1.3's die and with its pins, in the place of releases 1.7 and
1.12 (``doc/spec.rst``, section 20), by run 24
(``runs/24_release_1_15.rst``).

.. table:: Release 1.15 against release 1.12

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.12, run 21        Release 1.15, run 24        Target
   ==========================================  ==========================  ==========================  ======================
   single-beat writes, sustained stream        815 MB/s after the B step   1000 MB/s in every phase    1000 MB/s
                                               (four-state)                (four-state)
   logic cells, synthesized                    38,232                      38,570                      at most 48,000
   placed instances, spares, ties, fill apart  53,882                      54,219                      recorded
   utilization, start / final                  65.1% / 76.5%               65.3% / 76.7%               release 1.3's die
   W beats with the write channel stalled      543                         543                         as spec 14.6
   setup slack, func, slow / typical / fast    +0.080 / +1.564 / +2.402    +0.411 / +1.743 / +2.470    at least 0
   hold slack, fast corner, func / shift       +0.085 / +0.085 ns          +0.083 / +0.062 ns          at least 0
   clk_core insertion and skew                 2.572 and 0.467 ns          2.557 and 0.544 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.501 and 0.454 ns          2.515 and 0.515 ns          at most 2.7 and 0.6
   clock slew, typical                         114.5 ps                    119.5 ps                    at most 150 ps
   IR drop, VDD                                0.08%                       0.08%                       at most 3%
   power_mw (sign-off workload)                85.543 mW                   86.145 mW                   at most 87.1 (goal)
   cell_area_um2                               1,227,948                   1,236,261                   at most 1,248,200
   stop-restart run                            17,147 cycles, 7,188        17,786 cycles, 7,072        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

``make r115`` builds it, ``make sim-r115`` and ``make
r115-bench-on-r112`` run its bench, the latter on release 1.12's RTL
four-state, ``make r115-known-misses`` the listed misses, and ``make -j4
formal-r115`` its proofs at 512 words. ``signoff run
signoff/sense_dob_r115.toml`` holds release 1.3's die and pins in its
frozen check, the 543 words exactly, and plants release 1.12's faults
and the two faults of the configuration port's reset. Run 27 signed the
same layout off again with that bench.
