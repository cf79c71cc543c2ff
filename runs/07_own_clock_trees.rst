=====================================
Run 07: own clock trees, frozen RTL
=====================================

The RTL of commit bd7ac01, unchanged since run 06 and frozen, was built
from an empty build folder by ``make signoff`` on eight threads (17.1
minutes, sign-off run included). The whole sign-off command then ran again
with ``--record`` on the same layout, which wrote ``runs/signoff.csv``.
Only the layout scripts and the flow SDC changed since run 06.

1. Cause
========

In run 06 the clock trees missed their targets: clk_core insertion
3.264 ns and skew 1.138 ns, clk_mem 3.034 ns and 0.714 ns, against 2.7
and 0.6 ns. Tracing the latest and earliest pins gave three causes.

- The tree builder branches in twos, with a buffer at every level, so the
  clk_core root tree had eight levels of about 0.135 ns each below the
  root gate.
- Each register bank's clock gate then had a tree of its own, with four
  or five more levels, so gated registers arrived 0.5 to 0.9 ns after the
  free ones behind the same root.
- The balancing chains of the free-running registers aimed at the median
  and overshot it by up to 0.3 ns after routing.

2. Fix
======

The trees are now built by ``flow/clock_tree.tcl``. The root gates stand
beside their test multiplexers in the south-west corner, and a trunk
carries each gated clock to the centre of an equal-depth tree of fanout 8
whose levels are grouped from the leaves up, on either side of the SRAM
column. Each bank gate is cloned for every group of at most 8 of its
registers and drives that group's leaf buffer, so the banks lose their
own trees. The reset synchronizers stand at their tree's tap. The
branch balancing keeps the chain length nearest its target and runs a
second round once the chains are legal. Two further changes followed
from the sign-off reports of the trial layouts.

- Hold at the fast corner into an SRAM data input (hold time 0.37 ns)
  was +0.016 to +0.038 ns at sign-off. The flow's repairs now see sign-off's
  capacitance per corner (``flow/corner_rc.tcl``), and the flow SDC gives
  the SRAM clock pins 0.2 ns more hold uncertainty, because the estimates
  read the nets into the SRAM inputs up to 0.19 ns slower than the
  extraction.
- Instance and net names of the new buffers differ, since a shared name
  lost the net's parasitics in the SPEF (1,000 warnings, and arrivals
  0.4 ns early).

A trial that routed the trunks and upper tree levels at double width and
spacing gave no measurable gain (clk_core insertion 2.618 ns with the
wide rule and 2.591 ns without, in trials that changed nothing else), so
the nets keep the default rule.

3. Results
==========

The sign-off run ended ``SIGNOFF PASS`` with 29 checks passed and none
open (``runs/signoff_excerpt.txt``, with the worst paths). The figures of
run 06 and this run are compared below.

.. table:: Run 06 and run 07

   =========================================  ======================  ====================
   Figure                                     Run 06                  Run 07
   =========================================  ======================  ====================
   clk_core insertion, skew (own script)      3.264, 1.138 ns         2.608, 0.316 ns
   clk_mem insertion, skew (own script)       3.034, 0.714 ns         2.290, 0.248 ns
   port skew (limit 0.5 ns)                   0.570 ns                0.335 ns
   setup slack, func, slow corner             +0.518 ns               +0.483 ns
   hold slack, func / shift, fast corner      +0.032 ns (worst)       +0.105 / +0.047 ns
   clock slew at register pins, typical       102 ps                  144.8 ps
   clock gate cells                           383                     1,235
   standard cells, final utilization          52,554, 65.0%           52,431, 65.4%
   power                                      75.2 mW                 83.2 mW
   static IR drop                             0.080% (whole straps)   0.215% (300 um feeds)
   router violations, DRC, LVS                0, pass, pass           0, pass, pass
   =========================================  ======================  ====================

The insertion delay and skew are the routed arrivals at every register
and SRAM clock pin at the slow corner in func mode. The power rose by
8 mW with the cloned gates and leaf buffers. The IR drop of run 07 feeds
the grid only where TopMetal2 lines 300 um apart would cross the
TopMetal1 straps (``signoff/power_sources.toml``), which the integration
notes now require of the chip. The worst hold paths are now output
ports' in shift mode; the SRAM inputs are no longer among the worst. The
worst clock slew at a register clock pin, 144.8 ps against 150 ps, is on
a leaf net whose group of 8 registers spans the SRAM column.

The project's own scripts passed on the same layout: clock insertion and
skew, no shape on TopMetal2, the outline (die 2,004.20 x 1,435.89 um,
core 1,988.64 x 1,417.50 um, 53.1% at the start of placement), the scan
shift through all 16 chains and the four-state reset run. The stop-restart
run on the final netlist passed with a pulse-width monitor on each of the
1,235 clock gates.

::

   SUMMARY cycles 17680, stops core 128 memory 114 (200 events, 42 joint),
   resets core 10 memory 10 (64.0 to 189.0 ns), beats checked 7141,
   pulses measured 2143918 on 1235 monitors, shortest high/low 3.571 ns
   on the core clocks and 4.000 ns on the memory clocks

``runs/layout.png`` is the routed layout and ``runs/clock_tree.svg`` draws
the trunks and tree levels from driver to load (``make clock-picture``).

4. Not run
==========

The kit's extra DRC rules and its density rules were not part of the
sign-off run; the GDS has no fill, which the chip adds. The pulse widths
of the stop-restart run are those of a simulation without delays; the
sign-off command checks the Liberty minimum pulse widths statically with
the routed delays.
