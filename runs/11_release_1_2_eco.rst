==============================================
Run 11: release 1.2, metal-only trial and ECO
==============================================

Release 1.2 counts each corrected codeword in ERR_CORR_COUNT and raises
ID's revision to 0x02, for finding RM-2 of the design review. It was
first built as a metal-only ECO on release 1.1's spare cells, which did
not close timing, and then made as a base-layer ECO with release 1.1's
method (``flow/eco2.mk``). The run that this record names is ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit
ff57fce, from an empty build folder: release 1.0 from its own sources,
release 1.1 by its ECO, release 1.2 by its ECO, then the sign-off command
and the project's own scripts on each. The metal-only trials ran on the
working tree before it, at the commits named in section 3.

1. Start
========

The flow rebuilt releases 1.0 and 1.1 from committed files, and the start
check compared release 1.1 with ``eco/release_1_2/start.sha256``::

   build/sense_dob/eco/final/sense_dob.def: OK
   build/sense_dob/eco/final/sense_dob.v: OK
   build/sense_dob/orfs/results/ihp-sg13g2/sense_dob/eco/6_final.odb: OK

The DEF and netlist sums, 2dd12052...f55b and 11538127...09bb, are those
that a clean checkout of commit ea514a8 gave. The database's sum,
dbeed693...0838750, was added from the same rebuild. ``make
eco2-start-fault`` shows the check failing on a DEF with one added blank.

2. Patch
========

The cone search of release 1.1 (``scripts/eco_cones.py``) finds 29
changed endpoints between release 1.1's netlist and the new one, and
would copy 111 gates. ``scripts/eco_rewire.py`` adds a rewiring step
before the copy, and the patch falls to 18 gates and two registers.

.. table:: Patch

   ==========================================  ==========================================
   Change                                      Cells
   ==========================================  ==========================================
   launch enable (``_03491_``) gated by the    its one load moved to a new AND of it and
   owed count, 25 endpoints fixed              NOR(owed count), 2 gates
   collector's corrected-count input           2 of the 6 loads of
   (``u_rbuf.back_evt_pulse[2]``), 2 fixed     ``u_rbuf.back_evt_pulse[2]`` moved to
                                               pulse OR owed, 2 gates
   ID bit 0                                    old value AND NOT (two nets), 2 gates
   ID bit 1                                    cone copied, 2 gates after resubstitution
   owed count, two registers                   next state, 10 gates
   ==========================================  ==========================================

The sign-off command's equiv check proved the placed patch equal to the
new synthesized netlist before routing (6 of 6 items). ``make
eco2-patch-fault`` plants a patch with one NOR gate made a NAND gate, and
the check failed::

   FAIL  equiv        4 of 6 items passed, 51 s
           fail registers: 23 of 11569 registers' next states differ from the synthesised netlist:
           u_csr_events.window_corr_count[0], u_csr_events.window_corr_count[1], u_rbuf.corr_owed[0], ...

3. Metal-only trial
===================

The trial mapped the patch onto the spare types (each cell's mapping is
checked against its Liberty function, and ``make eco2-map-fault`` shows a
wrong one rejected), split each owed-count register's cone on its late
input, and gave each gate a spare, nearest first, then improved by swaps.
A routing probe with every other net held found 37 spare pins without
router access, and 56 spares (those and the spares on their ties) were
left out. The assignment of the last trial, written before its routing,
is below (farthest connection in um).

