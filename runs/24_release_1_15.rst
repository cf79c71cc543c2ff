=====================================================================
Run 24: release 1.15, eight completion slots at 512 words
=====================================================================

Release 1.15 is release 1.12's function, the write buffer of 512 words
among it, with eight completion record slots in the tracker
(``doc/spec.rst``, section 20), laid out anew with release 1.12's
settings in release 1.3's die and pins, in the place of release 1.12.
Its RTL and bench changes are patches after release 1.12's
(``eco/release_1_15``, ID 0x5D0B0117). The run that this record names is
``make signoff-release RELEASE=1.15 THREADS=4 SIGNOFF_FLAGS=--record``
on the working tree at commit f577c39.

1. Function
===========

Release 1.12's tracker has the same four-slot fetch as release 1.10's,
and on release 1.12's RTL the sustained single-beat stream of
test=single_stream settles at 814 and 815 MB/s in every phase after the
B delay's first step, four-state (``make r115-bench-on-r112``), as on
release 1.10's. On release 1.15's copy every phase gives 1000 MB/s
(``make sim-r115``). test=single_stream is not among release 1.15's
twelve sign-off runs, which keep test=deep_fill in its place as release
1.12's do, and the sign-off configuration plants no four-slot fault, as
for release 1.14 (``runs/23_release_1_14.rst``).

2. Synthesis and layout
=======================

Synthesis gives 40,229 cells, macros aside, 12,979 of them registers,
and 38,570 logic cells with buffers and ties aside, against release
1.12's 39,977, 12,879 and 38,232. The stages and settings are release
1.12's (``flow/release_1_15.mk``, ``flow/config_1_12.mk``), with the
flow constraints that give each scan output its chain's functional
budget too. The netlist fills 65.3% of release 1.3's core at the start
and 76.7% at the end. Setup at global placement, before any repair and
with ideal clocks, is -1.06 / -0.10 / +1.99 ns on clk_core / clk_mem /
clk_cfg, clk_core beyond the project's placement target as in release
1.12 (-1.030 ns). Global routing left 8 gcell edges over the adjusted
capacity by 8 tracks, none short of tracks, the repair there ended at a
worst slack of +0.151 ns on the layout tool's estimate, and the router
ended with no violation. No configuration output came below release
1.10's hold margin of 0.05 ns on the layout tool's extraction, so the
hold ECO is not run; sign-off reads +0.062 ns there.

3. Sign-off
===========

``signoff run signoff/sense_dob_r115.toml --record`` ended ``SIGNOFF
PASS`` with 31 checks, the frozen die, pins and pin order of release 1.3
and 37 planted faults among them, and every own script passed.

.. table:: Release 1.15 against release 1.12

   ==========================================  ==========================  ==========================  ======================
   Figure                                      Release 1.12, run 21        Release 1.15, run 24        Target
   ==========================================  ==========================  ==========================  ======================
   single-beat writes, sustained stream        815 MB/s after the B step   1000 MB/s in every phase    1000 MB/s
                                               (four-state)                (four-state)
   logic cells, synthesized                    38,232                      38,570                      at most 48,000
   placed instances, spares, ties, fill apart  53,882                      54,219                      recorded
   utilization, start / final                  65.1% / 76.5%               65.3% / 76.7%               release 1.3's die
   setup slack, func, slow / typical / fast    +0.080 / +1.564 / +2.402    +0.411 / +1.743 / +2.470    at least 0
   hold slack, fast corner, func / shift       +0.085 / +0.085 ns          +0.083 / +0.062 ns          at least 0
   clk_core insertion and skew                 2.572 and 0.467 ns          2.557 and 0.544 ns          at most 2.7 and 0.6
   clk_mem insertion and skew                  2.501 and 0.454 ns          2.515 and 0.515 ns          at most 2.7 and 0.6
   clock slew, typical                         114.5 ps                    119.5 ps                    at most 150 ps
   IR drop, VDD                                0.08%                       0.08%                       at most 3%
   power_mw (sign-off workload)                85.543 mW                   86.145 mW                   at most 87.1 (goal)
   cell_area_um2                               1,227,948                   1,236,261                   at most 1,248,200
   stop-restart run                            17,147 cycles, 7,188        17,786 cycles, 7,072        no violation
                                               beats, 0 violations         beats, 0 violations
   ==========================================  ==========================  ==========================  ======================

The worst setup path at the slow corner is the read of the tracker's
first SRAM into its capture register (+0.411 ns), and a replica port's
response register to scan_out[11] in functional mode follows at +0.425
ns. ``runs/signoff_excerpt_1_15.txt`` has the sign-off command's lines,
the own scripts' lines and the worst paths, and
``runs/stop_restart_1_15_excerpt.txt`` the stop-restart run's. ``signoff
run signoff/sense_dob_r115.toml --release`` on the same layout, after the
record, ended ``SIGNOFF PASS`` with 32 checks, the record among them, and
nothing open (``runs/release_1_15_excerpt.txt``).

4. Clean clone
==============

``make r113 r114 r115 THREADS=4`` on a clean clone of commit f2a12bc,
from the build folder that its CI run (34 steps passed) had begun,
rebuilt the three layouts from committed files: every final DEF and
netlist is the working tree's byte for byte (release 1.15's DEF sha256
5054bbfa...), and every GDS record is equal but the dates of its library and
structure headers. The sign-off runs were not repeated on that clone.

5. Not run or open
==================

- test=single_stream, which holds the sustained stream, runs in ``make
  sim-r115`` and CI but not in sign-off, whose twelve runs keep
  test=deep_fill; at 7.142 ns the sustained test rejects the four-slot
  fetch in the four-state runs alone.
- Release 1.9's two listed misses hold (``make r115-known-misses``), as
  do the unshown fault of the attribute FIFO and the bounded race proof.
- Two mutants survive, as in release 1.12.
- As for every release: the kit's density and extra DRC rules, pulse
  widths with routed delays and removal on port-released reset paths.
