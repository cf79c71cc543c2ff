=====================================================================
Run 23: release 1.14, eight completion slots at 140 MHz
=====================================================================

Release 1.14 is release 1.10's function with eight completion record
slots in the tracker (``doc/spec.rst``, section 20), at 140 MHz, laid out
anew in release 1.5's die and core with release 1.10's settings, in the
place of release 1.10. Its RTL and bench are release 1.13's patched copy
(``make r113-src``), synthesized at 7.142 ns (``make r114-synth``). The
run that this record names is ``make signoff-release RELEASE=1.14
THREADS=4 SIGNOFF_FLAGS=--record`` on the working tree at commit f577c39.

1. Function
===========

With four completion slots, release 1.10's tracker lets a stream of
single-beat full-strobe writes settle at 815 MB/s once the memory's B
delay steps from one cycle to two after some 2,000 core cycles of
stream. The bench's sustained stream (``doc/verification.rst``, section
18) shows it on release 1.10's RTL in the four-state simulation (``make
r114-bench-on-r110``), in every phase after the first:

.. code-block:: text

   [single_stream] sustained single-beat writes on 1 ID, B 2 memory cycles after W: fewer than one write
     a memory cycle, 815 MB/s (1630 memory writes in 2000 memory cycles), 1000 MB/s expected
   [single_stream] sustained single-beat writes on 16 IDs, B 12 memory cycles after W: fewer than one
     write a memory cycle, 814 MB/s (1629 memory writes in 2000 memory cycles), 1000 MB/s expected
   [csr] csr: ID: register 000 reads 5d0b0106, expected 5d0b0107 (mask ffffffff)

On release 1.14's copy every phase gives 1000 MB/s, and sign-off's bench
reports ``sustained_single_write_mbps`` 1000. In the sign-off's own
two-state bench release 1.10's RTL kept 1000 MB/s in every phase, so the
sign-off configuration plants no four-slot fault at 7.142 ns
(``signoff/sense_dob_r114.toml``).

2. Synthesis and layout
=======================

Synthesis gives 40,030 cells, macros aside, 12,858 of them registers,
and 38,262 logic cells with buffers and ties aside, against release
1.10's 40,600, 12,758 and 38,892. The stages and settings are release
1.10's (``flow/release_1_14.mk``, ``flow/config_1_9.mk``), with the flow
constraints that now give each scan output its chain's functional budget
too (``doc/flow.rst``, section 6). The netlist fills 65.7% of release
1.5's core at the start and 78.7% at the end. Setup at global placement,
before any repair and with ideal clocks, is -0.08 / -0.03 / +2.11 ns on
clk_core / clk_mem / clk_cfg, inside the project's placement targets.
Global routing left 11 gcell edges over the adjusted capacity by 11
tracks, none short of tracks, the repair there ended at a worst slack of
+0.116 ns on the layout tool's estimate, and the router ended with no
violation.

On the layout tool's extraction every configuration output met hold in
shift mode at the fast corner by more than 0.05 ns, so release 1.10's
hold ECO, which adds delay cells below that margin, had nothing to do
and is not run; sign-off reads +0.045 ns there. The pins are release
1.10's: a listing of both final DEFs' PINS sections, the net names
aside, found all 1,267 pin entries equal.

3. Sign-off
===========

``signoff run signoff/sense_dob_r114.toml --record`` ended ``SIGNOFF
PASS`` with 30 checks, and every own script passed.

.. table:: Release 1.14 against release 1.10

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.10, run 19        Release 1.14, run 23        Target
   ==========================================  ==========================  ==========================  ======================
   single-beat writes, sustained stream        815 MB/s after the B step   1000 MB/s in every phase    1000 MB/s
                                               (four-state)
   logic cells, synthesized                    38,892                      38,262                      at most 48,000
   placed instances, spares, ties, fill apart  54,083                      53,521                      recorded
   utilization, start / final                  65.4% / 78.4%               65.7% / 78.7%               release 1.5's die
   setup slack, func, slow / typical / fast    +0.139 / +1.580 / +2.376    +0.259 / +1.616 / +2.344    at least 0
   hold slack, fast corner, func / shift       +0.082 / +0.079 ns          +0.075 / +0.045 ns          at least 0
   clk_core insertion and skew                 2.635 and 0.544 ns          2.663 and 0.509 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.555 and 0.400 ns          2.508 and 0.278 ns          at most 2.7 and 0.6
   clock slew, typical                         122.1 ps                    122.9 ps                    at most 150 ps
   IR drop, VDD                                0.14%                       0.15%                       at most 3%
   power_mw (sign-off workload)                74.303 mW                   74.636 mW                   at most 75.1 (goal)
   cell_area_um2                               1,215,830                   1,222,737                   at most 1,243,200
   stop-restart run                            17,147 cycles, 7,188        17,786 cycles, 7,072        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

The worst setup path at the slow corner runs from the replica port input
rep2_wvalid to its head register (+0.259 ns), and the read buffer's SRAM
read follows at +0.271 ns.
``runs/signoff_excerpt_1_14.txt`` has the sign-off command's lines, the
own scripts' lines and the worst paths, and
``runs/stop_restart_1_14_excerpt.txt`` the stop-restart run's. ``signoff
run signoff/sense_dob_r114.toml --release`` on the same layout, after the
record, ended ``SIGNOFF PASS`` with 31 checks, the record among them, and
nothing open (``runs/release_1_14_excerpt.txt``).

4. Clean clone
==============

``make r113 r114 r115 THREADS=4`` on a clean clone of commit f2a12bc,
from the build folder that its CI run (34 steps passed) had begun,
rebuilt the three layouts from committed files: every final DEF and
netlist is the working tree's byte for byte (release 1.14's DEF sha256
ff332cc1...), and every GDS record is equal but the dates of its library and
structure headers. The sign-off runs were not repeated on that clone.

5. Not run or open
==================

- At 7.142 ns the four-slot fetch reaches its 815 MB/s state only from
  some states of the stream (``doc/spec.rst``, section 20.2), and the
  sustained test rejects it in the four-state runs alone; sign-off's
  faults check plants no four-slot fault for this release.
- Release 1.9's two listed misses hold (``make r113-known-misses``), as
  do the unshown fault of the attribute FIFO and the bounded race proof
  of release 1.10 (``runs/19_release_1_10.rst``).
- Two mutants survive, as in release 1.10 (``doc/verification.rst``,
  section 4).
- As for every release: the kit's density and extra DRC rules, pulse
  widths with routed delays and removal on port-released reset paths.
