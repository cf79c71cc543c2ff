=====================================================================
Run 22: release 1.13, eight completion slots at 160 MHz
=====================================================================

Release 1.13 is release 1.10's function with eight completion record
slots in the tracker (``doc/spec.rst``, section 20), laid out anew with
clk_core at 6.25 ns and clk_cfg at 12.5 ns in the die, core outline,
pins and pin order of release 1.3, so that a chip that took release 1.4
or 1.11 takes release 1.13 in its place. Its RTL and bench changes are
patches after release 1.10's (``eco/release_1_13``, ID 0x5D0B0107). The
run that this record names is ``make signoff-release RELEASE=1.13
THREADS=4 SIGNOFF_FLAGS=--record`` on the working tree at commit
f0e5501, after the trials of section 3.

1. Function
===========

In release 1.11, release 1.10's RTL at 6.25 ns, a stream of single-beat
full-strobe writes settles at 0.931 writes a memory cycle once it has run
for about 2,000 core cycles. A four-state run of such a stream (16 IDs, B
two memory cycles after each W beat), with a probe of the tracker's
handshakes bound in for the trial and not kept, counted, over 3,840 core
cycles,
1,047 cycles in which the tracker refused the completion fetch and 1,047
in which a completion waited for its record. With eight slots the fetch
was refused in 840 and no completion waited, and the memory port took
one write a memory cycle. Trials of five and six slots, on a stream
without the bench's phases, sustained it too; eight keep the pointers a
power of two and leave room for the read record writes.

The bench's sustained stream (``doc/verification.rst``, section 18)
fails on release 1.11's RTL in the sign-off's own bench check, every
phase and the ID read (``make r113-bench-on-r111``):

.. code-block:: text

   [single_stream] sustained single-beat writes on 1 ID, B 1 memory cycle after W: fewer than one write
     a memory cycle, 931 MB/s (1862 memory writes in 2000 memory cycles), 1000 MB/s expected
   [single_stream] sustained single-beat writes on 16 IDs, B 12 memory cycles after W: fewer than one
     write a memory cycle, 931 MB/s (1862 memory writes in 2000 memory cycles), 1000 MB/s expected
   [csr] csr: ID: register 000 reads 5d0b0106, expected 5d0b0107 (mask ffffffff)

On release 1.13 every phase gives 1000 MB/s, and the planted four-slot
fetch (``tests/faults/r113_completion_fetch_four.patch``) fails
test=single_stream in sign-off's faults check.

2. Synthesis and layout
=======================

Synthesis at 6.25 ns gives 40,417 cells, macros aside, 12,858 of them
registers, and 38,819 logic cells with buffers and ties aside, against
release 1.11's 40,346, 12,758 and 38,560. The stages and settings are
release 1.11's (``flow/release_1_13.mk``, ``flow/config_1_11.mk``). The
netlist fills 56.2% of release 1.3's core at the start. Setup at global
placement, before any repair and with ideal clocks, is -1.96 / -0.34 /
+1.55 ns on clk_core / clk_mem / clk_cfg at 6.25 ns, beyond the project's
placement targets on clk_core as in release 1.11 (-1.946 ns). Global
routing left 35 gcell edges over the adjusted capacity by 36 tracks,
none short of tracks, the repair there ended at a worst slack of +0.104
ns on the layout tool's estimate, and the router ended with no
violation. No configuration output came below release 1.10's hold margin
on the layout tool's extraction, so the hold ECO is not run.

3. Trials
=========

.. table:: Layouts on the working tree

   ===================================  ====================  ====================  ==================
   Layout                               Setup, func slow      clk_mem insertion     Result
   ===================================  ====================  ====================  ==================
   1: flow constraints with the scan    -0.402 ns             (not run)             setup missed
      budget alone on scan_out
   2: scan outputs on their chains'     (sign-off of 3)       2.706 ns              own clock check
      functional budget too                                                         failed
   3: 2 with the clock ECO              +0.003 ns             2.684 ns              passed, taken
   ===================================  ====================  ====================  ==================

The first layout missed setup at one endpoint in functional mode::

   fail output_setup/func/slow_1p08V_125C: -0.40209 ns (at least 0), u_rep2.g_entry[3].entry_q[29]$_SDFF_PP0_/Q
   to scan_out[12]; 1 of 480 endpoints miss, by 0.4021 ns in all

The last flop of chain 12, in a replica port's queue, drove the port
through a sg13g2_buf_1 and a sg13g2_buf_2 on about 440 fF of wire. The
flow constraints gave the scan outputs the tester's budget of 10 ns on
clk_scan alone, so the layout never repaired that path against the 3.2
ns budget that func.sdc gives it on clk_core. The flow constraints now
give each scan output its chain's functional budget too
(``constraints/flow.sdc``), which rebuilt all three layouts.