.. table:: Assignment of the metal-only trial

   ===================================  =======  ==========================  =========  =======
   Patch gate (output net)              Type     Spare                       Cluster    Reach
   ===================================  =======  ==========================  =========  =======
   eco2_buffer_net_0                    nor2     spare_voter_0_nor2_1_1      voter_0      451.7
   eco2_spare_net_1                     nand2    spare_mem_mgr_0_nand2_1_0   mem_mgr_0    679.4
   eco2_spare_net_2                     inv      spare_mem_mgr_0_inv_2_3     mem_mgr_0    194.0
   eco2_spare_net_3                     inv      spare_voter_0_inv_2_1       voter_0       20.8
   eco2_spare_net_4                     nor2     spare_voter_0_nor2_1_3      voter_0       20.8
   eco2_spare_net_5                     inv      spare_voter_0_inv_2_3       voter_0      275.0
   eco2_spare_net_6                     nand2    spare_csr_1_nand2_1_3       csr_1        190.1
   eco2_spare_net_7                     inv      spare_csr_1_inv_2_3         csr_1         12.4
   eco2_spare_net_8                     inv      spare_csr_1_inv_2_2         csr_1        115.3
   eco2_spare_net_9                     nor2     spare_csr_1_nor2_1_0        csr_1        222.7
   eco2_spare_net_10                    inv      spare_voter_0_inv_2_2       voter_0      231.1
   eco2_spare_net_11                    nor2     spare_csr_1_nor2_1_3        csr_1        231.1
   eco2_spare_net_13                    inv      spare_mem_mgr_0_inv_2_1     mem_mgr_0    292.0
   eco2_spare_net_14                    nor2     spare_window_0_nor2_1_0     window_0     292.0
   eco2_spare_net_16                    nand2    spare_window_0_nand2_1_1    window_0     404.8
   eco2_spare_net_17                    inv      spare_voter_0_inv_2_0       voter_0      467.8
   eco2_buffer_net_1                    nor2     spare_voter_1_nor2_1_0      voter_1      472.5
   eco2_spare_net_19                    inv      spare_voter_1_inv_2_0       voter_1      476.0
   eco2_spare_net_20                    o21ai    spare_csr_0_o21ai_1_1       csr_0        212.2
   eco2_spare_net_21                    nand2    spare_voter_1_nand2_1_1     voter_1      706.7
   eco2_spare_net_22                    inv      spare_voter_1_inv_2_2       voter_1       19.0
   eco2_buffer_net_2                    nand2    spare_voter_1_nand2_1_2     voter_1      751.3
   eco2_spare_net_26                    inv      spare_mem_mgr_0_inv_2_0     mem_mgr_0    320.0
   eco2_spare_net_27                    nand2    spare_voter_0_nand2_1_2     voter_0       27.7
   eco2_spare_net_28                    nand2    spare_window_0_nand2_1_2    window_0     418.9
   eco2_spare_net_29                    nand2    spare_voter_0_nand2_1_3     voter_0      404.8
   eco2_spare_net_30                    nor2     spare_voter_0_nor2_1_0      voter_0       24.3
   eco2_buffer_net_3                    nor2     spare_voter_1_nor2_1_1      voter_1       18.5
   eco2_buffer_net_4                    nor2     spare_voter_0_nor2_1_2      voter_0       27.5
   eco2_spare_net_37                    nand2    spare_window_0_nand2_1_3    window_0     302.4
   eco2_spare_net_38                    nand2    spare_voter_0_nand2_1_0     voter_0       23.6
   eco2_spare_net_42                    nor2     spare_window_0_nor2_1_1     window_0     409.4
   eco2_spare_net_43                    mux2     spare_voter_1_mux2_1_0      voter_1      306.5
   eco2_spare_net_44                    nand2    spare_voter_0_nand2_1_1     voter_0       29.8
   eco2_spare_net_45                    mux2     spare_voter_0_mux2_1_1      voter_0      481.9
   u_rbuf.corr_owed[0]                  dfrbpq   spare_voter_1_dfrbpq_1_0    voter_1      467.8
   scan mux, u_rbuf.corr_owed[0]        mux2     spare_voter_1_mux2_1_1      voter_1       18.7
   u_rbuf.corr_owed[1]                  dfrbpq   spare_voter_0_dfrbpq_1_1    voter_0      476.0
   scan mux, u_rbuf.corr_owed[1]        mux2     spare_voter_0_mux2_1_0      voter_0       22.8
   eco2_spare_net_0                     buf      spare_voter_0_buf_2_2       voter_0      679.4
   eco2_spare_net_18                    buf      spare_voter_1_buf_2_1       voter_1      296.6
   eco2_spare_net_23                    buf      spare_voter_1_buf_2_0       voter_1      481.9
   eco2_spare_net_31                    buf      spare_voter_1_buf_2_2       voter_1      480.1
   eco2_spare_net_36                    buf      spare_voter_0_buf_2_3       voter_0      409.4
   eco2_fanout_net_44                   buf      spare_voter_0_buf_2_0       voter_0      472.5
   ===================================  =======  ==========================  =========  =======

