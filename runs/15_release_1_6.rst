===================================================
Run 15: release 1.6, OVERFLOW as a metal-only ECO
===================================================

Release 1.6 adds ERR_INFO bit 30, OVERFLOW, and raises ID's revision to
0x03, for finding RM-3 of the design review. It was made on release 1.5's
routed layout with release 1.5's spare cells by the stages of
``flow/release_1_6.mk``: every cell keeps its place and orientation, and
only wires and vias changed. The run that this record names is ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit
9677858, from an empty build folder, which rebuilt releases 1.0 to
1.5 and made release 1.6. The trials before it ran on the working tree
and are described in section 4.

1. Start
========

The flow rebuilt release 1.5 from committed files, and the start check
compared it with ``eco/release_1_6/start.sha256``::

   build/sense_dob/r15/final/sense_dob.def: OK
   build/sense_dob/r15/final/sense_dob.v: OK
   build/sense_dob/orfs/results/ihp-sg13g2/sense_dob/r15/6_final.odb: OK

The DEF and netlist sums are run 14's, 755796b5...9e16 and
c8037834...a47f, and the database's sum, 30a22cb9...6d81, is that of the
same rebuild, which a clean clone of commit 527af02 gave as well. ``make
r16-start-fault`` shows the check failing on a DEF with one added blank.

2. Patch
========

The cone search (``scripts/eco_rewire.py --exact``) compared release
1.5's final netlist with release 1.6's synthesized netlist and found two
changed endpoints, read-data bits 0 and 30 of ``u_csr.csr_rdata``, and
the two new registers. A layout net stands for a net of the new netlist
only where both are equal on every assignment of their sources, so two
resubstitutions that held on the random patterns alone were refused and
their cones copied::

   eco_rewire: resubstitution of _19244_ by sg13g2_or2_1 holds on the patterns only, so its cone is copied
   eco_rewire: resubstitution of _00861_ by sg13g2_nand2b_1 holds on the patterns only, so its cone is copied
   eco_rewire: 0 rewired nets, 2 endpoints reconnected, 2 new registers, 12 gates to copy

The second of these had been taken in the first trial, and the sign-off
command's equiv check failed the patch on it (section 4). The 12 gates
mapped onto 27 spare gates, every mapping checked against its Liberty
function, and with the two flops and their scan multiplexers the patch
uses 31 spares: 9 inverters, 8 NOR2, 6 NAND2, 2 AOI21, 1 OAI21, 3 MUX2
and 2 DFRBPQ. The nine spares whose pins release 1.5's probe found
without router access were left out. The assignment below was written by
the map stage before routing (``build/sense_dob/r16/work/assignment.txt``,
farthest connection in um).