In the second layout the project's clock-tree check failed::

   domain mem     1713 clock pins  insertion 2.706 ns  skew 0.384 ns
   FAIL insertion: mem 2.706 ns at u_wbuf.capture_data[16]$_DFF_P_/CLK, limit 2.7 ns

Eight write buffer capture registers hung on one leaf of sg13g2_buf_2
(0.29 ns at a slew of 0.20 ns), and every other clk_mem pin arrived by
2.663 ns. The clock ECO (``flow/eco_clock_1_13.tcl``) read the same
2.706 ns from the slow corner's hand-off extraction, made that leaf
sg13g2_buf_4 without moving a cell, and routed its two nets again with no
violation. That layout is the one signed off.

4. Sign-off
===========

``signoff run signoff/sense_dob_r113.toml --record`` ended ``SIGNOFF
PASS`` with 31 checks, the frozen die, pins and pin order of release 1.3
and 28 planted faults among them, and every own script passed.

.. table:: Release 1.13 against release 1.11

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.11, run 20        Release 1.13, run 22        Target
   ==========================================  ==========================  ==========================  ======================
   single-beat writes, sustained stream        931 MB/s                    1000 MB/s in every phase    1000 MB/s
   logic cells, synthesized                    38,560                      38,819                      at most 48,000
   placed instances, spares, ties, fill apart  55,007                      55,495                      recorded
   utilization, start / final                  56.1% / 67.7%               56.2% / 68.0%               release 1.3's die
   setup slack at 6.25 ns, func, slow /        +0.167 / +1.171 / +1.717    +0.003 / +1.142 / +1.746    at least 0
   typical / fast
   hold slack, fast corner, func / shift       +0.090 / +0.063 ns          +0.083 / +0.073 ns          at least 0
   clk_core insertion and skew                 2.538 and 0.509 ns          2.570 and 0.472 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.548 and 0.383 ns          2.684 and 0.362 ns          at most 2.7 and 0.6
   clock slew, typical                         112.9 ps                    128.4 ps                    at most 150 ps
   IR drop, VDD                                0.15%                       0.17%                       at most 3%
   power_mw (sign-off workload)                77.32 mW                    77.523 mW                   at most 84.95 (goal)
   cell_area_um2                               1,231,805                   1,240,772                   at most 1,263,700
   stop-restart run at 6.25 ns                 18,529 cycles, 6,377        18,402 cycles, 6,372        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

The worst setup path at the slow corner runs from the merge window's
read stage address register to its wait mask (+0.003 ns), with the two
next in the same logic at +0.017 and +0.045 ns. The layout tool's repair
at global routing had left it at +0.104 ns on its estimate. The margin
is small, and no further repair was made, since the sign-off command
reads every endpoint met.

``runs/signoff_excerpt_1_13.txt`` has the sign-off command's lines, the
own scripts' lines and the worst paths, and
``runs/stop_restart_1_13_excerpt.txt`` the stop-restart run's at 6.25 ns. ``signoff
run signoff/sense_dob_r113.toml --release`` on the same layout, after the
record, ended ``SIGNOFF PASS`` with 32 checks, the record among them, and
nothing open (``runs/release_1_13_excerpt.txt``).

5. Clean clone
==============

``make r113 r114 r115 THREADS=4`` on a clean clone of commit f2a12bc,
from the build folder that its CI run (34 steps passed) had begun,
rebuilt the three layouts from committed files: every final DEF and
netlist is the working tree's byte for byte (release 1.13's DEF sha256
d9e5641c...), and every GDS record is equal but the dates of its library and
structure headers. The sign-off runs were not repeated on that clone.

6. Not run or open
==================

- Release 1.9's two listed misses hold (``make r113-known-misses``), as
  do the unshown fault of the attribute FIFO and the bounded race proof
  of release 1.10 (``runs/19_release_1_10.rst``).
- Start utilization 56.2% in the frozen die, against the requirements'
  53%, and setup at global placement beyond the project's placement
  target on clk_core, judged at global routing.
- The clock ECO's margin is set on the hand-off extraction of the routed
  layout and judged by the own clock-tree check alone.
- Setup at the slow corner is met by 3 ps at the merge window's wait
  mask, which no run has tried to widen.
- Two mutants survive, as in release 1.10.
- As for every release: the kit's density and extra DRC rules, pulse
  widths with routed delays and removal on port-released reset paths.