The router joined the 85 touched nets on Metal1 to Metal3, 15 of them to
their kept wiring on Via3 and above through taps, with every other net
held. Trial 11a, with an earlier state of the scripts of commit c87d8b3,
passed the frozen check with Via3 to TopMetal2 held (five masks changed),
and equiv, structure and antenna. Trial 11b, with the scripts of commit
c87d8b3, added spare buffers on long wires and split the fanout of
``u_rbuf.back_evt_pulse[2]``, and electrical passed.
Setup did not close::

   FAIL  slack        38 of 39 items passed, 104 s
           fail setup/func/slow_1p08V_125C: -0.97641 ns (at least 0), u_rbuf.hold_data[2]$_DFF_P_/Q
           to spare_voter_0_dfrbpq_1_1/D; 7 of 24752 endpoints miss, by 3.252 ns in all

The late input is the read buffer's corrected event (``net22404``) and the
data word's corrected flag (``_16731_``), which are computed at (1,100,
1,190) um. The taps to the spares 480 um and more away loaded their
drivers: ``rebuffer22404`` went from 198 to 334 fF and 0.43 to 0.88 ns,
and ``_41452_`` from 96 to 136 fF. That slowed existing paths into
``u_rbuf.back_evt_id`` to -0.293 ns. No spare buffer lies near the
decoder to isolate the taps, so the fix was made in new cells
(``doc/spec.rst``, section 9.3, gives the shortfall and the revised spare
plan). ``runs/eco2_metal_trial_excerpt.txt`` has the trials' lines.

4. Base-layer ECO
=================

The patch's 18 gates, two registers (scan flops) and a clock branch of a
matching and a leaf buffer were placed by their connections, every release
1.1 cell locked. The registers hang on a new leaf at the depth of the read
buffer's event registers (``clk_core_level_1_138``), and join scan chain 1
(752 to 754 flops) behind ``u_csr_events.flagged_previous[0]``. The repair
of the patch's own cells and nets resized 18 of the new cells, added 29
buffers and inverters and took six copied gates of the owed count's cone
out; one release 1.1 cell
that it shifted by a site was put back before legalization. Repair saw the
new nets without wire parasitics, because the incremental global route had
not routed them yet, so its figures are optimistic for them; sign-off, on
the extracted layout, is the measure used below. Routing and fill followed
with release 1.1's settings, and the router ended with no violation.

.. table:: Cells

   ==========================================  =====
   Cells                                       Count
   ==========================================  =====
   added by the patch                          22
   added by repair                             29
   copied gates that repair took out           6
   cells_added (sign-off frozen figure)        45
   cells_removed (``_43827_``, old driver of   1
   read-data bit 1)
   cells_resized, cells_moved                  0, 0
   nets_rerouted                               77
   ==========================================  =====

``scripts/layer_changes.py`` compares the wiring of release 1.1's and
1.2's final DEFs by layer: the wiring of 65 nets changed on Metal1 and
Via1, 77 on Metal2, 64 on Via2 and Metal3, 37 on Via3 and Metal4, 19 on
Via4 and Metal5, and none on TopVia1 to TopMetal2; fill cells were placed
again around the new cells (89 added, 238 removed). Together with the base
layers under the new cells, every mask below TopVia1 changed.

