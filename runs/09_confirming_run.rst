==========================================
Run 09: confirming run from an empty build
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit fcf2b4a
from an empty build folder: synthesis, the layout to GDS, the project's
own sign-off scripts, the whole sign-off command with ``--record``, and
then the scripts that read that command's report and parasitics (the
hand-off views and their checks, and the reset timing). The RTL is the
frozen RTL of commit bd7ac01 and the flow is that of run 08. Since run 08
the sign-off configuration holds the locked die-area goal and a goal on
the resync latency, the hand-off views are written by corner, and two
checks are new: the reset timing and the fresh-session timing of the
hand-off constraints.

1. Repeat of run 08
===================

The synthesized netlist, the final DEF and the final netlist are
byte-for-byte those of run 08, so every layout figure repeats. The GDS
differs only in its header time stamps. The sign-off command ended
``SIGNOFF PASS`` with 29 checks passed, the die-area goal among its three
goals, and wrote its figures to ``runs/signoff.csv``. They equal run 08's,
and ``bench_resync_cycles`` (5) is new.

::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sense_dob: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first attempt on commit 2f29eae also ended ``SIGNOFF PASS``, but its
hand-off step stopped: the hand-off constraints rule expanded the layout
tool's command when make read ``flow/handoff.mk``, which had just been
moved ahead of the file that defines that command, and the command came
out empty. Commit fcf2b4a defers the expansion, and ``make handoff`` then
passed on that build before the whole run was repeated from an empty
folder.

2. Figures that are new in this run
===================================

The clock-tree check now times each corner with that corner's own
extraction instead of the flow's nominal one. The insertion delay of
clk_core at the slow corner reads 2.648 ns, against 2.581 ns in run 08 on
the nominal wires, with the limit at 2.7 ns.

.. table:: Clock trees, slow corner, func mode

   ==========  ==============================  ==============================
   Domain      Run 08, nominal extraction      Run 09, slow-corner extraction
   ==========  ==============================  ==============================
   clk_core    2.581 ns insertion, 0.278 skew  2.648 ns insertion, 0.272 skew
   clk_mem     2.333 ns insertion, 0.295 skew  2.334 ns insertion, 0.176 skew
   ==========  ==============================  ==============================

``make reset-timing`` times every one of the 1,449 reset pins that is not
tied off, on the sign-off layout with the sign-off run's parasitics of
each corner. Each func tree is released by its synchronizer's last stage
and timed for recovery against the next edge of the same clock. The
worst figures equal those of the sign-off run's own reports where the
same path is the worst.

.. table:: Worst recovery and removal slack, ns

   ======  ======  =================  ============  ===========  ===========
   Mode    Corner  Domain             Release       Recovery     Removal
   ======  ======  =================  ============  ===========  ===========
   func    slow    clk_core, clk_cfg  synchronizer  +1.238       +1.758
   func    slow    clk_mem            synchronizer  +1.752       +2.028
   func    fast    clk_core, clk_cfg  synchronizer  +4.634       +0.687
   func    fast    clk_mem            synchronizer  +5.305       +0.732
   func    slow    watch registers    ports         +4.995       not checked
   shift   slow    clk_core           port          +34.79       not checked
   shift   slow    clk_mem            port          +34.25       not checked
   shift   fast    clk_core           port          +37.92       not checked
   shift   fast    clk_mem            port          +37.63       not checked
   ======  ======  =================  ============  ===========  ===========

The watch registers are the eight registers of the memory manager that
the OR of both reset ports resets, timed under the one-period bound of
the asynchronous ports. Removal is not checked where the release comes
from a port, since the ports are asynchronous and their hold checks are
waived. The typical corner is in ``build/sense_dob/checks/reset_timing.tsv``.

The hand-off files of every mode and corner, read alone into a fresh
timer session, gave the sign-off run's worst setup and hold slack within
0.000006 ns, and each corner's SPEF equals the sign-off run's extraction
to 0.000001 pF on every net. After the run the mode constraints were
written by the layout tool instead of OpenROAD, which the flow uses only
where the layout tool lacks a command (here the capacitance scaling of
the corner SPEF files). ``make handoff`` then ran again on this layout and
passed, within 0.0007 ns of the sign-off run's slack, since the layout
tool's timer reads the clock arrivals up to 0.6 ps apart.

3. Runs beside it
=================

The stop-restart run on the final netlist (``make stop-restart-netlist
NETLIST=build/sense_dob/final/sense_dob.v``, four threads) passed as in
run 08.

::

   SUMMARY cycles 17680, stops core 128 memory 114 (200 events, 42 joint: 20 together,
   14 memory first, 8 core first, 1 to 80 cycles held), resets core 10 memory 10
   (64.0 to 189.0 ns), beats checked 7141 (5344 written, 1797 read), pulses measured
   2160653 on 1248 monitors, 0 violations

``make sim`` on the same commit printed ``port_to_buffer_cycles`` 6 and
``resync_cycles`` 5 at most (test=vote), and ``make latency-fault`` and
``make watch-fault`` rejected their planted cases.