.. table:: Assignment of the patch to spare cells

   ==============================================  =======  ==========================  =========  =======
   Patch gate (output net) or register             Type     Spare                       Cluster    Reach
   ==============================================  =======  ==========================  =========  =======
   r16_spare_net_0                                 inv      spare_csr_1_inv_2_2         csr_1        169.4
   r16_spare_net_1                                 nor2     spare_csr_0_nor2_1_1        csr_0        185.8
   r16_spare_net_2                                 inv      spare_csr_1_inv_2_3         csr_1        164.1
   r16_spare_net_3                                 nor2     spare_csr_0_nor2_1_0        csr_0        218.5
   r16_spare_net_4                                 nand2    spare_csr_1_nand2_1_1       csr_1        177.7
   r16_spare_net_5                                 nand2    spare_csr_1_nand2_1_2       csr_1        152.3
   r16_spare_net_6                                 nor2     spare_csr_1_nor2_1_0        csr_1          5.8
   r16_spare_net_7                                 inv      spare_csr_1_inv_2_1         csr_1          7.1
   r16_spare_net_8                                 inv      spare_voter_0_inv_2_2       voter_0      220.1
   r16_spare_net_9                                 nor2     spare_csr_1_nor2_1_3        csr_1        220.1
   r16_spare_net_10                                inv      spare_voter_0_inv_2_0       voter_0      126.8
   r16_spare_net_11                                nor2     spare_voter_0_nor2_1_1      voter_0      128.7
   r16_spare_net_12                                inv      spare_voter_0_inv_2_1       voter_0      386.8
   r16_spare_net_13                                nor2     spare_csr_1_nor2_1_2        csr_1        547.1
   r16_spare_net_14 (read-data bit 0)              o21ai    spare_csr_0_o21ai_1_0       csr_0        109.6
   r16_spare_net_15                                nand2    spare_csr_0_nand2_1_2       csr_0        222.3
   r16_spare_net_16                                inv      spare_csr_0_inv_2_3         csr_0         20.4
   r16_spare_net_17                                a21oi    spare_csr_0_a21oi_1_0       csr_0        168.8
   r16_spare_net_18                                nand2    spare_csr_1_nand2_1_3       csr_1         21.1
   r16_spare_net_19                                inv      spare_csr_1_inv_2_0         csr_1          5.2
   r16_spare_net_20                                a21oi    spare_csr_1_a21oi_1_1       csr_1        146.6
   r16_spare_net_22                                nor2     spare_voter_0_nor2_1_2      voter_0      243.4
   r16_spare_net_23                                nor2     spare_csr_1_nor2_1_1        csr_1        215.9
   r16_spare_net_24                                mux2     spare_voter_0_mux2_1_1      voter_0      215.9
   r16_spare_net_25                                inv      spare_csr_0_inv_2_0         csr_0         57.9
   r16_spare_net_26 (read-data bit 30)             nand2    spare_csr_0_nand2_1_0       csr_0        217.2
   r16_spare_net_27                                nand2    spare_csr_1_nand2_1_0       csr_1        230.8
   ``u_csr.info_overflow``                         dfrbpq   spare_csr_1_dfrbpq_1_2      csr_1        168.8
   scan multiplexer of ``u_csr.info_overflow``     mux2     spare_csr_1_mux2_1_1        csr_1         16.7
   ``u_csr_events.window_info_more``               dfrbpq   spare_window_1_dfrbpq_1_1   window_1     547.1
   scan multiplexer of                             mux2     spare_voter_0_mux2_1_0      voter_0      424.7
   ``u_csr_events.window_info_more``
   ==============================================  =======  ==========================  =========  =======

The core-domain cone was split on its late input, the collector's event
OR, with the three early inputs rebuilt in front of the split
(``r16_spare_net_24``). Each flop's output net takes its register's name,
by which the equivalence check pairs it with the synthesized register.
The sign-off command's equiv check proved the connected patch equal to
the synthesized netlist before any wire was drawn (6 of 6 items), and
``make r16-patch-fault``, with ``r16_spare_net_4`` placed on the free NOR2
spare ``spare_csr_0_nor2_1_2`` instead of its NAND2, failed it::

   FAIL  equiv        5 of 6 items passed, 70 s
           fail registers: 1 of 11571 registers' next states differ from the synthesised netlist: u_csr.info_overflow

3. Registers, clock, reset and scan
===================================

The netlist has no clock gate of synthesis, so each leaf hangs below one
root gate alone. OVERFLOW's flop is on ``clk_cfg_leaf_7``, below
``u_clk_ctrl.u_cfg_gate``, which opens on every clk_cfg edge while the
core runs. OVERFLOW can change only on such an edge, since its inputs are
the collector window that the registers take on it and a clear, which
the configuration port writes on it. The collector's flop is on
``clk_core_leaf_68``, below the core root gate alone, which is open in
every core cycle except during a stop, when the collector is stopped
too. Only 14 of the 217 clk_core leaves had room for a ninth sink, the
nearest 355 um from the collector, so the flop was placed beside a leaf
with room and its data wires run 547 um instead.

