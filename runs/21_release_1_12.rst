=====================================================
Run 21: release 1.12, the 512-word grade on 1.10
=====================================================

Release 1.12 is release 1.10's function with release 1.7's write buffer
of 512 words on the kit's deeper macros, ID 0x5D0B0116 (``doc/spec.rst``,
section 19), laid out anew with release 1.7's settings in release 1.3's
die and with its pins, so that a chip that took release 1.7 takes release
1.12 in its place. The run that this record names is ``make
signoff-release RELEASE=1.12 THREADS=8 SIGNOFF_FLAGS=--record`` on the
working tree at commit 5812d6c, whose own outline check then failed on
the start utilization that the make file named, and ``make
signoff-scripts RELEASE=1.12`` at commit 53cc905 after it was set; the
trials before it are in section 4.

1. Sources
==========

The RTL and bench patches (``eco/release_1_12``) carry release 1.7's
changes over onto release 1.10's copy by a three-way merge with release
1.6's copy as the base. The request crossing's counts and its ordered
compare are 11 bits wide (modulo 2,048), since the words ahead of a
request reach about 583 at 512 words, and the out-of-order fill case of
test=backpressure fills the deeper buffer with 36 bursts, where 20 had
left a mutant of the window's fill flag uncaught. test=deep_fill takes
test=single_stream's place among the twelve sign-off runs. Release 1.12's
bench passes every run four-state (``make sim-r112``), and on release
1.7's RTL 17 cases of the mends fail with their own lines (``make
r112-bench-on-r17``); the four cases of release 1.10 pass there, since
release 1.7 has no AR wait in the vote.

2. Synthesis and size
=====================

.. table:: Synthesized size of releases 1.10 and 1.12

   =======================================  =================  =================
   Figure                                   Release 1.10       Release 1.12
   =======================================  =================  =================
   cells, macros aside                      40,600             39,977
   registers                                12,758             12,879
   clock gates                              400                400
   logic cells, buffers and ties aside      38,892             38,232
   =======================================  =================  =================

3. Layout
=========

Release 1.7's floorplan, with the two-port macros in two columns, holds
the netlist at 65.1% of release 1.3's core at the start, against release
1.7's 62.3%, and 76.5% at the end. Global routing left 10 gcell edges
over the adjusted capacity by 12 tracks, each with free tracks, and
detailed routing ended with no violation. The hold ECO of release 1.10 put delay cells ahead of 163
outputs below its margin of 0.05 ns in shift mode at the fast corner, on
the layout tool's extraction, which reads hold in shift mode more
pessimistically than sign-off.

4. Trials
=========

The first layout's sign-off run passed every check but the clock slew:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 194.92 ps (at most 150), u_req_cdc.fill_ready_q$_DFF_PN0_/CLK; 4 of 12879 pins over

The leaf ``clk_core_leaf_77`` drove eight free-running registers, four of
the tracker at x = 1,109 um and four of the request crossing and write
buffer at x = 1,828 um, from one ``sg13g2_buf_8``. The tree script groups
the free-running clock pins of a side by count alone, and in release
1.7's floorplan with the macro column between them those eight fell into
one group spanning about 1,000 um. The script now splits those groups
by span where a layout sets ``PLAIN_LEAF_SPAN_UM``, and release 1.12 sets
250 um, the reach of a wide leaf; the layouts that do not set it are
unchanged, and release 1.10's DEF and netlist came out byte for byte as
before. The next layout met the slew at 114.5 ps. Its own outline check
then failed (``start utilization 0.651, target 0.623``), since the make
file still named release 1.7's start utilization, which release 1.12's
netlist does not have; the target is now 65.1%, and every own script
passed.

5. Sign-off
===========

.. table:: Release 1.12 figures of run 21

   ============================================  ============================  ====================
   Figure                                        Release 1.12                  Target
   ============================================  ============================  ====================
   setup slack, func, slow / typical / fast      +0.080 / +1.564 / +2.402 ns   at least 0
   setup slack, shift, slow                      +24.86 ns                     at least 0
   hold slack, fast corner, func / shift         +0.085 / +0.085 ns            at least 0
   clk_core insertion and skew, slow             2.572 and 0.467 ns            at most 2.7 and 0.6
   clk_mem insertion and skew, slow              2.501 and 0.454 ns            at most 2.7 and 0.6
   port skew, slow                               0.169 ns                      at most 0.5
   clock slew at register clock pins, typical    114.5 ps                      at most 150 ps
   recovery / removal, core, func, slow          +1.368 / +1.217 ns            at least 0
   recovery / removal, memory, func, slow        +2.130 / +2.595 ns            at least 0
   IR drop, VDD / VSS                            0.08% / 0.07%                 at most 3%
   power_mw (sign-off workload)                  85.543 mW                     at most 87.1 (goal)
   cell_area_um2                                 1,227,948 um2                 at most 1,240,000
   W beats taken with the write channel          543                           exactly 543
   stalled
   stop-restart run on the final netlist         17,147 cycles, 200 stops,     no violation
                                                 20 resets, 7,188 beats, 0
                                                 violations on 963 monitors
   coverage, lines / branches                    99.3% / 99.2%                 at least 90%
   mutants, all / control                        93.3% / 100%                  85% / 70%
   ============================================  ============================  ====================

The frozen check holds release 1.3's die, core outline, ports, pins and
pin order. The worst setup path at the slow corner is a scan output in
func mode, and the worst internal path the replica port's head:

.. code-block:: text

   0.0803 | clk_core | Startpoint: u_resp.g_copy[2].r_q[49]$_DFF_P_ | Endpoint: scan_out[12] (output port clocked by clk_core)
   0.3277 | clk_core | Startpoint: rep2_wvalid (input port clocked by clk_core) | Endpoint: u_rep2.head[91]$_DFFE_PP_

``runs/signoff_excerpt_1_12.txt`` has the sign-off command's lines, the
own scripts' lines and the worst paths, and
``runs/stop_restart_1_12_excerpt.txt`` the stop-restart run's. ``signoff
run signoff/sense_dob_r112.toml --release`` on the same layout, after the
record, ended ``SIGNOFF PASS`` with 32 checks, the record among them, and
nothing open (``runs/release_1_12_excerpt.txt``).

6. Clean clone
==============

``make r110 r111 r112 THREADS=8`` on a clean clone of commit 485c356,
from the empty build folder that its CI run (29 steps passed) had begun,
rebuilt the three layouts from committed files: every final DEF and
netlist is the working tree's byte for byte (DEF sha256 11d153e7...,
c60ec8aa... and f9ff9e72... for releases 1.10, 1.11 and 1.12). The sign-off
runs were not repeated on that clone.

7. Not run or open
==================

- The listed misses, the unshown fault of the attribute FIFO and the
  bounded race proof of release 1.10 (``runs/19_release_1_10.rst``,
  section 6) hold here too.
- test=mixed's sweep of the drain register does not reach it at 512
  words; test=deep_fill covers that case, as in release 1.7.
- Two mutants survive, as in release 1.10: ``u_resp.r_ready`` never
  reset, and bit 2 of the memory manager's ``write_load`` stuck at 1;
  ``doc/verification.rst``, section 4, gives why neither changes what the
  interface reference specifies.
- The power and area goals grow release 1.7's by the mends' logic as
  measured between two layouts in release 1.5's die.
- As for every release: the kit's density and extra DRC rules, pulse
  widths with routed delays and removal on port-released reset paths.
