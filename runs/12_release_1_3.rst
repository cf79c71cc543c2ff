==========================================
Run 12: release 1.3, power and area layout
==========================================

Release 1.3 lays out release 1.2's function anew, from the floorplan to
the GDS, in release 1.2's outline and with its pins, for less power and
area (``doc/spec.rst``, section 10). The run that this record names is
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 04c324b, from an empty build folder: releases 1.0, 1.1 and 1.2 as
before, release 1.3 by ``make r13``, then the sign-off command and the
project's own scripts on each. The trial layouts that led to release
1.3's settings ran on the working tree before it; section 5 of the
specification lists those that did not serve.

1. Releases 1.0 to 1.2
======================

``make signoff`` rebuilt releases 1.0 and 1.1 from committed files, byte
for byte (final DEF sums 163891e0... and 2dd12052..., as in run 11), and
both ended ``SIGNOFF PASS`` (29 and 31 checks) with every own script
passing, the figures recorded. Release 1.1's ECO ran with the new spare
placement script (``flow/eco_spares.tcl`` now takes a mix file and array
units), and its layout did not change. The run then stopped during release
1.2's sign-off run, when the machine's disk filled (``No space left on
device`` in the sign-off command's own steps), with release 1.2's layout
already built, byte for byte as in run 11 (DEF b02301b8..., netlist
af7f4a2e...). After space was freed, ``make signoff-release RELEASE=1.2``
and ``make signoff-release RELEASE=1.3 SIGNOFF_FLAGS=--record`` ran in the
same clone and build: release 1.2 ended ``SIGNOFF PASS`` with 32 checks,
the record among them, and every own script passed.

2. Breakdown, releases 1.2 and 1.3
==================================

``make breakdown RELEASE=1.2`` and ``make breakdown RELEASE=1.3`` read each
release's sign-off run (run 11 for release 1.2, this run for release 1.3),
its final DEF and the instance names of its flow's stage databases.

.. table:: Power on the sign-off workload, typical corner (mW)

   ===========================  ============  ============  ==========
   Class                        Release 1.2   Release 1.3   Change
   ===========================  ============  ============  ==========
   clock gates                  3.45          2.42          -1.03
   clock buffers                10.72         4.24          -6.48
   clock nets                   8.38          6.74          -1.64
   register clock pins          19.45         19.13         -0.32
   registers' data              11.13         11.02         -0.11
   logic                        3.27          3.25          -0.02
   repair buffers               3.03          2.90          -0.13
   hold buffers                 0.35          0.29          -0.06
   port buffers                 0.29          0.31          +0.02
   SRAM macros                  23.37         23.36         -0.01
   leakage                      0.02          0.01          -0.01
   total                        83.46         73.66         -9.80 (-11.7%)
   ===========================  ============  ============  ==========

The clock gates stop 71.0% of the registers' clock edges in both
releases, since the RTL is the same.

.. table:: Instances and area by origin

   ===============================  ===================  ===================
   Origin                           Release 1.2          Release 1.3
   ===============================  ===================  ===================
   registers                        11,567  735,378      11,567  735,030
   logic gates                      22,241  223,407      22,268  220,199
   gates remapped by repair         374     3,594        675     6,938
   clock gates                      1,248   38,494       887     27,359
   clock tree buffers               2,262   52,772       1,958   24,821
   repair buffers                   9,674   71,411       7,971   56,415
   hold buffers                     852     11,249       782     10,063
   port buffers                     1,185   8,735        1,193   8,814
   ties                             3,208   23,282       1,823   13,231
   antenna diodes                   37      201          19      103
   placed, spares and fill apart    52,648  1,168,524    49,143  1,102,974
   spares and their ties            350     4,015        412     4,705
   placed, fill apart               52,998  1,172,540    49,555  1,107,678
   ===============================  ===================  ===================

Each class's saving and its cause:

- Clock tree, 22.55 to 13.40 mW: the gates now drive up to four leaves
  each, 887 gates for 1,248, so the free-running tree has 938 sinks in
  clk_core instead of 1,473 and 148 level buffers instead of 231; the
  leaves are sg13g2_buf_2 where their clock pins stand close. The level
  buffers and full-rate leaves were two thirds of release 1.2's clock
  power.
- Ties, 3,208 to 1,823: the SRAM pins' ties are shared after the last
  repair, eight within 40 um, where release 1.2 had one a pin.
- Repair buffers, 9,674 to 7,971: the repair at global routing mends
  only failing paths, and the power recovery after it took out buffers
  on paths with slack; the gates remapped by repair rose by 301.
- Hold buffers, 852 to 782, with the tree's smaller spread.
- Registers, logic and SRAMs are the same netlist, within the repairs'
  sizing.

3. Clock trees
==============

``make check-clock-tree`` on release 1.3 (slow corner, func mode, own
check):

::

   domain core   10543 clock pins  insertion 2.687 ns  skew 0.421 ns
       earliest u_csr.aw_word[6]$_DFFE_PP_/CLK, latest u_tracker.done_count[13][5]$_DFF_PP0_/CLK
   domain mem     1038 clock pins  insertion 2.362 ns  skew 0.294 ns
       earliest u_rbuf.write_ptr[0]$_DFF_PN0_/CLK, latest u_mem_mgr.mem_arlen[1]$_DFF_P_/CLK

The latest clk_core pins hang on gates whose leaves spread wide; the
earliest is the clk_cfg branch, now balanced to the median clk_core
arrival. Release 1.3's trunks and levels are drawn in
``runs/clock_tree_1_3.svg``, and the layout in ``runs/layout_1_3.png``.

.. table:: Clock-tree figures

   ============================================  ==============  ==============
   Figure                                        Release 1.2     Release 1.3
   ============================================  ==============  ==============
   clk_core insertion, skew (own check)          2.648, 0.267    2.687, 0.421
   clk_mem insertion, skew (own check)           2.334, 0.176    2.362, 0.294
   clock gates                                   1,248           887
   clk_core trunk, levels above the drivers      5 buffers, 3    3 buffers, 3
   leaf drivers under the clk_core trunk         1,473           938
   clock slew at register pins, typical          95.5 ps         120.0 ps
   port skew                                     0.319 ns        0.377 ns
   ============================================  ==============  ==============

4. Sign-off
===========

``make signoff-release RELEASE=1.3 SIGNOFF_FLAGS=--record`` (23.6
minutes): the sign-off command ended ``SIGNOFF OPEN`` on release 1.3, with
30 checks passed and one open, the placed-instance goal (49,143 against
47,380, listed in ``signoff/pending``); the power and area goals passed,
and frozen (die, core outline, ports, pins and pin order of release 1.2),
equiv, rtl, gatesim, the seven planted faults, slack in both modes at
every corner, clocks, electrical, DRC, LVS and antennas passed. Every own
script passed: clock trees, TopMetal2, outline (start utilization 53.2%
from release 1.2's resynthesized netlist), scan shift on 16 chains, the
four-state run from reset, the clock multiplexer pins, the spare check,
the hand-off views (within 0.005 ns of sign-off) and reset timing on
1,453 reset pins. ``runs/signoff_excerpt_1_3.txt`` has the verdicts, the
own scripts' lines and the worst paths. ``signoff run
signoff/sense_dob_r13.toml --release``, where nothing may be open, then
ended ``SIGNOFF FAIL`` with 31 checks passed, the record (20 figures)
among them, and the goals check failing on the placed-instance goal alone
(``runs/release_1_3_excerpt.txt``).

.. table:: Slack, release 1.2 and 1.3 (ns)

   ==========================================  ===========  ===========
   Check                                       Release 1.2  Release 1.3
   ==========================================  ===========  ===========
   setup, func, slow / typical / fast          +0.409 /     +0.418 /
                                               +1.761 /     +1.787 /
                                               +2.475       +2.492
   setup, shift, slow                          +24.41       +24.54
   hold, func, fast                            +0.100       +0.083
   hold, shift, fast                           +0.044       +0.035
   recovery, clk_core, func, slow              +1.236       +1.093
   removal, clk_core, func, fast               +0.687       +0.525
   ==========================================  ===========  ===========

The worst setup paths run from the read buffer's SRAM to its hold
register (+0.418 ns), the worst hold paths in shift mode are the
configuration read-data outputs (+0.035 ns), and in func mode the replica
queue's shift between entries (+0.083 ns).

5. Spares and their probe
=========================

``make check-spares-r13`` found the set of ``flow/spares_1_3.txt``: 13
clusters, 318 spares and 94 ties, two of the clusters at the read
buffer's decoder output. ``make r13-probe`` routed every spare pin to its
cluster's tie net with every other net held, on Metal2 and Metal3, and
found no access for 12 pins, all outputs (``runs/spare_probe_1_3.txt``)::

   spare_csr_0_buf_2_0/X            spare_rbuf_g_out_0_dfrbpq_1_1/Q
   spare_csr_0_dfrbpq_1_2/Q         spare_rbuf_g_out_0_mux2_1_1/X
   spare_mem_mgr_1_buf_2_3/X        spare_voter_1_mux2_1_0/X
   spare_mem_mgr_1_nand2_1_1/Y      spare_window_0_inv_2_3/Y
   spare_mem_mgr_2_inv_2_1/Y        spare_window_1_buf_2_2/X
   spare_window_1_o21ai_1_1/Y       spare_window_2_dfrbpq_1_1/Q

Every spare input has access. Release 1.2's probe on release 1.1's
spares found 37 pins without access.

6. Stop-restart
===============

The stop-restart run of ``doc/verification.rst``, section 5, ran
four-state on release 1.3's final netlist as the working tree built it
before this run; that netlist's sum (0472d467...) equals this run's. It
gave release 1.2's counts, with no pulse violation
(``runs/stop_restart_1_3_excerpt.txt``)::

   SUMMARY cycles 17680, stops core 128 memory 114 (200 events, 42 joint), resets core 10
   memory 10 (64.0 to 189.0 ns), beats checked 7141 (5344 written, 1797 read), pulses
   measured 1298658 on 887 monitors, shortest high/low 3.571 ns on the core clocks and
   4.000 ns on the memory clocks

7. Sums
=======

Release 1.3 is told apart from release 1.2 by these sums of run 12's
views (ID reads 0x5D0B0102 in both)::

   9a87d49fcb6fbc6185cc24f425ecbfd638fcad6949ad57829468fb69a1a25c32  final DEF
   7ea60992ec5ddf01add45c6cf9ca28120804771d425e113a815a6fa223345df5  final GDS
   0472d467c0b9f54d7411309fdd5bb6108a1a50bce105eb0fe1150d04d22076ab  final netlist
   dc8582cc4f4134164a9b70d1bcf610fd0aca9c5374644642a4d52a49726d32ef  hand-off LEF

The working tree's trial build gave the same DEF, so the trial sign-off
run on it, the pictures and the stop-restart run stand for this layout.

8. Not run
==========

The kit's density and extra DRC rules, pulse widths with routed delays
and removal on port-released reset paths, as for the earlier releases.
The placed-instance target is missed and stays in ``signoff/pending``.
