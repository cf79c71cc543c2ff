========================================
Run 02: flow synthesis and placement
========================================

The RTL at commit 201d28b (``QUEUE_DEPTH`` 10) was synthesized with the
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
   all cells           34,206
   buffers             1,140
   tie cells           2
   logic cells         33,064
   flops               11,364
   clock gates (RTL)   386
   cell area           791,732 um2
   area with macros    1,468,309 um2
   ==================  ============

The logic count is within the 48,000 that the size check allows. The
equal copies stay apart: each replica's response registers in
``u_resp.g_copy[0..2]`` and each port's AWREADY, WREADY and ARREADY
registers keep a flop of their own. Synthesis inferred no clock gate,
since every register lies behind a test clock multiplexer; the register
banks are gated by the 386 gates that the RTL places. Its estimate missed
clk_core by 0.89 ns, on a port path into ``u_rep0.head``.

2. Floorplan and placement
==========================

The figures of the floorplan and of the placed design are these.

.. table:: Outline and utilization

   ==================================  ==========================
   Figure                              Value
   ==================================  ==========================
   die                                 1,984.65 x 1,421.93 um
   core                                1,968.96 x 1,406.16 um
   core aspect                         1.400
   utilization at the start            53.0%
   east strip                          197.7 um
   standard-cell area at placement     1,091,743 um2
   utilization after global placement  63.9%
   chains                              14 x 749 (clk_core),
                                       2 x 439 (clk_mem)
   ==================================  ==========================

The cell area grew by 38% from synthesis to global placement: the scan
flops add 14.5 um2 each (165,000 um2), and the port buffers and the
placer's own buffering (48,000 um2) most of the rest. The flow's checks
after placement passed with the flow SDC and both mode SDCs.

3. Timing at global placement
=============================

The worst setup slack of each path group in functional mode is given
below, at global placement and, for comparison, after the stock sizing
and buffering step that follows it. Shift mode has no negative slack
(clk_scan +24.48 ns).

.. table:: Worst setup slack, func, slow corner

   ==============  ==================  ===============  ===========================
   Path group      Global placement    After repair     Endpoint at global placement
   ==============  ==================  ===============  ===========================
   clk_core        -2.54 ns            -1.91 ns         u_rep2.head[92]
   clk_mem         -4.11 ns            +0.47 ns         u_rbuf.write_ptr[7]
   clk_cfg         +2.52 ns            +2.52 ns         u_csr.unc_count[5]
   recovery        +1.93 ns            +1.10 ns         u_wbuf.read_ptr_seen[7]
   total negative  -220.4 ns           -173.0 ns
   ==============  ==================  ===============  ===========================

The five worst paths at global placement are these.

.. table:: Worst paths

   ==========  ==========================  ==========================
   Slack (ns)  Start                       End
   ==========  ==========================  ==========================
   -4.106      u_mem_mgr.beat_valid        u_rbuf.write_ptr[7]
   -3.974      u_mem_mgr.beat_valid        u_rbuf.write_ptr[6]
   -3.604      u_mem_mgr.beat_valid        u_rbuf.write_ptr[5]
   -2.539      u_rep2.head[94]             u_rep2.head[92]
   -2.515      u_rep2.head[94]             u_rep2.head[117]
   ==========  ==========================  ==========================

The clk_mem paths run through a chain of six two-input gates whose cells
lie up to 800 um apart, each driving its wire unbuffered (1.7 to 2.6 ns a
stage). Sizing and buffering mend them (+0.47 ns). The clk_core paths run
through about 45 cells of head-update logic in ``dob_rep_port`` and stay
short by 1.91 ns after sizing, in rep2 most. A trial of the clock-tree
stage with the constraints read again against the built trees
(``flow/post_cts.tcl``) repaired setup to +0.40 ns and hold to +0.04 ns by
the repair's own estimate; that stage is not yet part of the flow targets.

4. Checks
=========

The placed netlist was proved equal to the RTL (EQUIVALENT, exit 0), with
scan_en held at 0, both resets held at the start, and golden_x set to
dont_care, because the RTL's reference holds two x findings (a read of the
10-entry queue with a 4-bit index, rtl/dob_rep_port.sv line 365). The
early sign-off passed constrained, exceptions and sdc (SIGNOFF PARTIAL)
once the sign-off configuration listed the budgets of the lockstep, stop,
phase and scan ports, shift mode, drivers and loads. The floorplan check
passed, and it and the placed check both rejected their planted faults.

Two runs from clean checkouts, each on eight threads, gave the same
netlist and the same placed DEF. The CI draft passed all seven steps from
a clean checkout without a home folder in about four and a half minutes,
the source checks (design and bench) included.

Not run: the clock tree as a flow target, routing, hold sign-off and the
grid's drop.
