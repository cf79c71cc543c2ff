========================================
Run 03: the vote loop in the RTL
========================================

Run 02 left clk_core 2.54 ns short at global placement and 1.91 ns short
after the placement's sizing and buffering, on the C2 loop of
``dob_rep_port``. The RTL at commit 519ed0d moves the loop's late decision
out of the ports' clock gates and select trees. It was synthesized with the
flow SDC and placed through global placement on four threads
(``make place THREADS=4``). As in run 02, the stock sizing and buffering
step was then run by hand for comparison. Timing is at the slow corner in
func mode, with ideal clocks, placement parasitics, scan flops, clock
gates, 5% derates and the setup uncertainties.

1. Cause
========

The worst path of run 02 ran from a rep2 head bit through the vote, the
address match against the 16 window entries and the accept decision to the
pop. From there it went back into the same port's take logic, which drove
the head register's clock gate, the select of its data multiplexer and the
enables of the ten queue entry gates. The lines below are from the report
at global placement.

::

   1.079    1.079 ^ u_rep2.head[94]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.363    5.593 v _26626_/X (sg13g2_a21o_2)
   0.123    6.662 v rebuffer20615/X (sg13g2_buf_1)
   1.889    8.551 ^ _32795_/Y (sg13g2_o21ai_1)
   0.175    8.726 ^ u_rep2.head[92]$_DFF_P_/D (sg13g2_sdfrbpq_2)
  -0.740    6.187   library setup time

The decision was known near the voter at about 5.6 ns. About 1 ns went in
buffering the pop to rep2 and through its take logic, and 1.9 ns more in
the head's data multiplexer. That multiplexer sat beside the queue (x near
1,700 um) and drove a long wire to its head register, which was placed
between the queue and the voter (centroid near x 1,170 um), and the slow
edge cost 0.74 ns of setup time. The head's Q pins drove long wires to the
majority gates too (1.08 ns). The same decision reached the tracker's
``rr_tail``, where synthesis had added the take in as the carry of an
incrementer (-0.61 ns after sizing), the window's ``tag_second`` registers
(-0.39 ns) and the read wait masks (-0.30 ns).

2. Fix
======

The changes keep the C2 loop, the registered ready outputs and every
latency. They are described in the replica side chapter, sections 2.3,
3.1, 4.2, 4.3 and 5.1.

In ``dob_rep_port`` the head register has a hold multiplexer in place of
its clock gate. Its next entry (the oldest queue entry, or else the entry
being pushed) is formed from registers and port inputs and kept as a net
in synthesis, and the pop, or an empty head, selects it. The read slot, the
count and the head valid bit select between values worked out for either
outcome of the pop. Both queue pointers are one-hot, so the queue read is
an AND-OR that never leaves the queue. Every push writes its entry at the
write slot, also when the entry goes straight on to the head, so the entry
gates no longer wait for the pop.

In ``dob_voter`` the heads are compared pairwise rather than against the
majority, and the vote's go-ahead comes from the pairwise equalities. A
formal equivalence check of the module against the former one proved its
outputs and registers unchanged. In ``dob_merge_window`` the merge and
allocation enables are formed per entry without the OR reductions, since a
word sits in one entry at most. The drain data registers load on every
offer, and ``tag_second`` follows the beat's tag while it is unused. In
``dob_tracker`` the ID and error bit of the free tag are written by any
first write beat at the vote, and the tag and read pointers select between
values worked out ahead of the take.

Three forms were measured on the way and not kept. Without the keep on the
head's next entry, synthesis folded the pop into the queue read beside the
queue, and clk_core stayed 0.85 ns short at global placement (0.83 ns after
sizing). Keeping both inputs of the last select, the next entry and the
held one, cost about 1,100 logic cells more and moved the violation to the
port inputs (-3.87 ns, and -1.87 ns after sizing). Without the pairwise
vote, clk_core met its bound with 905 fewer logic cells (-0.31 ns at global
placement, -0.25 ns after sizing), but the loop's own ends in the window
were then at -0.25 ns, and clk_mem came to -0.95 ns at global placement in
that run. The pairwise vote was kept, because the loop ends need that
margin for the clock tree's skew and for the window's clock gates, whose
enables are checked against their own early clocks.

3. Results
==========

The worst and total negative setup slack of each path group are listed
below, at global placement and after sizing, as WNS / TNS in ns. The bound
for this stage is -0.36 ns on clk_core, -0.40 ns on clk_mem and -0.71 ns on
clk_cfg.

