==============================================
Run 13: release 1.4, the 160 MHz speed grade
==============================================

Release 1.4 is release 1.2's function laid out anew from release 1.3's
flow and closed with clk_core at 6.25 ns (160 MHz) and clk_cfg at 12.5 ns,
in the die, outline, pins and pin order of releases 1.2 and 1.3
(``doc/spec.rst``, section 11). The run that this record names is ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit
06d41c4, from an empty build folder: releases 1.0 to 1.3 as before,
release 1.4 by ``make r14``, then the sign-off command and the project's
own scripts on each, in one go. The trial layouts that led to release
1.4's settings ran on the working tree before it, and ``doc/spec.rst``,
section 11.7, lists those that did not serve.

1. The clean-clone run and the disk
===================================

Run 12 stopped during release 1.2's sign-off run with ``No space left on
device`` in the sign-off command's own steps (its frozen check's start
database and its rtl check). The disk then held three build folders:
the working tree's (21 GB at the start of this session, with trial
sign-off outputs of about 2 GB each), run 11's clean-clone build (13 GB)
and run 12's own, which reached 19 GB; the root file system has about
133 GB for use (used and available together), and the trial outputs that
were removed to go on are not counted above, so the exact content at the
moment of the failure was not recorded. Before this run, run 11's and run
12's clean-clone builds and two trial sign-off outputs of the working
tree (2.6 GB) were removed, leaving 94 GB free. ``make signoff`` now
refuses to start with less than 30 GB free beside the build folder
(``SIGNOFF_FREE_GB``) and prints the folder's size at its end.

This run completed in one go: ``make signoff`` exited 0 after 6,845 s
(1 h 54 min) on eight threads, started at 04:29 with 94 GB free. A log of
free space and build size each minute gives a largest build of 21.8 GB
and a least free space of 66 GB; the target printed ``build folder at
the end: 21G``. By the times of each release's last file (its reset
timing table), releases 1.0 to 1.4 took 24, 23, 24, 21 and 22 minutes in
order, each with its layout (release 1.0's synthesis and layout to GDS
took 3 minutes), its sign-off run and its own scripts.

2. Releases 1.0 to 1.3
======================

``make signoff`` rebuilt releases 1.0 to 1.3 from committed files, byte
for byte: final DEF sums 163891e0... (1.0), 2dd12052... (1.1),
b02301b8... (1.2) and 9a87d49f... (1.3), and release 1.3's netlist
0472d467..., as in run 12. Releases 1.0, 1.1 and 1.2 ended ``SIGNOFF
PASS`` (29, 31 and 31 checks, the record written, not compared), and
release 1.3 ``SIGNOFF OPEN`` with 30 checks passed and its
placed-instance goal open, as in run 12; every own script of each
passed. The constraints now take the core period from a variable, and
release 1.3's clock-tree and balancing scripts gained switches for
release 1.4; with both at their defaults, the same layouts came out, and
``runs/signoff.csv`` kept every figure of releases 1.0 to 1.3.

3. Release 1.3 at the grade: the failing paths at the start
===========================================================

``make paths RELEASE=1.3 PATHS_PERIOD=6.25`` timed release 1.3's sign-off
layout of this run, unchanged, with the grade's constraints and the
sign-off parasitics at each corner (``scripts/failing_paths.tcl``;
``runs/paths_1_3_at_6_25.txt``). Every failing endpoint is at the slow
corner in func mode; the typical and fast corners have none, and shift
mode does not read the core period.

.. table:: Release 1.3 at 6.25 ns, slow corner, func mode

   ================  =========  ===========  ==========================================
   Class             Endpoints  Worst slack  Worst path
   ================  =========  ===========  ==========================================
   SRAM read         77         -0.474 ns    u_rbuf_ram0 B_DOUT[24] to u_rbuf.hold_data[24]
   vote-then-merge   165        -0.382 ns    u_rep2.head[71] to u_window.entry_discard[6]
   port              57         -0.338 ns    rep1_rready to u_resp.r_copy_valid[1]
   other             70         -0.223 ns    u_window.entry_valid[11] to u_tracker.cq_stage[7]
   crossing          0          met
   reset release     0          met
   ================  =========  ===========  ==========================================