5. Sign-off
===========

``make signoff`` ended with the lines below for release 1.2
(``runs/signoff_excerpt_1_2.txt``), after ``SIGNOFF PASS`` for release 1.0
(29 checks) and release 1.1 (31 checks), both rebuilt byte for byte, and
every own script passed on each release::

   SIGNOFF PASS sense_dob_eco2: 31 passed; not applicable: rebuilt, levels, record
   every sign-off script passed

Frozen, equiv, rtl, the goals and the seven planted faults of the new
logic were among the 31. ``signoff run signoff/sense_dob_eco2.toml
--release`` on the same build then passed with 32 checks, the record among
them (``runs/release_1_2_excerpt.txt``). The hand-off views of release 1.2
(``make handoff RELEASE=1.2``) are within 0.005 ns of sign-off in every
mode and corner.

.. table:: Worst slack against release 1.1 (ns)

   ===================  ===========  ===========
   Path                 Release 1.1  Release 1.2
   ===================  ===========  ===========
   setup func slow      +0.409       +0.409
   setup func typ       +1.761       +1.761
   setup func fast      +2.475       +2.475
   setup shift slow     +24.410      +24.409
   hold func slow       +0.321       +0.321
   hold func fast       +0.100       +0.100
   hold shift fast      +0.044       +0.044
   ===================  ===========  ===========

The owed count's own endpoints and the patch's other endpoints, timed in
the sign-off run's reports: the worst setup slack at the slow corner is
+0.641 ns (into ``u_rbuf.corr_owed[0]``), and the worst hold slack at the
fast corner +0.156 ns (its scan input). The largest change against release
1.1 at any mode and corner is 0.5 ps of setup (func, slow, +0.408662
against +0.409132 ns).

The stop-restart run on release 1.2's final netlist gave release 1.0's
and 1.1's counts (``runs/stop_restart_1_2_excerpt.txt``)::

   SUMMARY cycles 17680, stops core 128 memory 114 (200 events, 42 joint: 20 together, 14 memory first, 8 core first, 1 to 80 cycles held), resets core 10 memory 10 (64.0 to 189.0 ns), beats checked 7141 (5344 written, 1797 read), pulses measured 2160653 on 1248 monitors, shortest high/low ns, clk_core_gated 3.571/3.571, clk_cfg_gated 3.571/3.571, clk_mem_gated 4.000/4.000, core bank gates 3.571/3.571, mem bank gates 4.000/4.000
   [126266.989 ns] monitors: 1248 bound, 1/1/1 on the core, cfg and memory roots, 1177/0/59 bank gates of core, cfg and memory; limits 0.852 ns high, 0.852 ns low; 0 violations

``runs/eco2_region.png`` shows the new cells (yellow) and the spare
clusters (red) in the changed region, and ``runs/eco2_die.png`` the die.

6. ECO targets
==============

Every target of ``doc/spec.rst``, section 9.5, was met.

.. table:: ECO targets against run 11

   ==========================================  =======================  =======================
   Item                                        Target                   Run 11
   ==========================================  =======================  =======================
   cells added by the patch                    at most 40               22
   cells removed by the patch                  at most 10               1
   cells added by timing repair                at most 40               29
   release 1.1 cells moved                     0                        0
   nets rerouted                               at most 300              77
   spare cells of release 1.1                  all kept, tied, open     270 and 80 ties, PASS
   setup slack against release 1.1             within 0.050 ns          within 0.0005 ns
   hold slack against release 1.1              within 0.020 ns, >= 0    within 0.0002 ns
   clock insertion, skew (clk_core)            2.7, 0.6 ns              2.648, 0.267 ns
   scan                                        in a chain, all shift    chain 1, all 16 shift
   ==========================================  =======================  =======================

7. Not run
==========

The kit's density rules and extra DRC rules were not run, as for releases
1.0 and 1.1. The metal-only trials were not run to GDS or through a whole
sign-off run.