.. table:: Spare flops and their clock leaves

   =================================  ==========================  ================  =====  =========  ===============
   Register                           Spare                       Leaf              Sinks  From leaf  Leaf arrival,
                                                                                                      slow, 1.5 / 1.6
   =================================  ==========================  ================  =====  =========  ===============
   ``u_csr.info_overflow``            spare_csr_1_dfrbpq_1_2      clk_cfg_leaf_7    8      52.0 um    2.363 / 2.383
   ``u_csr_events.window_info_more``  spare_window_1_dfrbpq_1_1   clk_core_leaf_68  8      61.7 um    2.575 / 2.602
   =================================  ==========================  ================  =====  =========  ===============

The leaf arrivals are the latest at each leaf, from
``scripts/leaf_arrivals.tcl`` on each release's slow-corner extraction.
The map takes no leaf that arrives later than 2.62 ns. Both flops' reset
pins are on the core domain's synchronized reset tree (``net20858`` and
``net20867``, each with room for the pin), the tree of the collector and
the configuration registers, and the reset check counts 1,455 reset
pins against release 1.5's 1,453. Each flop joined a scan chain through
its spare multiplexer, whose select is the scan enable of the flop ahead:
``u_csr.unc_count[10]`` to the OVERFLOW flop to ``u_csr.unc_count[11]``
in chain 0, and ``u_window.drain_loaded`` to the collector's flop to
``u_window.entry_fill_need[4]`` in chain 4. Both chains grew from 752 to
753 flops and every chain shifted in ``make scan-shift``.

The clock figures of the project's own check, at the slow corner, are
below beside release 1.5's.

.. table:: Clock trees against release 1.5

   ================================  ==================  ==================
   Figure                            Release 1.5         Release 1.6
   ================================  ==================  ==================
   clk_core domain, clock pins       10,543              10,545
   clk_core insertion / skew         2.664 / 0.501 ns    2.664 / 0.500 ns
   clk_mem insertion / skew          2.357 / 0.299 ns    2.357 / 0.299 ns
   clock slew at register pins,      112.3 ps            132.1 ps
   typical corner
   ================================  ==================  ==================

The earliest and latest clk_core pins are ``u_csr.aw_word[7]`` and
``u_rep1.g_entry[3].entry_q[34]`` in both releases. The worst clock slew
is now at the collector's spare flop, at the end of its 62 um branch from
``clk_core_leaf_68``'s sg13g2_buf_2, and stays under the limit of 150 ps.

The clk_cfg branch takes the new sink on ``clk_cfg_leaf_7``, whose latest
arrival rose by 0.020 ns to 2.383 ns. The branch's earliest pin, which
sets the skew's early end, moved by 1 ps, so the skew with the new load
stays at 0.500 ns. No buffer could change, so the branch's balance stays
as section 12.9 of ``doc/spec.rst`` traces it.

4. Routing and masks
====================

The first routing kept each touched net's old wiring on Via3 and above
and routed the rest of it anew, as release 1.2's trial did. It passed
the frozen and slack checks, but the clock check failed::

   FAIL insertion: core 2.709 ns at u_window.entry_valid[8]$_DFFE_PP0P_/CLK, limit 2.7 ns

``clk_core_leaf_68`` runs on Metal4 and Metal5, and its Metal2 and Metal3
pieces had been routed again from taps on its Via3s: 264 um of new lower
wiring, which made the leaf 0.133 ns later. The same trial failed the
electrical check with nine loads on ``rebuffer20867``, whose one new load
the map had given a buffer that was itself a ninth load, and the scan
check, which did not follow a chain through a multiplexer into a plain
flop. The fixes: a net that only gains pins keeps its whole wiring and
gains a branch from each new pin to a tap on its nearest Metal2 or Metal3
point, each pin of the patch takes the nearest equal net that has room
for a load, the map takes no leaf later than 2.62 ns, and
``scripts/scan_chains.py`` follows a chain through a multiplexer. The
next sign-off run's parasitics check found ``_18998_`` open, because the
spliced DEF gave the branch before the old wiring, from which the
extraction does not join it; the old wiring now comes first.