The SRAM read's worst path has the macro's clock at 2.39 ns against its
register's 2.10 ns, a repair buffer with 0.36 ns of slew at the register,
and 0.42 ns of setup; the loop's has sg13g2_buf_1 at 0.90 ns and other
small cells that release 1.3's power recovery left at 7.142 ns. The
planned fix of each class is in ``doc/spec.rst``, section 11.4.

4. Closure, class by class
==========================

Release 1.4 (``make r14``, ``flow/config_1_4.mk``) changes three things
against release 1.3, each judged after the clock step with
``scripts/failing_paths.tcl`` on the stage database and then on a routed
layout with a sign-off run (``doc/spec.rst``, section 11.5):

- the layout reads the constraints at 6.25 ns, so every repair and the
  power recovery work to the grade's period: the vote-then-merge loop,
  the port paths and the rest close with the logic unchanged;
- the 229 registers that take an SRAM's read data (85 of the read
  buffer's hold register, 96 of the write buffer's capture register, 48
  of the tracker's) stand at their macros' output pins, held there
  through global placement, with no cell between;
- each macro's clock pin hangs at its tree's tap and is delayed to 0.1 ns
  ahead of the registers that take its read data.

.. table:: Trials on the working tree, slow corner, worst setup slack

   =============================================  ===========================  =================
   Layout                                         After the clock step         Routed, sign-off
                                                  (estimated wires)
   =============================================  ===========================  =================
   release 1.3, unchanged, at 6.25 ns             (not run)                    -0.474 ns (SRAM)
   6.25 ns, registers moved after global          -0.318 ns (SRAM), every      not routed
   placement, macros to the early tenth           other class met
   6.25 ns, registers held through global         +0.066 ns (SRAM)             +0.093 ns (SRAM):
   placement, macros 0.1 ns ahead                                              release 1.4
   the same with 0.2 ns ahead, four threads       (not run)                    +0.175 ns (port);
                                                                               clk_core insertion
                                                                               2.694 ns: not taken
   =============================================  ===========================  =================

5. Release 1.4 at the end
=========================

``make paths RELEASE=1.4 PATHS_SLACK=100`` on this run's sign-off layout
gives each class's worst slack at 6.25 ns (``runs/paths_1_4.txt``); no
endpoint misses at any corner.

.. table:: Worst setup slack by class at 6.25 ns, slow corner, func mode

   ================  =========================  ===========================
   Class             Release 1.3 (start)        Release 1.4 (end)
   ================  =========================  ===========================
   SRAM read         -0.474 ns, 77 failing      +0.093 ns
   vote-then-merge   -0.382 ns, 165 failing     +0.526 ns
   port              -0.338 ns, 57 failing      +0.223 ns
   other             -0.223 ns, 70 failing      +0.431 ns
   crossing          met                        +0.752 ns
   reset release     met                        +0.830 ns
   ================  =========================  ===========================

The SRAM read binds: on its worst path (u_rbuf_ram0 B_DOUT[14] to
u_rbuf.hold_data[14]) the macro's clock arrives at 2.38 ns (late) and the
register's at 2.21 ns (early), 0.12 ns of common-path pessimism given
back; the macro's clock-to-output is 5.58 ns and the wire to the
register adds nothing. By the project's clock-tree check (late arrivals),
the read buffer's macro clocks arrive at 2.29 to 2.38 ns and the latest
of their hold registers at 2.67 ns, so each macro's clock leads its
registers', and the derate takes the lead back on the worst bit.

6. Clock trees
==============

