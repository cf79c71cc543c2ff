========================================
Run 02: flow synthesis and placement
========================================

The RTL at commit e7ece42 (``QUEUE_DEPTH`` 10) was synthesized with the
flow SDC, the register keep policy and eight threads, then floorplanned,
given its grid and scan chains, and placed through global placement.
The placed netlist was checked for equivalence with the RTL, and the
placed DEF went through the early sign-off and the floorplan check.
Timing is at the slow corner with ideal clocks and placement parasitics.

1. Synthesis
============

The cell counts of the synthesized netlist are listed below. Logic cells
are all cells less buffers and tie cells.

.. table:: Synthesized netlist

   ==================  ============
   Figure              Value
   ==================  ============
   all cells           33,124
   buffers             874
   tie cells           2
   logic cells         32,248
   flops               10,985
   clock gates (RTL)   322
   cell area           764,315 um2
   area with macros    1,440,892 um2
   ==================  ============

With the keep policy the logic count is 32,248, 823 more than the 31,425
of run 01 at the same depth, and within the 48,000 that the size check
allows. The equal copies stay apart: each replica's response registers in
``u_resp.g_copy[0..2]`` (77 bits each) and each port's AWREADY, WREADY and
ARREADY registers keep a flop of their own. Synthesis inferred no clock gate, since every register lies behind
a test clock multiplexer; the register banks are gated by the 322 gates
that the RTL places. Its estimate missed clk_core by 0.84 ns on a port
path into ``u_rep0.head``.

2. Floorplan and placement
==========================

The figures of the floorplan and of the placed design are these.

.. table:: Outline and utilization

   ==================================  ==========================
   Figure                              Value
   ==================================  ==========================
   die                                 1,966.16 x 1,408.72 um
   core                                1,950.72 x 1,391.04 um
   core aspect                         1.402
   utilization at the start            53.1%
   east strip                          197.7 um
   standard-cell area at placement     1,062,161 um2
   utilization after global placement  64.1%
   chains                              14 x 722 (clk_core),
                                       2 x 439 (clk_mem)
   ==================================  ==========================

The cell area grew by 39% from synthesis to global placement: the scan
flops add 14.5 um2 each (159,000 um2), and the port buffers and the
placer's own buffering the rest. The flow's checks after placement passed
with the flow SDC and both mode SDCs.

3. Timing at global placement
=============================

The worst setup slack of each path group in functional mode is given
below. Shift mode has no negative slack (clk_scan +24.38 ns).

.. table:: Worst setup slack, func, slow corner

   ==================  ==========  ==========
   Path group          WNS         Endpoint
   ==================  ==========  ==========
   clk_core            -0.783 ns   u_rep2.head[93]
   clk_mem             +0.136 ns   u_rbuf.rbuf_free[8]
   clk_cfg             +2.50 ns    u_csr.corr_count[13]
   recovery            +1.72 ns    u_rep0.active_valid
   crossing bounds     +0.22 ns    scan_out[13]
   ==================  ==========  ==========

The total negative slack is -9.09 ns, all in clk_core. The five worst paths
are these.

.. table:: Worst paths

   ==========  ======================  =======================
   Slack (ns)  Start                   End
   ==========  ======================  =======================
   -0.783      u_rep2.head[89]         u_rep2.head[93]
   -0.546      u_rep2.head[84]         u_rep2.head[112]
   -0.536      u_rep2.head[89]         u_rep2.head[88]
   -0.416      u_rep2.head[89]         u_rep2.head[99]
   -0.356      u_rep2.head[89]         u_rep2.count[4]
   ==========  ======================  =======================

The worst path runs through about 40 cells from one head register of
replica 2 to another, with no long wire on it: 6.1 ns of its 7.1 ns is
cell delay. It is a logic depth in the head update of ``dob_rep_port``,
which placement cannot mend, and it must be shortened in the RTL or left
to timing repair after the clock tree. The head registers of rep0 and
rep1 miss by less (-0.12 ns and -0.27 ns).

4. Checks
=========

The placed netlist was proved equal to the RTL (EQUIVALENT, exit 0), with
scan_en held at 0, both resets held at the start, and golden_x set to
dont_care, because the RTL's reference holds two x findings (a read of the
10-entry queue with a 4-bit index, rtl/dob_rep_port.sv line 365). The
early sign-off passed constrained, exceptions and sdc (SIGNOFF PARTIAL)
with [[timing.port]] entries for the lockstep, stop, phase and scan ports,
for shift mode and for drivers and loads in the sign-off configuration.
The floorplan check passed, and it and the placed check both rejected
their planted faults.

Two runs from clean checkouts, each on eight threads, gave the same
netlist and the same placed DEF. The CI draft ran in about three and a
half minutes, of which the early sign-off took one.

Not run: clock tree, repair, routing, hold, the grid's drop, and the
source sign-off checks (the bench has not landed).