The final routing touched 78 nets: 30 keep their old wiring and gain
branches, and the others are new nets or nets cut back to Via3 and
above. Every other net was held as fixed wiring. The router drew 4,117 um
on Metal2 and 3,350 um on Metal3 with 608 vias, reported no antenna
violation on the routed nets, and left no violation apart from 266 at
the old pins that the scratch routing detaches from branch nets, which
``scripts/eco_route_violations.py`` sets aside. ``scripts/layer_changes.py``
compares the final DEFs layer by layer::

   components: 0 added, 0 removed, 0 moved; fill cells 0 added, 0 removed
   Metal1         78 nets with changed wiring
   Via1           78 nets with changed wiring
   Metal2         78 nets with changed wiring
   Via2           71 nets with changed wiring
   Metal3         71 nets with changed wiring
   Via3 to TopMetal2, each 0 nets with changed wiring
   5 of 13 routing and via layers changed

The changed masks are Metal1, Via1, Metal2, Via2 and Metal3, the five
that ``doc/spec.rst``, section 13.4, allows. Metal1 changes by the
landing pads of the new Via1s; no wire was drawn on it. The picture
shows the changed region with the used spares in light blue under the
new wires (green), and the other spares in red; ``runs/eco_die_1_6.png``
shows the die with the thirteen clusters named.

.. image:: eco_region_1_6.png

5. Sign-off
===========

The frozen check held release 1.5's ports, pins, pin order, outline and
base layers, and the layers Via3 to TopMetal2, with no exception::

   PASS  frozen       13 of 13 items passed
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 78

Release 1.6's sign-off run in run 15 ended as below
(``runs/signoff_excerpt_1_6.txt``, whose first equiv line and
``SIGNOFF PARTIAL`` line are the patch check before routing)::

   PASS  frozen       13 of 13 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  rtl          6 of 6 items passed, 364 s
   PASS  slack        39 of 39 items passed, 142 s
   PASS  clocks       16 of 16 items passed, 501 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       17 of 17 items passed, 340 s
   SIGNOFF PASS sense_dob_r16: 31 passed; not applicable: rebuilt, levels, record

``signoff run signoff/sense_dob_r16.toml --release`` ended ``SIGNOFF PASS``
with 32 checks, the record among them, and nothing open
(``runs/release_1_6_excerpt.txt``).

Every own script passed on release 1.6: the clock trees, TopMetal2, the
outline at 62%, the scan shift, the four-state run from reset, the clock
multiplexer pins, the spare check with the used spares wired in
(``make check-spares-r16``), the hand-off views and the reset timing. The
hand-off views of ``make handoff RELEASE=1.6`` are within 0.005 ns of
sign-off in every mode and corner. The LEF has release 1.5's size
(1855.81 by 1329.9 um) and the same 1,267 pins, shapes and obstructions,
in another order in the file. The Liberty models have the same pins and
1,926 timing arcs at each corner, with new values, and the netlist and
SPEF carry the patch.

.. table:: Worst slack against release 1.5 (ns)

   ======  ===================  ===========  ===========
   Check   Mode, corner         Release 1.5  Release 1.6
   ======  ===================  ===========  ===========
   setup   func, slow           +0.508       +0.508
   setup   func, typical        +1.840       +1.840
   setup   func, fast           +2.532       +2.532
   setup   shift, slow          +24.831      +24.831
   setup   shift, typical       +26.294      +26.294
   setup   shift, fast          +27.155      +27.155
   hold    func, slow           +0.264       +0.264
   hold    func, typical        +0.156       +0.156
   hold    func, fast           +0.089       +0.089
   hold    shift, slow          +0.207       +0.207
   hold    shift, typical       +0.095       +0.095
   hold    shift, fast          +0.028       +0.028
   ======  ===================  ===========  ===========

The largest change against release 1.5 at any mode and corner is 0.1 ps
(setup, shift, slow: +24.830863 against +24.830962 ns), and the worst
hold slack, shift mode at the fast corner, rose from +0.028163 to
+0.028194 ns. The worst paths are release 1.5's and lie outside the
changed region.

The patch's own paths, timed through any pin of the used spares and into
the new flops' D pins (``make r16-patch-paths RELEASE=1.6`` on the
hand-off extraction of each corner), have far more room:

.. table:: Worst paths through the patch (ns)

   ======  =====  ======  =======  =================================================================
   Check   Mode   Corner  Slack    Path
   ======  =====  ======  =======  =================================================================
   setup   func   slow    +3.332   ``u_voter.replica_state[0][1]`` to ``u_csr.csr_rdata[0]``
   hold    func   fast    +0.255   OVERFLOW's flop to ``u_csr.unc_count[11]`` (scan data)
   setup   shift  slow    +34.651  ``u_csr.ar_word[4]`` to ``u_csr.csr_rdata[0]``
   hold    shift  fast    +0.141   ``u_csr.unc_count[10]`` to OVERFLOW's flop (scan data)
   ======  =====  ======  =======  =================================================================

The reset check met every release rule, and its worst recovery and
removal figures moved by at most 0.5 ps from release 1.5's (func, slow,
core: recovery +1.396 ns, removal +1.611 ns). Power on the sign-off
workload is 73.09 mW against 73.07 mW, and the IR drop 0.17% on VDD as
before. The stop-restart run on release 1.6's final netlist gave release
1.5's counts (``runs/stop_restart_1_6_excerpt.txt``)::

   SUMMARY cycles 17680, stops core 128 memory 114 (200 events, 42 joint: 20 together, 14 memory first, 8 core first, 1 to 80 cycles held), resets core 10 memory 10 (64.0 to 189.0 ns), beats checked 7141 (5344 written, 1797 read), pulses measured 1253183 on 886 monitors, ...
   [126266.989 ns] monitors: 886 bound, ...; 0 violations

6. ECO targets
==============

Each target of ``doc/spec.rst``, section 13.5, is listed below with the
run's figure.

.. table:: ECO targets against run 15

   ===========================================  =======================  ===============================
   Item                                         Target                   Run 15
   ===========================================  =======================  ===============================
   cells_added, cells_removed, cells_resized,   0                        0, 0, 0, 0
   cells_moved
   spare cells used                             at most 40, reachable    31, none of the 9 without
                                                                         access
   nets rerouted (nets_rerouted)                at most 100              78
   masks changed                                Metal1 to Metal3, Via1,  those five
                                                Via2 at most
   setup slack, each mode and corner            1.5's less 0.050 ns      unchanged to 0.1 ps
   hold slack, each mode and corner             1.5's less 0.020 ns,     unchanged to 0.1 ps, worst
                                                and at least 0           +0.028 ns
   new paths, setup, slow corner                at least +0.5 ns         +3.332 ns
   new paths, hold, fast corner                 at least +0.05 ns        +0.141 ns (shift), +0.255 ns
                                                                         (func)
   clock trees                                  2.7 and 0.6 ns           2.664 and 0.500 ns (slew
                                                                         132.1 ps, limit 150)
   reset timing                                 every rule met           every rule met
   scan                                         both registers in a      chains 0 and 4, every chain
                                                chain, every chain       shifts
                                                shifts
   ===========================================  =======================  ===============================

7. Run, and what was not run
============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the clean clone of
commit 9677858 ran in one go: exit 0 after 10,537 s (2 h 56 min), with a
build folder of 30 GB at its end. Its first 40 minutes shared the machine
with a CI run and a ``--release`` run of the working tree. It rebuilt
releases 1.0 to 1.5 byte for byte, with run 14's final DEF sums
(163891e0... for 1.0 to 755796b5... for 1.5, and release 1.5's netlist
c8037834...) and the same verdicts (release 1.3 ``SIGNOFF OPEN`` on its instance goal, the others
``SIGNOFF PASS``), and every own script passed on each of the seven
releases. Release 1.6's final DEF and netlist, sums b8044d61...ddeb7 and
690253e0...5d79, equal those of the working tree at commit 14d9efd, and
``runs/signoff.csv`` came out unchanged.

The kit's density rules and extra DRC rules, pulse widths with routed
delays and removal on port-released resets were not run, as for the
earlier releases. The spare map weighs wire lengths and leaf arrivals,
not path timing, which only the sign-off run judges after routing.