``make check-clock-tree RELEASE=1.4`` (slow corner, func mode, own check,
every register and macro clock pin)::

   domain core   10543 clock pins  insertion 2.669 ns  skew 0.401 ns
       earliest u_rep2.g_entry[0].entry_q[8]$_SDFF_PP0_/CLK, latest u_rbuf.hold_data[23]$_DFF_P_/CLK
   domain mem     1038 clock pins  insertion 2.361 ns  skew 0.274 ns
       earliest u_rbuf.write_ptr[7]$_DFF_PN0_/CLK, latest u_wbuf.capture_data[80]$_DFF_P_/CLK

The latest pins of both domains are SRAM read registers, beside their
macros, whose clocks hang at the taps and arrive earlier (2.14 to 2.39
ns over the fourteen macro clock pins). Release 1.4's trunks and levels
are drawn in ``runs/clock_tree_1_4.svg``, and the layout in
``runs/layout_1_4.png``.

.. table:: Clock-tree figures

   ============================================  ==============  ==============
   Figure                                        Release 1.3     Release 1.4
   ============================================  ==============  ==============
   clk_core insertion, skew (own check)          2.687, 0.421    2.669, 0.401
   clk_mem insertion, skew (own check)           2.362, 0.294    2.361, 0.274
   clock gates                                   887             932
   clk_core trunk, levels above the drivers      3 buffers, 3    3 buffers, 3
   leaf drivers under the clk_core trunk         938             959
   macro clock pins at the taps                  none            8 clk_core,
                                                                 6 clk_mem
   clock slew at register pins, typical          120.0 ps        136.0 ps
   port skew                                     0.377 ns        0.311 ns
   ============================================  ==============  ==============

7. Power and area, releases 1.3 and 1.4
=======================================

``make breakdown RELEASE=1.4`` (``runs/breakdown_1_4.txt``) beside release
1.3's of run 12 (``runs/breakdown_1_3.txt``), each on its own workload
and period:

.. table:: Power on the sign-off workload, typical corner (mW)

   ===========================  ==================  ==================
   Class                        Release 1.3         Release 1.4
                                (140 MHz)           (160 MHz)
   ===========================  ==================  ==================
   clock gates                  2.42                2.81
   clock buffers                4.24                4.71
   clock nets                   6.74                7.52
   register clock pins          19.13               20.57
   registers' data              11.02               11.33
   logic                        3.25                3.19
   repair buffers               2.90                2.88
   hold buffers                 0.29                0.44
   port buffers                 0.31                0.33
   SRAM macros                  23.36               21.92
   leakage                      0.01                0.01
   total                        73.66               75.71
   clk_core and clk_cfg         57.02               59.53
   clk_mem                      16.41               16.15
   ===========================  ==================  ==================

The goal was 83.45 mW (release 1.3's domains scaled by 160/140 for
clk_core and clk_cfg, plus 2%); release 1.4 draws 75.71 mW. The bench's
workload at 6.25 ns gates more of the core clock (72.3% of register
clock edges stopped against 71.0%), and the SRAMs draw less; neither was
traced further.

.. table:: Instances and area by origin

   ===============================  ==================  ==================
   Origin                           Release 1.3         Release 1.4
   ===============================  ==================  ==================
   registers                        11,567              11,567
   logic gates                      22,268              22,624
   gates remapped by repair         675                 542
   clock gates                      887                 932
   clock tree buffers               1,958               1,962
   repair buffers                   7,971               9,131
   hold buffers                     782                 895
   port buffers                     1,193               1,197
   ties                             1,823               1,835
   antenna diodes                   19                  15
   placed, spares and fill apart    49,143              50,700
   spares and their ties            412                 412
   placed, fill apart               49,555              51,112
   cell area, fill apart            1,107,678 um2       1,123,034 um2
   ===============================  ==================  ==================

The grade costs 1,160 repair buffers more, most of them at placement
(6,091 against 5,216 for slew and capacitance) and at setup, and 1.4%
more cell area, within the goal of 1,163,000 um2.

8. Sign-off
===========

