================================
Run 06: full pass on current RTL
================================

The RTL of commit bd7ac01 (vote-loop fixes of run 03, memory stop credit,
packed response valids) was built from a clean build folder by
``make signoff`` on eight threads (12.6 minutes, sign-off run included),
and the whole sign-off command then ran again with ``--record`` on the same
layout (8.6 minutes), which wrote ``runs/signoff.csv``. The flow is that of
run 04b with one change in the constraints: each scan port is timed in func
mode on the clock of its own chain's tree.

1. Changes since run 04b
========================

The causes found in run 04 and what was done about them are these.

.. table:: Causes and fixes

   ===========================  ====================================  ==========================================
   Run 04b item                 Cause                                 Fix
   ===========================  ====================================  ==========================================
   slack, -1.061 ns             scan inputs timed on both clocks,     one clock for each scan port, by its
                                so the other clock's path fell        chain's tree (constraints/func.sdc); the
                                under the 7.142 ns crossing bound     chain script checks the 14 and 2 split
   gatesim, test=resets         the bench sampled the memory port     outputs in reset are judged from the edge
                                in the time step in which the reset   after the reset falls
                                fell, a race of the bench
   rtl, 4 outputs               the valid copies were an unpacked     packed vector, bit i for replica i
                                array, named in opposite orders by
                                the netlist and the RTL reader
   mutants, 76.7%               survivors without directed cases      directed cases in the bench (28 of 30)
   ===========================  ====================================  ==========================================

2. Results
==========

The sign-off run ended ``SIGNOFF OPEN``: 28 checks passed and one, clocks,
is open. The figures are listed below.

.. table:: Run 06 figures

   =====================================  ==============================================
   Figure                                 Value
   =====================================  ==============================================
   logic cells, all synthesized cells     35,129, 36,727
   die, core                              2,004.20 x 1,435.89 um, 1,988.64 x 1,417.50 um
   utilization, start and final           53.1%, 65.0%
   setup, slow / typical / fast (func)    +0.518 / +1.766 / +2.459 ns
   hold, fast corner                      +0.032 ns
   setup, shift mode, slow corner         +24.51 ns
   port skew, clk_core (limit 0.5 ns)     0.570 ns, 249 of 4,790 port registers over
   clock slew at the typical corner       102 ps (limit 150 ps)
   router violations, DRC, LVS            0, pass, pass
   power, static IR drop                  75.2 mW, 0.080% (0.96 mV)
   =====================================  ==============================================

The project's own scripts ran on the same layout. TopMetal2 holds no shape,
the outline and start utilization meet their targets, the scan shift
passed through all 16 chains, and the four-state run from reset left no
control output unknown. The clock-tree script failed, as listed below.

.. table:: Insertion delay and skew, func, slow corner

   ======  ===========  ==========  ===========  ==========
   Domain  Clock pins   Insertion   Skew         Limits
   ======  ===========  ==========  ===========  ==========
   core    10,538       3.264 ns    1.138 ns     2.7, 0.6
   mem     1,038        3.034 ns    0.714 ns     2.7, 0.6
   ======  ===========  ==========  ===========  ==========

3. Open
=======

Insertion delay, tree skew and the clk_core port skew stay open in
``signoff/pending``. The latest pins lie behind two clock gates, the root
gate and a bank gate, each followed by five to seven tree levels, and the
earliest are synchronizer stages on short branches. A trial layout of the
run 04 RTL with the trees built from strong cells only (sg13g2_buf_8 and 16,
sg13g2_inv_8 and 16) took 0.32 ns off the core insertion delay but raised
the clk_core port skew from 0.565 to 0.599 ns and cut the hold margin at the
fast corner to +0.002 ns, so the flow does not use it. Not run here: the kit's extra DRC rules and density, metal fill, an
IR drop with the chip's real supply points, and hold margins at the SRAM
inputs beyond what the sign-off command reports. The excerpt of both runs is
``runs/signoff_excerpt.txt`` and the layout is ``runs/layout.png``.

4. Stop-restart on the final netlist
====================================

``make stop-restart-netlist NETLIST=build/sense_dob/final/sense_dob.v``
passed on the routed netlist of this run, zero-delay with the kit's cell
and SRAM models. Its summary line is this.

::

   SUMMARY cycles 17680, stops core 128 memory 114 (200 events, 42 joint),
   resets core 10 memory 10 (64.0 to 189.0 ns), beats checked 7141,
   pulses measured 369542 on 383 monitors, shortest high/low 3.571 ns on
   the core clocks and 4.000 ns on the memory clocks

The pulse widths are those of a simulation without delays, so they show
whole phases and the absence of glitches, not the widths that the routed
tree's delays give.