.. table:: Setup slack, func, slow corner

   ==========  ==================  ==================  ==================  ==================
   Group       Run 02 placement    Run 03 placement    Run 02 sizing       Run 03 sizing
   ==========  ==================  ==================  ==================  ==================
   clk_core    -2.54 / -206.3      -0.28 / -0.38       -1.91 / -173.0      -0.16 / -0.32
   clk_mem     -4.11 / -14.1       -0.02 / -0.02       +0.47 / 0           +0.14 / 0
   clk_cfg     +2.52 / 0           +2.22 / 0           +2.52 / 0           +2.22 / 0
   recovery    +1.93 / 0           +1.44 / 0           +1.10 / 0           +0.15 / 0
   ==========  ==================  ==================  ==================  ==================

The failing clk_core endpoints fell from 536 to 2 at global placement and
from 528 to 3 after sizing. At global placement both are scan ports
(``scan_out[13]`` -0.28 ns, ``scan_out[12]`` -0.10 ns), fed by chain-end
flops far from their pins. After sizing all three are rep2 head bits on the
path from ``rep2_wvalid`` through the bypass into the head, where a
``sg13g2_buf_1`` of the placer's drives 0.22 pF::

   3.200    3.200 v input external delay
   1.021    5.943 ^ rebuffer23086/X (sg13g2_buf_1)
   0.686    6.629 v _33774_/Y (sg13g2_a22oi_1)
   0.117    6.746 ^ _33775_/Y (sg13g2_inv_1)
  -0.344    6.583   library setup time
            -0.163   slack (VIOLATED)

The loop itself now ends with at least +0.37 ns at the heads, +0.53 ns at
the read wait masks and +0.71 ns at the read slots, after sizing. The heads'
Q pins drive short wires (0.38 ns), since the head registers were placed
beside the voter. Shift mode has no negative slack. The recovery margin
after sizing fell to +0.15 ns, on a reset of ``u_mem_mgr``, whose RTL did
not change.

The cell counts of the synthesized netlist and of the placed design are
these.

.. table:: Cell counts and area

   =====================================  ======================  ======================
   Figure                                 Run 02                  Run 03
   =====================================  ======================  ======================
   all cells                              34,206                  36,199
   buffers                                1,140                   1,629
   tie cells                              2                       2
   logic cells                            33,064                  34,568
   flops                                  11,364                  11,400
   clock gates (RTL)                      386                     383
   area with macros                       1,468,309 um2           1,485,421 um2
   die                                    1,984.65 x 1,421.93 um  1,996.11 x 1,430.11 um
   instances after global placement       52,526                  54,088
   standard-cell area at placement        1,091,743 um2           1,102,845 um2
   utilization after global placement     63.9%                   63.5%
   =====================================  ======================  ======================

The logic count rose by 1,504 (4.5%), of which the pairwise vote takes 905
and the head multiplexers, one-hot pointers and selects the rest. The die
follows the synthesized area at 53%, so it grew by 11 um in width.

4. Checks
=========

The source checks (design and bench, all 12 runs) passed, with the bench
figures unchanged: 1,000 MB/s for the workload, 1,000 MB/s for single-beat
writes and 1,347 cycles. The placed checks passed with all three SDCs, and
the floorplan check passed. Two runs of the flow on the same RTL gave the
same figures.

The placed netlist was proved equal to the RTL (EQUIVALENT, exit 0). The
reference no longer holds the x of the queue index. It still holds x
constants where an ``if`` chain leaves a register to hold its value, which
the hold masks, so the equivalence rule still picks ``golden_x:
dont_care``. A run by hand with ``golden_x: free`` also ended EQUIVALENT,
while the same job on the RTL of run 02 and its synthesized netlist ended
INCONCLUSIVE, with 354 points that differ (the 118 head bits of each port,
read through the 4-bit index).

Outside the repository, the new replica port was simulated against the
former one for 10 million cycles of random pushes, pops, ready values,
resets and flushes, with the queue full in about a fifth of them. Heads and
port outputs stayed equal, and the run failed on two mutants of the new
port.

Not checked: the clock tree, and with it the clock-gate enables against
their own early clocks, hold, routing, coverage, mutants and the gate-level
simulation. The x constants of the ``if`` chains were not removed.