In this run the sign-off command ended ``SIGNOFF PASS`` on release 1.4: 31
checks passed, the record written and not compared, none open; the goals
(periods, power, area and the recorded instance count) among them, with
frozen (die, core outline, ports, pins and pin order of release 1.3),
equiv and rtl against release 1.2's resynthesized netlist, gatesim and
the bench at 6.25 ns, the seven planted faults, slack in both modes at
every corner, clocks, electrical, DRC, LVS and antennas. Every own script
passed at the grade's periods: clock trees, TopMetal2, outline (start
utilization 53.2%), scan shift on 16 chains, the four-state run from
reset, the clock multiplexer pins, the spare check, the hand-off views
(within 0.005 ns of sign-off; constraints with clk_core at 6.25 ns) and
reset timing on 1,453 reset pins with recovery over one 6.25 ns period
(``runs/signoff_excerpt_1_4.txt``). ``signoff run
signoff/sense_dob_r14.toml --release`` on the same build then ended
``SIGNOFF PASS`` with 32 checks passed, the record (20 figures) among
them, and nothing open (``runs/release_1_4_excerpt.txt``).

.. table:: Slack, releases 1.3 and 1.4 (ns)

   ==========================================  =============  =============
   Check                                       Release 1.3    Release 1.4
                                               at 7.142 ns    at 6.25 ns
   ==========================================  =============  =============
   setup, func, slow / typical / fast          +0.418 /       +0.093 /
                                               +1.787 /       +1.215 /
                                               +2.492         +1.759
   setup, shift, slow                          +24.54         +24.84
   hold, func, fast                            +0.083         +0.078
   hold, shift, fast                           +0.035         +0.017
   recovery, clk_core, func, slow              +1.093         +0.831
   removal, clk_core, func, fast               +0.525         +0.547
   ==========================================  =============  =============

The worst setup paths run from the read buffer's SRAMs to their hold
register (+0.093 ns), the worst hold paths in shift mode are the memory
port's address outputs against the clk_scan budget (+0.017 ns), and in
func mode the merge window's and the replica queues' shifts between
entries (+0.078 ns).

9. Stop-restart
===============

The stop-restart run of ``doc/verification.rst``, section 5, ran
four-state at 6.25 ns on release 1.4's final netlist as the working tree
built it before this run; that netlist's sum (622aeb7c...) equals this
run's. It passed with no pulse violation
(``runs/stop_restart_1_4_excerpt.txt``)::

   SUMMARY cycles 18285, stops core 128 memory 114 (200 events, 42 joint), resets core 10
   memory 10 (64.0 to 189.0 ns), beats checked 6270 (4949 written, 1321 read), pulses
   measured 1225400 on 932 monitors, shortest high/low 3.125 ns on the core clocks and
   4.000 ns on the memory clocks

10. Sums
========

Release 1.4 is told apart from release 1.3 by these sums of run 13's
views (ID reads 0x5D0B0102 in both)::

   e6fec02efb4613b6a4955203f7477d88539f38be49ff434d1aa66b51416c210e  final DEF
   a753dc44d1abc7e7e77c5059d9b84eb9fa139daa0d5065691c8cf5566ed53cc7  final GDS
   622aeb7c1ae26d1746f921f09b222b9499f875ca03954303c1cbf008a89e1874  final netlist
   928f79fcc284a54bc785a36beb3485492a3374ab823e610d59adbe73a3273aba  hand-off LEF
   04bfe0926c88bfe4fc6131a5fc22146a5d91bd1b9680f7da4ba37de1340aeb51  hand-off func SDC, slow

The working tree's build gave the same DEF, netlist, SDC and SPEF, so the
pictures, the stop-restart run and the trial figures taken on it stand for
this layout. The GDS sum differs between builds of the same DEF, since
the GDS carries its writing date.

11. Not run
===========

The kit's density and extra DRC rules, pulse widths with routed delays
and removal on port-released reset paths, as for the earlier releases.
The macro clock offsets are set on estimated wires after the clock step
and were not adjusted after routing. Why the stop-restart run checked
fewer beats at 6.25 ns (6,270 against 7,141), and why the SRAMs draw less
power on the grade's workload, was not traced.
