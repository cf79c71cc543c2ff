======================================================================
Runs 25 to 27: releases 1.13 to 1.15 with the configuration reset case
======================================================================

Runs 25, 26 and 27 sign off releases 1.13, 1.14 and 1.15 again, in that
order, after their benches took the case of a core reset while a
configuration response waits for its ready (``doc/verification.rst``,
section 18.3), and their sign-off configurations two more planted
faults: ``csr_bvalid`` and ``csr_rvalid`` each left out of the core
reset. The RTL, the constraints and the layout scripts are those of runs
22 to 24. Each run is ``make signoff-release RELEASE=1.13`` (then
``1.14``, ``1.15``) ``THREADS=4 SIGNOFF_FLAGS=--record`` on the working
tree at commit eb8e9d4, followed by ``signoff run
signoff/sense_dob_rNNN.toml --release`` on the same layout.

1. Bench change
===============

With ``csr_bvalid`` left out of the core reset (``rtl/dob_csr.sv``, the
line ``csr_bvalid <= 1'b0;`` of the reset branch), the bench of runs 22
to 24 passed both runs of test=resets and test=csr four-state on the
copy of releases 1.13 and 1.14 at 7.142 ns, and CI
had no four-state run from reset, which ran on final netlists alone.
Three checks now reject it, each seen to fail on the planted copy:

- test=resets, both runs four-state on that copy at 7.142 ns (the runs
  of ``make sim-r114``) and in sign-off's bench: ``csr_bvalid 1 and csr_rvalid 0 8 ns into the
  core reset, 0 expected``, then ``configuration B without a write
  outstanding`` after the release;
- ``make reset-x-r113`` and ``reset-x-r115``, the four-state run from
  reset on the RTL: ``csr_awready``, ``csr_bvalid`` and ``csr_wready``
  unknown in all 200 cycles (``make reset-x-r113-fault``,
  ``reset-x-r115-fault``);
- sign-off's faults check of each release, which expects test=resets to
  fail with ``tests/faults/rNNN_csr_bvalid_reset_kept.patch``.

The same holds for ``csr_rvalid`` with its own patch. On the unpatched
copies every one of these passes.

2. Layouts
==========

This machine's build folder was empty, so each make rebuilt its release
from committed files: synthesis, the layout and release 1.3's final DEF
for the frozen checks (``make r113-frozen-start``). Every final DEF is
byte for byte that of runs 22 to 24 (sha256 d9e5641c... for release
1.13, ff332cc1... for 1.14 and 5054bbfa... for 1.15).

3. Sign-off
===========

.. table:: Runs 25 to 27

   ===  =======  ====================================  ==============  ====================================
   Run  Release  ``make signoff-release``              Faults check    ``--release``
   ===  =======  ====================================  ==============  ====================================
   25   1.13     ``SIGNOFF PASS`` (31 checks), every   30 of 30        ``SIGNOFF PASS`` (32 checks, the
                 own script passed                     (28 before)     record among them), nothing open
   26   1.14     ``SIGNOFF PASS`` (30 checks), every   29 of 29        ``SIGNOFF PASS`` (31 checks),
                 own script passed                     (27 before)     nothing open
   27   1.15     ``SIGNOFF PASS`` (31 checks), every   39 of 39        ``SIGNOFF PASS`` (32 checks),
                 own script passed                     (37 before)     nothing open
   ===  =======  ====================================  ==============  ====================================

The excerpts ``runs/signoff_excerpt_1_13_run_25.txt``,
``signoff_excerpt_1_14_run_26.txt`` and
``signoff_excerpt_1_15_run_27.txt`` (``scripts/signoff_excerpt.sh``)
differ from those of runs 22 to 24 only in the faults line and in the
order in which the checks ended: every figure, own script line and worst
path is the same, and ``--record`` left ``runs/signoff.csv`` unchanged.
So the figures of ``doc/releases.rst``, sections 16 to 18, stand. The
``--release`` excerpts (``runs/release_1_13_run_25_excerpt.txt`` and
the two beside it) hold the verdict lines of those runs' logs. The
``--release`` runs of releases 1.13 and 1.15 ran at commit eb8e9d4 and
release 1.14's at commit 80384c0, which adds run excerpts alone. A first
``--release`` run of release 1.14, beside release 1.15's, was stopped in
its faults check when the two runs' simulator builds filled the
machine's 47 GB; it was then run again alone.

CI, 38 steps, passed on a clean clone of commit eb8e9d4 in 43 minutes,
beside two of these sign-off runs.

4. Not run or open
==================

- The stop-restart runs of runs 22 to 24 were not repeated; the RTL and
  the layouts are unchanged.
- The case resets the core with no interrupt pending, so ``csr_irq`` at
  a core reset is judged only by the agent's check that it is low in the
  reset.
- Otherwise as runs 22 to 24: release 1.9's two listed misses, the
  four-slot fetch rejected at 7.142 ns in four-state runs only, the
  unshown fault of the attribute FIFO, the bounded race proof, two
  surviving mutants, release 1.13's 3 ps of setup margin, start
  utilization above 53% in the frozen die, and, not run, the kit's
  density and extra DRC rules, pulse widths with routed delays and
  removal on port-released reset paths.
